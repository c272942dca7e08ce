Latur-LME verification
======================

The top-level testbench ``lme_tb`` drives the level ``lme`` at its ports only,
with ``COLUMNS`` at its default, and checks every vertex beat, every register
read and the interrupt against the reference model. Both were written from the
specification and the interface specification, not from the RTL.

Reference model
---------------

The model is the package ``lme_model_pkg``. It is bit-exact with the
specification in these parts:

- register writes with the clamping of ``WIDTH``, ``HEIGHT`` and
  ``ITERATIONS``, and the frame record with its geometry and parity
- the full search over 48 x 48 candidates, ranked by (SAD, displacement,
  ``dy``, ``dx``), with the runner-up SAD and the confidence
- frame assembly from the accepted beats under packet rules 1 to 5, with
  placeholder jobs and error events
- the clamped 4x4 gather, the medians (eighth plus ninth smallest), the weight,
  the neighbour count, the blend factor and the data-term entry
- the solver steps with their exact rounding, and the vertex beat format

The model checks itself on hand-worked cases at the start of every run, among
them a uniform 41x24 mesh that stays uniform over 64 iterations with weight 0,
a blend factor of 2^17 for lambda 0, one update step worked by hand, the packing
of a data-term entry and of a vertex beat, a tie between two copies, and the
packet rules on short, long and cut packets. A failure there fails the run.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (0.869 ns by default) and
``pclk`` runs at 10 ns with a phase of 3.217 ns, so the two drift against each
other. Outputs are sampled at the falling edge of their clock, where they are
settled, and inputs change just after the rising edge.

The pixel driver is an AXI4-Stream master with optional random gaps, and it
presents a ``tuser`` beat only 400 ns after the last configuration write, so
that the core copy used by a frame is known. The vertex sink takes beats with
a given probability or holds ``tready`` low on request. One process drives
the APB bus, and the runs queue their accesses to it. Stimulus comes from a
seeded xorshift generator, so a run repeats exactly in one simulator. The
runs ``traffic`` and ``sizes`` take a different course in Verilator and in
the four-state simulator (30 and 36 vertices in ``traffic``), though both
pass. Their random settings are drawn one by one, so the order in which a
simulator evaluates arguments is not the cause, and the cause has not been
found.

A block of the stimulus is cut from a random 64x64 window at a planted offset
and has small noise added, so the searched vectors are known. Other blocks are
flat, or sit in windows that repeat along a row, a column or a diagonal, or
hold two equal copies of the block at the same displacement, so that many
candidates tie. A run ends with ``BENCH PASS`` when every check passed. The
first failure prints ``BENCH FAIL`` with the cycle, the expected and the
received values, and raises ``$error``. A watchdog fails the run when no beat,
vertex or APB access has completed for 40,000 ``clk`` cycles. ``+verbose``
prints every access, frame event and vertex.

Memory probes
~~~~~~~~~~~~~

Two checks watch the memory macros at their pins, through probe modules of
``tb/lme_memory_checks.sv`` that are bound by module name into
``fakeregfile_128x64``, ``fakeregfile_64x64`` and ``fakeram_256x64``. The
sign-off command does not accept a bench that reaches inside the design, and
its design check counts a ``bind`` as such a reach, so the probes are not part
of the sign-off bench. ``make check-memory`` runs every run of the bench in the
four-state simulator with ``LME_MEMORY_CHECKS`` defined and the probes added,
and fails on any run that does not end with ``BENCH PASS``. The macros are
instances in the RTL and in the netlists, so the probes work in every form
without a reference into the design. A ``fakeram_256x64`` probe finds its grid
and bank, or the vector buffer, in its own instance path. A run fails when it does not find
eight window, two block, six grid and two vector buffer macros, or when it
sees no search read and no state write-back at all.

The probes sample the pins at each rising edge of the macro clock and are
judged at the next falling edge of ``clk``. They start on the fifth rising
edge after ``rst_n`` first rises, once the reset has reached every register.

The grid layout comes from the specification. The order of the solver's reads
within a row was taken from the RTL: word ``p + 1`` of row ``j`` and word
``p`` of rows ``j - 1`` and ``j + 1`` are read at vertex ``2p``, so every word
is read first for the row above it, then for its own row and last for the row
below it (in row 0 first for its own row).

