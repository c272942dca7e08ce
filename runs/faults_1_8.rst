Release 1.8 faults
==================

Two faults of the RTL frozen for release 1.7 (a807ff1, unchanged up to
887de80) were mended in 33a58c1. Each got a test that fails on the old RTL
and passes on the new one.

A tuser beat taken as ENABLE clears
-----------------------------------

The pixel input registered ``tready`` from the core copy of the cycle
before, and classified an accepted beat one cycle after its transfer with the
copy of that later cycle. A ``tuser`` beat that transferred on the edge on
which a ``CTRL`` write of 0, or an APB reset's default, reached the copy, or
on the edge after it, opened no frame, raised no event, and left the rest of
its frame to be dropped between frames. The input now keeps the copy that
set ``tready`` and carries it with every beat into the input register, and a
``tuser`` beat opens its frame with it, also after a closing frame.

The enable race of the bench (Latur-LME verification, Enable race) offers the
beat on every edge from E - 4 to E + 4 around the arrival edge E, once for
each way of clearing ``ENABLE``. On the RTL of 887de80 both sweeps fail at E,
in Verilator and in the four-state simulator at the same cycles. The first
two lines are from a whole ``+test=enable_race`` run in the four-state
simulator (Verilator stops at the first ``$error``), the third from
``+race_kind=apb``. A copy of the bench that offers the beat on E + 1 alone
fails in the same way in both sweeps.

.. code-block:: text

   BENCH FAIL at cycle 82682 (71933217): enable race, CTRL write of 0, tuser beat offered at E+0: taken, no frame open at edge 82616, STATUS 0x00000001, expected 0x00000003
   enable race, CTRL write of 0, tuser beat offered at E+0: its frame gave no mesh, 6 of 6 vertices outstanding, 0 beats unsent, FRAME_COUNT 4 and ERROR_COUNT 0 after 4 frames
   BENCH FAIL at cycle 82958 (72173217): enable race, APB reset, tuser beat offered at E+0: taken, no frame open at edge 82892, STATUS 0x00000001, expected 0x00000003

On the RTL of 33a58c1 ``+test=enable_race`` passes with 18 frames and 108
vertices in 367,149 cycles, about 5 s in Verilator, also at 0.800 ns, with
seeds 21, 22 and 23 and with the memory probes. In both sweeps the beats from
E - 4 to E + 1 transfer and open their frames, and those from E + 2 on wait.
A copy of the RTL that keeps the admitting enable but opens the frame with
the current configuration fails the APB-reset sweep. The sweeps then moved
into the registers and apb_reset runs, since the sign-off's bench takes
twelve runs at most, and the sign-off's bench check passed 16 of 16 items on
a37192d.

The pclk copy of the core state
-------------------------------

``rst_n`` cleared both stages of the ``pclk`` synchronizer of the core state
at once, and its output fed D and enable pins of the APB block and of both
handshakes' request logic, so those registers could take different values of
the state at one ``pclk`` edge. ``lme_state_sync`` keeps the clear on its
first two stages and adds two ``pclk`` stages without it. The access
crossing's response register lost its reset, because the core clears the
acknowledge from the third ``clk`` edge after ``rst_n`` falls while the
``pclk`` side can still take the response of an acknowledge that it saw.

The reset crossing entries of the sign-off configuration now name their
targets, with four stages for the core-state copy. The crossing check was
run on the synthesized netlists of both RTLs, each written as DEF on the
die without placement (``signoff run ... --only crossings``). On 887de80:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 45 s
           fail reset/rst_n#2: rst_n to u_core_state_sync.stage1: stage 2 of 4 (u_core_state_sync.stage2) must feed one flip-flop of its own clock and nothing else, and feeds u_access_crossing.request, u_access_crossing.u_source_gate.u_icg.ENA, u_apb_regs.apb_prdata[0] and 21 more

On the mended RTL ``PASS  crossings    10 of 10 items passed``. A zero-delay
simulation cannot show this fault, so the bench has no test of it. Its core
reset runs pass on the new RTL unchanged, with the ``apb_pslverr`` windows of
the interface moved by two ``pclk`` cycles on each side.

Flow
----

The first flow run of the new RTL stopped in the clock-tree step. Its
clock-target script advanced the clocks of ``u_pix_in.held_*`` and counted
175 registers where it expects the 131 pixel capture registers, because the
carried copy (``held_enable``, ``held_config``) matched the name. The script
now names the capture registers (4a28c3a). The layout's figures are in the
runs table and the record run's excerpt.

Not checked
-----------

The crossing check ran on unplaced synthesized netlists, not on a layout of
887de80's RTL. The old RTL was not laid out again. The mend of the core-state
copy rests on the crossing check's structure and on reasoning about the
response register; no simulation exercises a reset edge inside a setup
window.
