Mutation survivors of release 1.3
=================================

The sign-off mutation check of release 1.3 caught 29 of 30 faults and 19 of
20 in control logic. Survivors 15 and 111 change no output port while
``scan_en`` is low, so neither can be caught by a run of the sign-off bench,
which sees the ports only. No run was added to the bench. Survivor 15 is
caught by ``make check-memory`` and survivor 111 by ``make check-reset``
(Latur-LME verification, sections Mutation check and Core reset check).

Both faults were put by hand into scratch copies of the RTL of commit e119b2b,
one fault a copy. Every result below is from those copies and from the
unchanged RTL of the same commit.

Survivor 15: window read enable
-------------------------------

The fault takes ``read_enable`` as 1 in ``read_enable & ~core_reset`` of
``lme_window_mem``, so the eight window macros read word
``{read_buffer, read_row}`` in every cycle outside a core reset.

The window read data has one reader, the operand register of each of the 24
columns in ``lme_sad_column``, whose clock gate is enabled by
``stage_valid[1]`` of ``lme_match_array``. That bit is loaded from
``read_enable`` at every edge and cleared by ``core_reset`` at the same edge,
so it is set after edge n exactly when the macros saw
``read_enable & ~core_reset`` high at edge n. The operands are therefore
loaded at edge n + 1 only from a read that both designs made, at the same
address. The search pipeline never stalls, because each stage advances in
every cycle and nothing holds the read data for a later cycle. The extra
reads leave the macro contents alone. What changes is the macros' read enable
and read data in cycles whose data no register takes. In the unchanged design
that data is unknown in the four-state simulator (the macro model drives X
after a cycle without a read) and random in the sign-off's Verilator build
(``--x-assign unique``), and every run still passes, which agrees with this.

Survivor 111: accumulate gate without the core reset
----------------------------------------------------

The fault removes ``core_reset`` from the enable of ``u_accumulate_gate`` in
``lme_sad_column`` (``accumulate_enable | core_reset`` becomes
``accumulate_enable``). ``core_reset`` comes from the synchronizer's stages,
so it rises and falls on a ``clk`` edge whatever the phase of ``rst_n``.

The accumulator is then cleared only where the first edge of a reset meets an
accumulate in flight (``stage_valid[5]`` high, a reset that cuts a running
search). At any other reset it keeps its value, which differs from the 0 of
the unchanged design. No other register differs. ``row_first``,
``row_pair`` and ``candidate_sad`` have no core reset in either design, and
the candidate gate takes its enable from ``accumulate_enable & row_last``
alone.

The old value reaches only ``accumulator_next``, which is taken into the
accumulator and into ``candidate_sad`` at accumulate edges, that is at edges
with ``stage_valid[5]`` high. The reset clears ``stage_valid``, the search
state and the offset, pass and row counters, so the first accumulate after a
reset belongs to the first read after it, which has row 0 and
``read_first`` high. One edge before that accumulate, ``stage_valid[4]``
opens the row gate, and ``row_first`` takes ``stage_first[4]``. The row tags
run on the free clock through the same four stages as ``stage_valid``, so
that is the tag of the same read, and it is 1. The first accumulate after a
reset therefore computes ``accumulator_next`` as the row sum alone, and from
that edge on both designs hold the same accumulator. A reset cut in
mid-row cannot leave ``row_first`` at 0 for that accumulate, because the row
that was cut never reaches stage 5. ``candidate_sad`` is not loaded before the
first accumulate, and ``candidate_valid`` follows only a loaded one.

Scan enable
-----------

With ``scan_en`` high every clock gate opens, and both faults could then move
a difference into other registers. The interface specification gives
``scan_en`` as 0 in function, the RTL ties ``scan_out`` low, the sign-off holds
``scan_en`` at 0, and a clock of scan shift scrambles the search counters of
the unchanged design as well, so no bench run can compare such a sequence
with the reference model. It was not simulated.

Simulation
----------