Checks
------

===============================  ================================================================
Check                            Rule
===============================  ================================================================
Vertex beat                      All 64 bits, ``tuser`` and ``tlast`` equal the model's next beat
Vertex handshake                 A beat offered and not taken stays unchanged until it is taken
Spurious vertex                  No beat is offered while the model expects none
Enable                           No pixel beat is taken between frames with ``CTRL.ENABLE`` clear
Core reset                       ``s_axis_pix_tready`` and ``m_axis_vtx_tvalid`` are 0 at every
                                 rising edge from the third after ``rst_n`` falls to the fourth
                                 after it rises
APB reset                        ``apb_pready`` is 0 over the same edges of ``pclk`` around
                                 ``presetn``
Unknown outputs                  No core handshake output or ``irq`` is unknown after reset
APB timing                       Registers 0x000 to 0x01C complete without wait states, and no
                                 access ends with ``apb_pslverr`` outside a core reset
Access after a core reset        A core register access whose setup phase starts on the first
                                 ``pclk`` edge after ``rst_n`` rises ends without wait states,
                                 with ``apb_pslverr`` high and ``apb_prdata`` 0
Configuration after a core       With ``CTRL.ENABLE`` set, ``s_axis_pix_tready`` rises within
reset                            the time that the interface specification gives after ``rst_n``
                                 rises, and ``STATUS`` then reads 0x1
Registers                        Every read equals the model's value
Interrupt                        ``irq`` is high exactly when a bit of ``IRQ_STATUS`` and its
                                 enable are both set, checked at quiet points
Idle                             ``STATUS`` reads 0x1 after a run has drained
Search reads (memory probes)     In every cycle in which a window or block macro is read, all
                                 eight window macros are read at one address and both block
                                 macros at one address, from the same buffer, and the window
                                 row exceeds the block row by 0 to 47
Solver loop (memory probes)      Every pair written back to a state grid is written at most 10
                                 cycles after the last read of a state word that its two updates
                                 use (its own word, the words on both sides and the words above
                                 and below). ``+solver_loop_limit=N`` can lower the limit. Every
                                 run prints the largest value as ``FIGURE solver_loop_cycles``
===============================  ================================================================

A write to grid A that follows a read of the vector buffer is an initial
state from the median and is not counted as a write-back. The median reads
the vector buffer only while the grids are free, so no such read falls
between a state read and its write-back. With ``+solver_loop_limit=9`` the
workload run fails at the first write-back of its first frame:

.. code-block:: text

   BENCH FAIL at cycle 56585 (49228515): solver loop: grid B bank 0 word 0 written 10 cycles after the last state read it needs (limit 9)

Runs
----

Each run is named by its plusargs. The sign-off command adds ``+period_ns``
last.

===========================  ======  =============================================================  ==============
Run                          Frames  Content                                                        Covers
===========================  ======  =============================================================  ==============
``test=workload +seed=1``    2       Two 96x96 frames back to back, input never stalled, output     DR-8
                                     never held, prints ``FIGURE block_cycles``
``test=traffic +seed=2``     4       Frames of random size, lambda, iterations and shift, 30%       ordinary use
                                     input gaps, 55% output acceptance and one long output stall
``test=sizes +seed=3``       3       64x48, 80x56 (written as 90x56) and 1920x1080 (written as      geometry,
                                     2000x1100) made of one-beat packets with good blocks at the    back-pressure
                                     corners and in a 3x3 patch. In the last iteration of the
                                     full-size mesh ``m_axis_vtx_tready`` is held low for 600
                                     cycles from the first vertex and again after 40 vertices
``test=iterations +seed=4``  4       One iteration on the first frame after reset, 64 iterations,   DR-6, R2-1
                                     and two uniform frames with 64 iterations, one of them with
                                     weight 0, lambda 3 and states at 20 pixels
``test=frames +seed=5``      4       Frames back to back with different size, lambda, iterations    DR-3
                                     and shift, each written while the previous frame streams
``test=errors +seed=6``      10      Short packets (100 and 271 beats), long packets (273 and 300   DR-3, DR-4,
                                     beats), a one-beat first packet, a missing last packet, a      R2-3
                                     long packet cut by ``tuser``, a ``tuser`` in mid-packet and
                                     beats between frames, each followed by a good frame, with
                                     ``ERROR_COUNT``, ``IRQ_STATUS.ERROR`` and ``irq``. Then a
                                     1920x320 frame is closed after three packets by the
                                     ``tuser`` of a 64x48 frame, and ``ITERATIONS`` is written
                                     while the 2,397 placeholders are emitted. The 64x48 frame
                                     must run the iterations in force at its ``tuser`` beat
``test=core_reset +seed=7``  5       Core reset in mid-frame with APB accesses during it, the next  DR-2, DR-5,
                                     frame offered from the first cycle after release, a 16-cycle   R2-2, R2-4
                                     core reset with ``m_axis_vtx_tready`` held low while a core
                                     register read is in flight, 40 core resets of 10 to 30
                                     cycles that start at swept points of the snapshot round,
                                     each with an ``IRQ_STATUS`` read from the first ``pclk``
                                     edge after release, and parity 0 after each reset
``test=apb_reset +seed=8``   2       APB reset in mid-frame after register writes with a read held  DR-2, DR-5,
                                     through it, a write in the first ``pclk`` cycle after a        R2-2, R2-4
                                     second APB reset, register defaults, the frame in flight
                                     finishing with its own record, and the next frame held until
                                     ``ENABLE`` is set again
``test=ties +seed=9``        2       An 80x48 frame of flat blocks and a 96x48 frame of planted     DR-7
                                     ties, with confidence shift 0
``test=extremes +seed=10``   7       Weight 255 and 0, medians -48 and +46 in one mesh, lambda 0,   DR-1, R2-1
                                     1 and 255, and a frame that puts an n = 3 neighbour sum on
                                     +16,384 and -16,384, where the mean rounds on an exact half
``test=registers +seed=11``  2       Reset values, read and write, clamping, ``ID``, read-only and  register map
                                     unmapped addresses, address bits 1:0, ``STATUS`` with a frame
                                     open, ``IRQ_STATUS`` write-one-to-clear under every
                                     ``IRQ_ENABLE`` setting, beats between frames, and ``ENABLE``
                                     clear holding a frame
===========================  ======  =============================================================  ==============

Throughput figure
-----------------

Only vertex beats are visible at the ports, so the block rate is measured at
the input. In the workload run ``tvalid`` stays high and every packet is
queued before the run starts, so the input stalls only when the core holds
``tready`` low. Once both window buffers are full, a packet's last beat is
accepted only when the search releases a buffer, so the interval between the
last beats of consecutive packets equals the interval between block results.
The run takes the mean interval from packet 4 to the last packet, across the
frame boundary, rounded up, and prints it as ``FIGURE block_cycles N``. The
goal is N at most 48 x ``PASSES`` x 16.

Results
-------

The RTL was built with 24 columns. Every run passes in Verilator 5.046 and in
the four-state simulator, where every run also passes with seeds 21, 22 and 23
and from a random start state. With the memory probes, every run also passes
on the routed netlist of sign-off run 6 in Verilator, from a random start, and
``make check-memory`` passes all eleven runs in the four-state simulator in
about 43 s. Times are wall-clock seconds in Verilator on a machine with other
work running.

===========================  ========  =======  ==================================
Run                          Cycles    Seconds  Result
===========================  ========  =======  ==================================
``test=workload +seed=1``    113,091   3.2      pass, ``FIGURE block_cycles 1536``
``test=traffic +seed=2``     101,689   2.9      pass
``test=sizes +seed=3``       127,965   3.0      pass
``test=iterations +seed=4``  96,815    2.4      pass
``test=frames +seed=5``      107,459   2.7      pass
``test=errors +seed=6``      155,746   4.2      pass
``test=core_reset +seed=7``  91,493    2.6      pass
``test=apb_reset +seed=8``   71,643    1.7      pass
``test=ties +seed=9``        52,470    1.2      pass
``test=extremes +seed=10``   143,321   2.9      pass
``test=registers +seed=11``  27,873    0.5      pass
===========================  ========  =======  ==================================

All runs together took about 27 s (the median of three passes, each run taken
alone), with or without the memory probes. Under ``make check-memory`` every
run prints ``FIGURE solver_loop_cycles 10``. The pair's own word is read 12 cycles before
its write, two cycles ahead of the side reads that complete its neighbours.
With line coverage in Verilator the runs reach 1,036 of the 1,046 coverage
points of the RTL.