Each scratch copy was renamed and put beside the unchanged RTL in one wrapper
of the ports of ``lme``. The wrapper drives both designs from the same inputs
and compares all 115 output bits, ``scan_out`` included, at both edges of
``clk`` and of ``pclk``, with unknown values compared as such. It also counts
the cycles in which the faulty design differs inside (window read data for
survivor 15, any column accumulator for survivor 111) and the accumulates
made over a differing accumulator, and fails where such an accumulate has
``row_first`` low. The wrapper reads the design's hierarchy and was not kept.

The twelve runs of the bench were run on each wrapper in the four-state
simulator. A second testbench drove random stimulus: core resets of 1 to 60
cycles released at any phase of ``clk`` (some 1 to 300 cycles apart), APB
resets, APB writes of every configuration register with values in and out of
range, reads of every register, packets of 272 beats and of other lengths
with ``tuser`` every 1 to 112 packets, input gaps of 0 to 50%, idle spells of
up to 30,000 cycles, and ``m_axis_vtx_tready`` always high, random or held
low for up to 5,000 cycles. For survivor 111 it first swept a reset from 0 to
63 cycles into a search that followed an idle reset, which leaves the
accumulators different as the search starts.

==========================  =====  ==========  ======  ========  ==========  ===========  ==========
Runs                        Fault  Cycles      Core    Cutting   Differing   Masked       Port
                                               resets  a search  cycles      accumulates  mismatches
==========================  =====  ==========  ======  ========  ==========  ===========  ==========
twelve bench runs           15     1,329,519   42      1         305,264     n/a          0
twelve bench runs           111    1,329,519   42      1         7,772       1            0
random, seeds 1 to 3        15     9,000,000   413     144       5,266,982   n/a          0
random with sweep, seeds    111    24,000,000  986     420       4,995,103   312          0
1, 2, 4 and 5
==========================  =====  ==========  ======  ========  ==========  ===========  ==========

Of the resets that cut a search, 138 (survivor 15) and 386 (survivor 111)
came in mid-row, and 12 of survivor 111's came before the first accumulate
of a search over differing accumulators. The bench's resets are those of the
core_reset run alone. The sweep with seed 3 stalled after one pixel beat
while it waited for a search, and was replaced by seeds 4 and 5.

The sign-off's own bench check (``signoff run`` with ``--only design,bench``)
passed on the unchanged RTL and on both copies, each through a copy of
``design.json`` whose file list names the copy. The twelve runs took 14.5 s
of simulation on the unchanged RTL, 52 s with the Verilator build.

Checks that catch them
----------------------

``make check-memory`` was run in a scratch copy of the repository with the
fault of survivor 15, and ``make check-reset RESET_RTL_ROOT=COPY`` in the
checkout against the copy with the fault of survivor 111, as the verification
document describes. Both targets were also run on the unchanged RTL.

=====================  ====================================  ==============================
Check                  Unchanged RTL                         Faulty copy
=====================  ====================================  ==============================
``make check-memory``  PASS, 12 runs, 8 s                    FAIL in the workload run, 1 s
(survivor 15)
``make check-reset``   PASS, 4 runs, 19 s                    FAIL, 4 of 4 runs, 19 s
(survivor 111)
sign-off bench check   PASS, 12 runs                         PASS, 12 runs (each copy)
=====================  ====================================  ==============================

``make check-memory`` stops at the first judged cycle of its first run:

.. code-block:: text

   BENCH FAIL at cycle 103 (89610): search read: 8 of 8 window macros and 0 of 2 block macros read in one cycle
   memory: FAIL, run workload, see .../checks/memory/workload.log

``make check-reset`` fails every run with seven failures, all of them the
comparison of the registers that keep their reset, at resets 2, 7, 8, 9, 11,
12 and 13. Its 74 vertex beats and 159 APB accesses all matched the model.
The first failing line of each run reads:

.. code-block:: text

   reset: error at cycle 20554 (17881980): u_match_array.g_column[0].u_column.accumulator and 23 more of the 160 registers on clk that keep their reset differ from the power-on reset at the end of core reset 2
   reset: FAIL, 4 of 4 runs failed

Not checked
-----------

No proof was attempted. The sign-off mutation check was not run again, so
its numbering of the two faults is taken from the release's run. Netlists,
``COLUMNS`` other than 24 and ``scan_en`` high were not simulated.