Mutation check
--------------

The sign-off mutation check puts one fault at a time into the RTL and counts
it as caught when a run fails or hangs. Four faults of its draw of 30 passed
every run of the earlier bench, and the runs were extended for them. Each
fault was then put by hand into a copy of the RTL, where the run below fails
with its own seed and with seeds 21, 22 and 23. The earlier bench passes on
every copy.

==============================================  ===========================  ================================================
Fault                                           Run                          First failure
==============================================  ===========================  ================================================
The solver never takes an output credit in its  ``test=sizes +seed=3``       The held output FIFO overflows, and vertex (1, 1)
last iteration (``last_iteration`` read as 0                                 of the full-size mesh arrives as (12, 14)
in the credit count of ``lme_solver``)
The first stage of the synchronizer that        ``test=core_reset +seed=7``  The ``IRQ_STATUS`` read from the first ``pclk``
brings the core's reset state to ``pclk`` is                                 edge after release ends after three wait states
stuck at 1                                                                   without ``apb_pslverr``
The configuration request is not withdrawn      ``test=core_reset +seed=7``  ``s_axis_pix_tready`` is still low 12 ``pclk``
when a core reset starts (``source_abort`` of                                cycles after the fifth short reset
the configuration crossing stuck at 0)
The pixel input drops its replay flag during    ``test=errors +seed=6``      The 64x48 frame runs 9 iterations instead of 2
the closing, so the frame opened by an early
``tuser`` takes the configuration at the end
of the closing
==============================================  ===========================  ================================================

The sign-off check repeated with the extended runs caught these four and 25
more faults of the 30. The one survivor holds the read enable of the window
memory at 1 in ``read_enable & ~core_reset`` of ``lme_window_mem``, so the
window macro is read in every cycle outside a core reset. No output changes,
because the matching array only uses window data in search cycles. The
search read check of ``make check-memory`` answers it. In the mutated design
of a sign-off run, built with the probes and run with the fault switched on,
and in a copy of the RTL with the fault put in by hand, every run fails at
cycle 103, the first cycle that the probes judge:

.. code-block:: text

   BENCH FAIL at cycle 103 (89610): search read: 8 of 8 window macros and 0 of 2 block macros read in one cycle

With the fault switched off, every run passes on the mutated design. A
sign-off run of the bench, coverage and mutation checks alone, with the
probes in its bench, caught all 30 faults of the draw and all 20 in control
logic. That bench failed the sign-off's design check, which does not let a
bench reach inside the design, so the probes left the sign-off bench for
``make check-memory``. In the sign-off mutation check this fault therefore
still survives (29 of 30), and it is listed as a survivor with this reason.
With ``+solver_loop_limit=9`` the solver loop check of ``make check-memory``
fails in the workload run, and with the fault above put in by hand its search
read check fails in the same run.

Limits
------

- ``COLUMNS`` is not overridden, so ties are checked at the default of 24
  columns only.
- Internal formats (data-term words, grid words, vector buffer words) are
  checked only through the vertex beats. An error that never reaches an
  output is not found, apart from the memory accesses that the search read
  and solver loop checks cover.
- The last iteration of a frame writes no state, so its updates are not
  covered by the solver loop check.
- The vector buffer, the data-term memory and the macros' write pins are not
  checked against a schedule.
- Apart from the full-size frame of one-beat packets and the 1920x320 frame
  closed after three packets, frames are at most 112x96, so a wide mesh is
  checked with few nonzero medians only.
- ``ERROR_COUNT`` saturation and ``FRAME_COUNT`` wrapping are not reached.
- A W1C write of ``IRQ_STATUS`` in the same cycle as a new event, and a frame
  that opens between two field writes, are not produced, because the bench
  avoids races whose outcome it cannot predict.
- A ``tuser`` on what would be the 273rd beat of a long packet is not sent.
- Registers and ``irq`` are checked only when the core is quiet, so the order
  of an event and a read that race is not checked, and ``STATUS`` bits 2 and
  3 are only seen at 0.
- A core register access must complete within 300 ``pclk`` cycles. Its
  latency is not checked further.
