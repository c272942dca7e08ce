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

``clk`` takes its period from ``+period_ns`` (0.869 ns by default, and the
sign-off passes the 0.800 ns of the speed grade) and
``pclk`` runs at 10 ns with a phase of 3.217 ns, so the two drift against each
other. Outputs are sampled at the falling edge of their clock, where they are
settled, and inputs change just after the rising edge.

The pixel driver is an AXI4-Stream master with optional random gaps, and it
presents a ``tuser`` beat only 400 ns after the last configuration write, so
that the core copy used by a frame is known. The vertex sink takes beats with
a given probability or holds ``tready`` low on request. One process drives
the APB bus, and the runs queue their accesses to it. An access starts on the
first ``pclk`` edge after it is queued, and the run waits for an event that
the bus process raises when the access completes, rather than for a ``pclk``
edge. Stimulus comes from
seeded xorshift generators, and every value is drawn in a statement of its
own. Simulators differ in the order in which they resume the processes woken
by one edge, and in the order in which they evaluate the arguments of a call
and the operands of a concatenation. The bench depends on neither order, so
a run takes the same course in Verilator and in the four-state simulator, to
the cycle. The runs ``traffic`` and ``sizes`` took different courses before
(30 and 36 vertices in ``traffic``): the first APB access of a run started a
``pclk`` cycle later in Verilator, because the bus process and the queuing
task both woke on the same edge, and from then on the settings of a frame came
from other draws of the generator that the vertex sink shares. Once that was
fixed, three calls that drew two values in one argument list still planted
blocks at other offsets in the two simulators.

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

Probe modules of ``tb/lme_memory_checks.sv`` watch the memory macros at their
pins. They are bound by module name into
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

Solver probes
~~~~~~~~~~~~~

The grid layout and the solver's schedule come from the specification. The
bench passes the mesh size, iteration count and parity of every frame that it
opens to the probes, which drop that list at a core reset. A frame enters the
solver's part of the probes with the median's first read of the vector
buffer. Every grid A write from then up to the first state read is an initial
state, because the next frame's median starts only after the solver has
released both grids. The first state read must be the fill slot.

From the fill slot on, the probes follow the schedule slot by slot. A cycle
with state reads must make exactly the reads of the next slot, and a pair's
second slot must come in the cycle after its first. A cycle without reads is
allowed only before a pair's first slot, where it counts as a held cycle.
Every read is therefore known by the iteration that uses it, its lane and the
row being visited, on every mesh size. This holds on the 3 x 2 mesh too, where
a row is four slots long and the next row's pass reads a word again before
its write. A write is known by the number of writes that its word has had in
its grid since the fill slot: the n-th write (from 0) is made by iteration
2n in grid B and by iteration 2n + 1 in grid A.

With reads and writes known, the probes check:

- every read against the word's writes. Iteration 0 must find the initial
  state, and iteration k the write of iteration k - 1, with no write of
  iteration k + 1 yet. A read that comes too early is reported as a stale
  read.
- every missing read of a slot against the writes of the same cycle. A read
  missing while its bank is written is reported as a bank collision, also for
  a lone side read that leaves the cycle empty and shows up as a hold.
- every vertex of every written pair against the reads that its update uses:
  the middle lane's words that hold its left and right neighbours and the side
  lanes' words above and below it, each as read for its own iteration.
  Neighbours outside the mesh need no read. The write must come at most 10
  cycles after the last of these reads, and the figures are taken from the
  last and from the earliest of them.
- every mesh word for one write by each iteration but the last, and no write
  outside the mesh.
- the solve time of each 41 x 24 frame, from the edge of its fill read to the
  edge at which its last vertex beat is accepted.

At the end of each frame the probes print the cycles that its pairs were held
(``solver: 5 x 23 mesh, 5 iterations, 65 cycles held``). Under back-pressure
these include the holds for output credits.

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
                                 with ``apb_pslverr`` high and ``apb_prdata`` 0. The interface
                                 promises no wait states only after a core reset of at least
                                 three ``pclk`` cycles (Latur-LME interface, Where requests
                                 meet). The core resets after which the bench makes that access
                                 last at least 9 ns, so a ``pclk`` edge always lies between their
                                 fall and rise, and for those the RTL's timing gives the answer
                                 at once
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
Solver schedule (memory probes)  Every cycle with state reads makes exactly the reads of the next
                                 slot of the schedule, the two slots of a pair are consecutive,
                                 and the last slot of a frame reads nothing
Bank collision (memory probes)   No read of a slot is missing in a cycle in which its bank is
                                 written
Stale read (memory probes)       Every state read finds its word as the previous iteration wrote
                                 it (in iteration 0 the initial state), not yet overwritten by the
                                 next
Solver loop (memory probes)      Every vertex update written back to a state grid is written at
                                 most 10 cycles after the last of the state reads that it uses.
                                 ``+solver_loop_limit=N`` can lower the limit. Every run prints the
                                 largest value as ``FIGURE solver_loop_cycles`` and the largest
                                 value counted from the earliest read as
                                 ``FIGURE solver_earliest_read_cycles``. ``make check-memory``
                                 holds the largest earliest-read figure to the requirement's 10
                                 cycles and passes a miss only while ``signoff/pending`` lists
                                 ``check-memory``
State writes (memory probes)     Every mesh word is written once by each iteration but the last,
                                 no word outside the mesh is written, and grid B is not written
                                 before the fill slot
Solve time (memory probes)       Each 41 x 24 frame prints ``FIGURE solve_cycles N``, the cycles
                                 from its fill read to the acceptance of its last vertex beat. With
                                 the output never held, N is at most iterations x 1,008 + 16
Iteration time                   The same 41 x 24 frame, started from an idle core with the output
                                 never held, reaches its first vertex beat at most 1,008 cycles
                                 later for each added iteration, printed as
                                 ``FIGURE iteration_cycles``
===============================  ================================================================

The iteration time is measured at the ports only. The schedule run sends one
41 x 24 frame twice, at 64 and at 3 iterations, each time from an idle core
and with ``m_axis_vtx_tready`` high. The frame takes the same time up to the
solver in both, so the difference between the cycles from the ``tuser`` beat
to the first vertex beat, divided by the 61 added iterations and rounded up,
is the time of one iteration.

Failures of the solver checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each solver check was seen to fail on a copy of the RTL with the fault below,
in the schedule run unless stated. Lines are from the four-state simulator
(memory probes) and from Verilator (bench without probes).

With ``+solver_loop_limit=9`` the workload run fails at the first even
vertex, whose loop is 10 cycles, while the odd vertex has 9:

.. code-block:: text

   BENCH FAIL at cycle 56572 (49217640): solver loop: vertex (0, 0) of iteration 0 written to grid B 10 cycles after its last state read (limit 9)

A solver that never holds, except for output credits, collides with the
previous iteration's writes on the 5 x 23 and 4 x 16 meshes and reads stale
words on the 3 x 2 mesh:

.. code-block:: text

   BENCH FAIL at cycle 202186 (175901820): bank collision: grid B bank 0 word 149 (row 21 word 2) written in the cycle of the read of grid B bank 0 word 1 (row 0 word 1) for the middle lane of iteration 1
   bank collision: grid B bank 1 word 85 (row 13 word 1) written in the cycle of the read of grid B bank 1 word 0 (row 1 word 0) for the lower lane of iteration 1
   stale read: grid B bank 0 word 0 (row 0 word 0) for the middle lane of iteration 1 before iteration 0 wrote it

Without probes the same copy gives wrong vertex beats in the 5 x 23, 4 x 16
and 3 x 2 frames (19, 15 and 6 beats), and every other run fails as well:

.. code-block:: text

   BENCH FAIL at cycle 202653 (176307675): vertex beat of frame 2: expected 0800086c046ffa6b (0, 0) x -1429 y 1135 median -20 16 iterations 5 parity 0 tuser 1 tlast 0, got 0800086c0363fb31 (0, 0) x -1231 y 867 median -20 16 iterations 5 parity 0 tuser 1 tlast 0

A solver whose in-flight rule leaves out the word 0 that a last row's last
pair reads for the next iteration reads a stale word on the 3 x 2 mesh only.
The probes report it, and without probes all six beats of the 3 x 2 frame are
wrong:

.. code-block:: text

   BENCH FAIL at cycle 218350 (189964500): stale read: grid B bank 0 word 0 (row 0 word 0) for the middle lane of iteration 1 before iteration 0 wrote it
   BENCH FAIL at cycle 218446 (190047585): vertex beat of frame 4: expected 0a000876ff2b0043 (0, 0) x 67 y -213 median -10 16 iterations 6 parity 0 tuser 1 tlast 0, got 0a000876fff2ffb5 (0, 0) x -75 y -14 median -10 16 iterations 6 parity 0 tuser 1 tlast 0

A solver that holds one more cycle at each iteration boundary fails both time
checks:

.. code-block:: text

   BENCH FAIL at cycle 125054 (108796545): solve time: 64585 cycles for 64 iterations of the 41 x 24 mesh, at most 64528 allowed
   BENCH FAIL at cycle 188338 (163854495): iteration time: 1009 cycles an iteration at 41 x 24 (61549 cycles for 61 more iterations), at most 1008

A solver that writes back the updates of the last iteration as well fails
the state write check in the workload run:

.. code-block:: text

   BENCH FAIL at cycle 57083 (49662210): state write: grid A row 0 word 0 written by iteration 31, but the last of 32 iterations writes nothing

The solver of release 1.0 fails the schedule check at its first pair, which
reads the lower lane and the middle lane in one cycle, and the iteration time
check with 1,066 cycles:

.. code-block:: text

   BENCH FAIL at cycle 60471 (52609770): solver schedule: state reads A0:1 A1:0 in the first slot of iteration 0 row 0 pair 0 of the 41 x 24 mesh, which reads A1:0
   BENCH FAIL at cycle 192143 (167164845): iteration time: 1066 cycles an iteration at 41 x 24 (65026 cycles for 61 more iterations), at most 1008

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
``test=errors +seed=6``      12      Short packets (100 and 271 beats), long packets (273 and 300   DR-3, DR-4,
                                     beats), a one-beat first packet, a missing last packet, a      R2-3
                                     long packet cut by ``tuser``, a ``tuser`` in mid-packet and
                                     beats between frames, each followed by a good frame, with
                                     ``ERROR_COUNT``, ``IRQ_STATUS.ERROR`` and ``irq``. Then a
                                     1920x320 frame is closed after three packets by the
                                     ``tuser`` of a 64x48 frame, and ``ITERATIONS`` is written
                                     while the 2,397 placeholders are emitted. The 64x48 frame
                                     must run the iterations in force at its ``tuser`` beat. Last,
                                     a 64x48 frame is closed after eight packets by the ``tuser``
                                     of an 80x48 frame of another configuration, so that its last
                                     placeholder waits for a credit behind the eighth search while
                                     that ``tuser`` beat is held. Both meshes must match the model
``test=core_reset +seed=7``  5       Core reset in mid-frame with APB accesses during it, the next  DR-2, DR-5,
                                     frame offered from the first cycle after release, a 16-cycle   R2-2, R2-4
                                     core reset with ``m_axis_vtx_tready`` held low while a core
                                     register read is in flight, 40 core resets of 10 to 30
                                     cycles that start at swept points of the snapshot round,
                                     each with an ``IRQ_STATUS`` read from the first ``pclk``
                                     edge after release, and parity 0 after each reset
``test=apb_reset +seed=8``   11      APB reset in mid-frame after register writes with a read held  DR-2, DR-5,
                                     through it, a write in the first ``pclk`` cycle after a        R2-2, R2-4,
                                     second APB reset, register defaults, the frame in flight       frame start
                                     finishing with its own record, and the next frame held until   against reset
                                     ``ENABLE`` is set again. Then the APB-reset sweep of nine
                                     frames (Enable race)
``test=ties +seed=9``        2       An 80x48 frame of flat blocks and a 96x48 frame of planted     DR-7
                                     ties, with confidence shift 0
``test=extremes +seed=10``   14      Edge vectors at -24 and +23, which have confidence 0, so       DR-1, R2-1,
                                     their meshes keep medians -48 and +46 with weight 0, alone     ECO-1, ECO-2,
                                     and in one mesh. The weight-255 corner one pixel inside the    PM-1, PM-2
                                     edge, at -23 and +22 (medians -46 and +44), alone and in one
                                     mesh. Lambda 0, 1 and 255. A field frame with one edge
                                     component in each corner block, whose block results must be
                                     the planted vectors with confidence 0 on the edge and 255 off
                                     it, and whose vertex (0, 0) gets median -48 and weight 111.
                                     A frame that puts an n = 3 neighbour sum on +16,384 and
                                     -16,384, where the mean rounds on an exact half. Two frames
                                     of poor matches (Poor-match frames)
``test=registers +seed=11``  11      Reset values, read and write, clamping, ``ID``, read-only and  register map,
                                     unmapped addresses, address bits 1:0, ``STATUS`` with a frame  frame start
                                     open, ``IRQ_STATUS`` write-one-to-clear under every            against
                                     ``IRQ_ENABLE`` setting, beats between frames, and ``ENABLE``   ``CTRL``
                                     clear holding a frame. Then the ``CTRL``-write sweep of nine
                                     frames (Enable race)
``test=schedule +seed=12``   5       Frames of one-beat packets with good blocks in the corners.    W-1, W-2,
                                     A 1920x1080 frame (41 x 24) runs 64 and then 3 iterations,     W-5, W-6
                                     each from an idle core with the output never held, and the
                                     run prints ``FIGURE iteration_cycles``. Then 192x1056
                                     (5 x 23, 5 iterations) and 144x720 (4 x 16, 4 iterations),
                                     whose ``m_axis_vtx_tready`` is low from before the first
                                     vertex until 30 cycles after it and then passes single
                                     beats and pairs between stalls of 1 to 7 cycles, and 64x48
                                     (3 x 2, 6 iterations)
===========================  ======  =============================================================  ==============

Poor-match frames
~~~~~~~~~~~~~~~~~

The extremes run ends with two 64x48 frames, at ``CONF_SHIFT`` 0 and 6, that
check the poor-match rule of the specification (Ranking and confidence). They
run on the RTL and the model as they stand, with no patch. Each frame is made
of bright blocks copied into dark window texture at vectors clear of the edge
of the range. Blocks 0, 3, 5, 8 and 11 have a best SAD of exactly 4,095,
4,096, 8,192, 16,384 and 32,768, each pixel of the copy darker by the sum
spread over the 256 pixels. For each of them the bench checks with a second
matcher that the best SAD is the planted sum at the planted vector and that
the runner-up gives a confidence other than 0 without the rule. After the
frame it checks that the model's vertex beats change when that block's
confidence is switched, so that a wrong confidence changes a beat. Every
vertex beat is compared with the model. ``+poor_match_sad=N`` keeps the block
of best SAD N alone, the others becoming copies.

On release 1.5's RTL and routed netlist, which lack the rule, each block from
4,096 on fails five or six vertex beats of each of the two frames and nothing
else, and the 4,095 block passes. A copy whose threshold is 4,095 fails the
4,095 block in the same way (runs record Poor-match rule of release 1.6). The
frames add 39,218 cycles to the extremes run, and the run count stays at 12.
No other run holds a block that the rule changes. The enable of
``poor_match`` is not visible at the ports, because a block's result is taken
in the cycle after ``block_done``, before ``best_sad`` can change. A copy that
loads the flag in every cycle passes the bench, so that shape is held by the
equivalence of the routed netlist with the RTL alone.

Enable race
~~~~~~~~~~~

The registers and apb_reset runs end with the two sweeps of the enable race,
which check the rule of the Latur-LME interface (Pixel stream, Where requests
meet) that a ``tuser`` beat that transfers between
frames opens its frame with the core copy that set ``tready`` for it, also
while a change of ``CTRL.ENABLE`` to 0 reaches that copy. With ``ENABLE`` set
and the core idle, the first sweep clears it by a ``CTRL`` write of 0 and the
second by an APB reset of 4 ``pclk`` cycles, whose defaults reach the core by
the next snapshot, ``ENABLE`` 0 and the 1920x1080 fields together. Each change
starts from the first ``pclk`` edge after ``tready`` rose for the ``ENABLE``
set before it, so it meets the snapshot rounds at the same point every time.
A calibration pass without a beat finds the last ``clk`` edge at which
``tready`` is still high after the change, as a count of ``pclk`` edges from
that rise and of ``clk`` edges after the last of them. The arrival edge E is
the edge before it, since ``tready`` is registered from the copy of the cycle
before. The bench does not reach into the design.

Each sweep then sends nine 64x48 frames. The first beat of a frame, with
``tuser``, is offered beside the queue on one edge from E - 4 to E + 4 and
held until it transfers. A beat that transfers must open its frame, so
``STATUS`` must read 0x3 before the rest of the frame is sent, and the model
opens it with the configuration in force before the change. A beat that meets
``tready`` low waits. The run then writes the next fields, which alternate
between two settings of ``LAMBDA``, ``ITERATIONS`` and ``CONF_SHIFT``, waits
400 ns, sets ``ENABLE`` again and sends the rest of the frame, so that a
waiting beat opens its frame with the new fields. Every vertex beat is
compared with the model, and ``IRQ_STATUS``, ``ERROR_COUNT`` (0),
``FRAME_COUNT``, ``STATUS`` and ``irq`` are checked after each frame. A frame
that yields no mesh 20,000 cycles after the last movement ends the run, with
``FRAME_COUNT`` and ``ERROR_COUNT`` as read. The run also checks its own
timing: a beat offered up to the predicted last edge with ``tready`` high must
transfer on the edge offered, a waiting beat must see ``tready`` fall after
that edge, and in each sweep the beats on E and E + 1 must have transferred
and those from E + 2 on waited. ``+test=enable_race`` runs both sweeps alone,
and ``+race_kind=ctrl`` or ``+race_kind=apb`` one of them.

The sweeps fail on an input that opens a frame with the copy of the cycle in
which it classifies the beat (runs record Release 1.8 faults).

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

The RTL was built with 24 columns. Release 1.0 passed every run in Verilator
5.046 and in the four-state simulator, also with seeds 21, 22 and 23 and from
a random start state, and with the memory probes on the routed netlist of
sign-off run 6 in Verilator from a random start. With line coverage in
Verilator its runs reached 1,036 of the 1,046 coverage points of the RTL.

With the solver of release 1.1 every run passes in Verilator, with and
without the memory probes, and in the four-state simulator under ``make
check-memory``. The schedule run found one fault of the first 1.1 RTL, fixed
since. The last slot of a frame reads nothing, and the solver then left its
middle window unshifted, so the odd last vertex of a mesh with an even column
count took its left neighbour from word m - 1 instead of word m:

.. code-block:: text

   BENCH FAIL at cycle 212302 (184702305): vertex beat of frame 3: expected 86f0fd76fd6bfbe3 (3, 15) x -1053 y -661 median -10 -6 iterations 4 parity 1 tuser 0 tlast 1, got 86f0fd76fc3cfba1 (3, 15) x -1119 y -964 median -10 -6 iterations 4 parity 1 tuser 0 tlast 1

That update is not written back, so the memory probes do not see it, and no
earlier run ends a frame on an even column count with distinct states in its
last row.

Times below are wall-clock seconds in Verilator, one pass with each run
taken alone on a quiet machine. The cycles are the same in the four-state
simulator, run for run.

===========================  ========  =======  ==========================================
Run                          Cycles    Seconds  Result
===========================  ========  =======  ==========================================
``test=workload +seed=1``    112,712   2.2      pass, ``FIGURE block_cycles 1536``
``test=traffic +seed=2``     127,126   3.0      pass
``test=sizes +seed=3``       127,746   1.8      pass
``test=iterations +seed=4``  95,896    1.7      pass
``test=frames +seed=5``      107,149   1.9      pass
``test=errors +seed=6``      155,539   2.5      pass
``test=core_reset +seed=7``  90,907    2.0      pass
``test=apb_reset +seed=8``   71,516    1.5      pass
``test=ties +seed=9``        52,413    1.2      pass
``test=extremes +seed=10``   142,034   2.5      pass
``test=registers +seed=11``  27,723    0.5      pass
``test=schedule +seed=12``   218,746   2.6      pass, ``FIGURE iteration_cycles 1008``
===========================  ========  =======  ==========================================

The extremes run of the table is that of releases up to 1.4's RTL, with 7
frames. With the edge rule it has 12 frames and 72 vertices in 243,275
cycles, 2.96 s in the sign-off's build (runs record Edge-confidence ECO of
release 1.4: function, on the same RTL and bench). With the poor-match frames
it has 14 frames and 84 vertices in 282,493 cycles.

All runs together took about 23 s. With the memory probes the schedule run
takes 2 to 4 s in the four-state simulator. It prints ``FIGURE solve_cycles``
64,522 and 3,034 for its two 41 x 24 frames, which is 10 cycles more than 64
and 3 iterations of 1,008, and the sizes run prints 3,224 for its full-size
frame under back-pressure. Every run prints ``FIGURE solver_loop_cycles 10``
and ``FIGURE solver_earliest_read_cycles`` between 16 and 20. Without holds
the earliest read comes at most 13 cycles before the write, and each held
cycle between a pair's middle reads adds one. Counted per iteration from the
probes' slot positions, 5 x 23 is held 4 cycles at each iteration boundary,
4 x 16 one cycle, and 3 x 2 alternately 6 and 13 cycles, so that its
iterations take 14 and 21 cycles.

Netlist runs
------------

``make check-netlist-bench`` runs every line of ``tb/runs.txt`` in the
four-state simulator on a netlist, the synthesized ``build/lme/synth.v`` unless
``NETLIST`` names another. The standard cells are modelled from the
slow-corner Liberty by ``scripts/cell_models.py``, and the memories and the
clock gate take their models from ``tb/models``. Every register starts
unknown, as in silicon after power-up, and a register without reset stays
unknown until it is written. A routed netlist holds scan flops, which the
bench keeps in functional mode with ``scan_en`` low. Three runs go side by side
(``NETLIST_BENCH_JOBS``) with four threads each, and the ``+seed`` of a run is
also its simulator seed.

A run passes when the simulator exits with 0 and the log ends with
``BENCH PASS``. The check fails on a ``BENCH FAIL``, on a log without a
verdict, on any other exit and on a run still going after
``NETLIST_BENCH_SECONDS`` (1,800 s by default). A log is cut at 256 MiB.

The cell models are pessimistic, because a Liberty function gives an unknown
output for an unknown select even where both data inputs agree. The clock
gate model is optimistic instead. It latches an unknown enable, its output
then rises from 0 to unknown, and the flop models take that as a clock edge.
A probe on the enable latch of each of the 215 clock gates found an unknown
enable at a rising clock only in the first 13.2 ns of a run (the first two
``clk`` edges and the second ``pclk`` edge), in every run on both netlists
below, and never after. The resets are released at 63.3 ns and 84.4 ns. A
second probe counted the unknown registers in the top module of the synthesized
netlist during the workload run:

==============  =================================
Time            Unknown registers (of 14,140)
==============  =================================
80 ns, reset    11,909
1 us            2,283
10 us           2,075
==============  =================================

The three netlists below pass every run. The synthesized netlist has 50,704
cells and 14,160 registers and comes from the RTL frozen at 45f6a79, whose
datapath registers have no reset. The routed netlists are those of release 1.2
and of the first 1.3 layout (sign-off run 13), the latter timed in a run of its
own with a load average of about 12. Seconds are wall-clock, three runs
side by side on a shared machine with a load average of 7 to 19, and the
cycles are those of the RTL.

===========================  ========  ===========  ============  ============  ======
Run                          Cycles    Synthesized  Routed (1.2)  Routed (1.3)  Result
===========================  ========  ===========  ============  ============  ======
``test=workload +seed=1``    112,712   32           88            94            pass
``test=traffic +seed=2``     127,126   32           68            98            pass
``test=sizes +seed=3``       127,746   26           90            96            pass
``test=iterations +seed=4``  95,896    21           25            66            pass
``test=frames +seed=5``      107,149   19           30            70            pass
``test=errors +seed=6``      155,539   35           44            103           pass
``test=core_reset +seed=7``  90,907    23           31            64            pass
``test=apb_reset +seed=8``   71,516    21           21            44            pass
``test=ties +seed=9``        52,413    18           15            33            pass
``test=extremes +seed=10``   142,034   26           34            71            pass
``test=registers +seed=11``  27,723    16           19            18            pass
``test=schedule +seed=12``   218,746   15           32            49            pass
===========================  ========  ===========  ============  ============  ======

The twelve runs took 100 s on the synthesized netlist, 171 s on the routed one
of 1.2 and 284 s on that of 1.3, and the whole target 110 s and 185 s on the
first two. Taken alone, the workload run on
the synthesized netlist takes about 10 s.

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

The RTL of release 1.1 draws another set of faults. A sign-off run of the
coverage and mutation checks alone on it, with the twelve runs, caught 29 of
30 and 19 of 20 in control logic. Survivor 15 is the window read enable
above, and the search read check of ``make check-memory`` with the 1.1 probes
still fails on it by hand at cycle 103 with the same line. Survivor 115
removes ``core_reset`` from the enable of the median's frame-record clock
gate, so a core reset no longer clears the record. The median loads the
record at the start of every frame, before any use, and the solver takes its
copy from it only then, so no output changes. It is listed as a survivor with
this reason, and the core reset check now catches it (see the section Core
reset check). Release 1.0's draw had no fault of this kind and caught all 20
in control logic.

The RTL frozen for release 1.3 draws again. Sign-off run 13 caught 29 of 30
and 19 of 20 in control logic. Survivor 15 is the window read enable above.
Survivor 111 removes ``core_reset`` from the enable of a column's accumulate
gate, so the accumulator is no longer cleared by a core reset. It keeps its
reset by the specification's rule, but its stale value is masked by
``row_first`` on the first accumulate, so no output changes. The core reset
check catches it in all four runs.

Neither survivor changes an output port while ``scan_en`` is low, so the
sign-off bench, which sees only the ports, has no test for them. The runs
record Mutation survivors of release 1.3 gives the argument from the RTL, a
comparison of each faulty copy with the RTL over the twelve runs and 33
million random cycles, and the failing lines of ``make check-memory`` and
``make check-reset`` on the faulty copies.

The edge rule of release 1.5 is in the RTL, and the extremes run tests it as
plain function on the RTL and on the netlists. Release 1.4 carried the same
rule and run as a patch on 1.3's sources. Its draw caught 29 of 30 and 19 of
20 in control logic in sign-off run 17, with the same two survivors, and put
no fault in the edge logic. Twelve faults made there by hand each failed the
extremes run (runs record Edge-confidence ECO of release 1.4: function). The
draw on the RTL of release 1.5 caught 29 of 30 and 19 of 20 in control logic
in sign-off run 21, and survivors 15 and 111 are those of 1.3 again.

The RTL of release 1.8 draws again. Sign-off run 28 caught 28 of 30 and 19
of 20 in control logic. Survivors 14 and 112 are the window read enable and
the accumulate gate above. Survivor 30 inverts ``~handle_beat`` in
``replay & ~handle_beat`` of the pixel input, so the replay flag falls one
cycle after a closing ``tuser`` beat. Since 1.8 the flag no longer selects
the configuration, so the fault shows only where the closed frame's last
placeholder job still waits when the closing ends: the replayed beat then
opens the next frame at once, and the waiting job takes the new frame's
record. The errors run now ends with such a case, a 64x48 frame closed after
eight good packets by the ``tuser`` of an 80x48 frame of another
configuration, whose last placeholder waits behind the eighth search. On a
copy of the RTL with the fault put in by hand the run fails in Verilator and
in the four-state simulator:

.. code-block:: text

   BENCH FAIL at cycle 229524 (183618800): watchdog: nothing moved for 40000 cycles (beats queued 0, model frame open 0 with 15 jobs, 6 vertices expected)

The design passes it with seeds 6, 21, 22 and 23. The release run, sign-off
run 29, caught 29 of 30 and 19 of 20 in control logic, with survivors 14 and
112 alone.

Core reset check
----------------

Registers that lose their synchronous core reset hold any value after a core
reset until they are written. Such a register is allowed only where no read
after a core reset, in any reachable state, sees it before it is written.
``make check-reset`` shows this on the RTL for a list of registers. Its
testbench ``reset_tb`` drives the ports as ``lme_tb`` does, compares every
output with the reference model, and resets the core alone (``presetn``
stays high) in each state listed below. After the last rising edge of ``clk``
at which the core reset is active, the fourth after ``rst_n`` rises, it loads
every listed register with a value. The registers of the default list have
no reset, so the load stands for whatever they hold after a reset. A register
that keeps its reset is loaded the same way to show what it would do without
one, and a read before its first write then changes an output.

A load is a ``force`` and ``release`` at the falling edge of ``clk`` that
follows that rising edge. The register keeps the value until it is next
written. The bench reads every register back after the load and fails the run
when the value did not take. This covers registers in generate blocks and
elements of unpacked arrays in both simulators, and a continuous assignment
named by mistake fails the check at its first load.

======  ===========  =========================================
Run     Simulator    Value loaded
======  ===========  =========================================
zeros   two-state    every bit 0
ones    two-state    every bit 1
random  two-state    random bits, drawn anew for every load
x       four-state   every bit unknown
======  ===========  =========================================

The three two-state runs share one build. ``RESET_SEED`` (1 by default) sets
the stimulus, which is the same in all four runs. ``RESET_FILLS`` picks the
runs, and ``RESET_PLUSARGS`` adds plusargs to each of them.

The registers that keep their reset are checked at the same falling edge,
before the loads. At the end of the power-on reset every one of them must be
known in the x run, where every register starts unknown. At the end of each
later core reset every one must hold the value it had at the end of the
power-on reset, in all four runs, because its reset value is a constant. The
registers on ``pclk`` must be known in the x run at the falling edge of
``pclk`` that follows the fourth rising edge after ``presetn`` rises, which is
the end of the APB reset. ``presetn`` is asserted only at power-on, so they
are checked once.

Register lists
~~~~~~~~~~~~~~

A list holds one register a line, by its hierarchical name below the ``lme``
instance. ``[A:B]`` stands for the generate instances or array elements A to B,
and ``#`` starts a comment. ``RESET_LISTS`` names the lists that a run loads
together. A line that cannot be read, a name listed twice, an empty list or a
name that the RTL does not hold stops the check.

=====================================  =============================================================
List                                   Registers
=====================================  =============================================================
``tests/reset/unreset_registers.txt``  every register without reset, as the specification's table
                                       gives them (360 registers with ``poor_match``, 12,286 flops in
                                       synthesis), the default
``tests/reset/read_before_write.txt``  ``sort_x`` and ``sort_y`` (16 elements each) and
                                       ``confidence_sum`` of the median (33 registers), which are
                                       read before they are written
=====================================  =============================================================

Registers that keep their reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers are derived from the synthesized netlist
(``build/lme/synth.v``) at every run, and ``make check-reset`` synthesizes
first where the netlist is missing or older than the RTL. Synthesis keeps
every register under its own name, so each flop of the module ``lme`` is named
by its RTL register and selects, and its cell name shows whether it has a
reset (``$_SDFF_PP0_``, ``$_SDFFE_PP1P_``) or none (``$_DFF_P_``,
``$_DFFE_PP_``). A register keeps its reset where one of its flops has one, or
where no list names it. Its clock is traced through the clock gates to
``clk`` or ``pclk``. The flops of ``lme_sync`` and ``lme_reset_sync`` lie in
modules of their own and are not checked. ``scripts/reset_kept.py`` writes the
checks as a second include beside the loads.

=====  =========  =====  ==============================================================
Clock  Registers  Flops  Checked
=====  =========  =====  ==============================================================
clk    160        1,731  known at the end of the power-on reset (x run), and unchanged
                         from it at the end of resets 2 to 13 (every run)
pclk   14         124    known at the end of the APB reset (x run)
=====  =========  =====  ==============================================================

A register whose flops carry no select is checked whole. Any other is checked
select by select over its range in the RTL, so an unpacked array is checked
and named element by element, and a vector bit by bit with its bits reported
together. This covers elements that synthesis removed. The netlist holds
elements 0 to 8 of the median's ``sort_x`` and ``sort_y``, and all 16 are
checked. Synthesis merged the reset of 9 of the 32 bits of ``apb_prdata`` into
their logic, and the register is checked whole because its other bits show
the reset. A name that the RTL does not hold stops both builds, so a netlist
that does not match the RTL fails the check.

A known value at power-on does not show by itself that the reset reached a
register. While the enable of a clock gate is unknown, its output goes from 0
to X, and the simulator takes that as a rising edge. At power-on the enables
stay unknown until the core reset has cleared the control registers, so a
register whose gate misses ``core_reset`` still takes its reset value. The
comparison at the later resets finds such a register, because it then holds
the value from before the reset.

Resets
~~~~~~

``make check-reset`` runs 64x48 frames (12 blocks, 3 x 2 vertices) with 4 to
64 iterations, so the run is short. ``make check-reset-wide`` runs the x run
alone on 256x208 frames (16 x 13 blocks, 7 x 6 vertices) with seeds 1, 2 and 3,
one after another, each in a folder of its own under
``build/checks/reset_wide``. There the vector buffer's eight block rows wrap
in every whole frame, and every grid bank holds two vertex rows. It is not
part of CI, and ``make signoff`` runs it. The plusargs ``+width`` and
``+height`` set the frame, and ``+large`` makes the run require the wrap and
the second row group (see Rules). A core reset lasts 4 to 40 ``clk`` cycles,
longer where APB accesses are made during it. Each reset prints the state that
it met, with the block rows of the frame that the vector buffer has written and
the grid reads beyond the first row group since the median started the frame,
and a run fails where one of resets 2 to 10 misses its state.

===  ==============================================  ==============================================
No.  State at the reset                              Stream after the reset
===  ==============================================  ==============================================
1    Power-on, with ``presetn``                      A whole frame
2    Idle                                            A one-beat packet with ``tuser`` and
                                                     ``tlast``, offered during the reset, then the
                                                     other 11 packets of its frame
3    Mid-block, beat 40 or later of the third        The rest of the cut frame, dropped up to the
     packet                                          next ``tuser``
4    A pixel beat waiting with ``tready`` low,       The waiting beat and the rest of the cut
     after four packets                              frame, dropped
5    Mid-frame, after seven packets, or on a frame   Stream cut off, then a frame of 8 good
     of more than eight block rows once the vector   packets, the others one beat long
     buffer has written its ninth
6    The median gathering its first vertex           Stream cut off, then a new frame
7    Mid-solve, 64 iterations, no beat out yet, on   A new frame
     a mesh of more than three rows once the
     solver has read beyond the first row group
8    Vertex output, after two beats, with            A new frame
     ``m_axis_vtx_tready`` high 25% of the cycles
9    A vertex beat waiting with ``tready`` low       A new frame
10   A frame closed by an early ``tuser`` emitting   The rest of the frame that the ``tuser``
     its placeholders                                opened, dropped, then a new frame
11   One packet into a frame                         None before reset 12
12   3 to 13 cycles after ``rst_n`` rises from       A new frame
     reset 11, before the first configuration
     snapshot
13   Idle, with the configuration written during     A frame with the new configuration
     the reset
===  ==============================================  ==============================================

APB accesses are made around each reset. A core register read is in flight as
``rst_n`` falls in resets 2, 4, 5, 7 and 9. Reads of ``IRQ_STATUS`` and
``FRAME_COUNT`` and a write of ``IRQ_ENABLE`` start during resets 2, 5 and 6,
together with reads of a local, an unmapped and the ``ID`` address, and the
configuration is written during reset 13. Every reset but the first is followed
by a core register access whose setup phase starts on the first ``pclk`` edge
after ``rst_n`` rises (a write of ``IRQ_ENABLE`` after reset 6, a read after
the others). After each reset but the first and reset 11, the stream is paused
for 12 ``pclk`` cycles and until the core is quiet, and ``IRQ_ENABLE``,
``IRQ_STATUS``, ``ERROR_COUNT``, ``FRAME_COUNT`` and ``LAMBDA`` are read.

The bench reaches into the design to find the states of resets 6, 7 and 10, to
see the end of the core reset, to read the core's configuration valid bit, to
count the vector buffer's rows and to read the macro pins. It runs on the RTL
only.

Memory ports
~~~~~~~~~~~~

In the x run the bench reads the pins of the 19 macros by their hierarchical
names (``dut.u_window_mem.u_bank0.u_macro`` and the like) at every rising edge
of ``clk`` from the first after the power-on reset ends, and from the first
after each core reset ends, up to the edge at which the next core reset is
active. The pins are read before the edge updates any register, so they hold
the values that the macro takes at that edge.

===================================================  ================================================
Pins                                                 Known
===================================================  ================================================
Chip enable and write enable (``ce_in``, ``we_in``)  In every checked cycle
and the register files' ``ren_in`` and ``wen_in``
Address (``addr_in``, ``raddr_in``, ``waddr_in``)    In every cycle in which its port is enabled
Write data and mask (``wd_in``, ``wdata_in``,        In every enabled write
``wmask_in``)
===================================================  ================================================

An address or data pin that is unknown while its port is disabled is allowed,
because an address register without reset may drive it. No enabled write of the
frozen RTL carries unknown data, so the check excepts no word. The run prints
the cycles checked and the enabled reads and writes of each macro, and fails
when a macro that the frame uses has no enabled read or no enabled write. The
third bank of each grid holds rows 2, 5 and so on, so the 3 x 2 mesh of a 64x48
frame leaves it unused. ``+inject=held_data`` forces the pixel input's
``held_data`` unknown at the first window write after core reset 2 and releases
it a cycle later, a bad input on which the check must fail. The two-state runs
cannot hold an unknown and do not read the pins, except on a large frame, where
the grid counts need them.

The bench counts the block rows that the vector buffer writes in each frame,
from the frame's first result, and calls the rows from the ninth on, which
overwrite a ring slot of the same frame, rows past the eighth. It also counts
the enabled grid accesses at address 21 or above, the second row group of a
bank.

Rules
~~~~~

===========================  ======================================================================
Check                        Rule
===========================  ======================================================================
Vertex beat                  All 64 bits, ``tuser`` and ``tlast`` equal the model's next beat. A
                             frame cut by a reset is compared up to the reset, and the frame after
                             it whole
Spurious vertex              No beat is offered while the model expects none
Vertex handshake             A beat offered and not taken stays unchanged until it is taken
Reset window                 ``s_axis_pix_tready`` and ``m_axis_vtx_tvalid`` are 0 at every rising
                             edge from the third after ``rst_n`` falls to the fourth after it rises
Reset end                    The core reset ends at the fourth rising edge after ``rst_n`` rises
Configuration snapshot       ``s_axis_pix_tready`` is never high while the core's configuration is
                             not valid, and with ``CTRL.ENABLE`` set it rises within 12 ``pclk``
                             cycles after ``rst_n`` rises
Core register during reset   An access that starts from the third ``pclk`` edge after ``rst_n``
                             falls, or on the first ``pclk`` edge after it rises, ends without
                             wait states, with ``apb_pslverr`` high and ``apb_prdata`` 0, and a
                             write is lost
Access met by a reset        Ends with its result, a value that its register held while it was
                             in flight (for ``STATUS``, bit 0 set with any busy bits), or with
                             ``apb_pslverr`` high and 0
Core register                The model's value, without ``apb_pslverr``, after 3 or 4 wait states
Local register               The value written, without ``apb_pslverr`` or wait states, in every
                             core state, and a field written during a reset reaches the next frame
Interrupt                    ``irq`` is 0 from the third rising edge after ``rst_n`` falls until
                             ``IRQ_ENABLE`` is written again, and at quiet points it equals the OR
                             of the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``
Load                         Every listed register reads back the value loaded into it, at every
                             end of a core reset
Reset at power-on            In the x run, every register that keeps its reset is known at the end
                             of the power-on reset of its clock
Reset kept                   At the end of every core reset after the first, every register on
                             ``clk`` that keeps its reset holds its value from the end of the
                             power-on reset
Memory ports                 In the x run, the rules of the section Memory ports hold in every
                             checked cycle
Large frame                  With ``+large``, at least one vector buffer row past the eighth and
                             one grid access beyond the first row group, reset 5 after the ninth
                             row of its frame and reset 7 after a grid read beyond the first row
                             group
Counts                       At least one vertex beat and one APB access are compared, every
                             register that keeps its reset is checked at every end of a core reset
                             and at the end of the APB reset, and in the x run every macro that the
                             frame uses has an enabled read and an enabled write in the checked
                             cycles
Progress                     A run fails when nothing moves for 40,000 cycles or it passes 170,000
                             cycles for each block of the frame (2,040,000 at 64x48), and the
                             script stops a run after 600 s (300 s in ``make check-reset-wide``)
===========================  ======================================================================

The rule for the access on the first ``pclk`` edge after ``rst_n`` rises asks
more than the interface promises, which is an answer at once only after a core
reset of at least three ``pclk`` cycles (Latur-LME interface, Where requests
meet). When ``rst_n`` falls and rises between the same two ``pclk`` edges, the
``pclk`` copy of the core state is still high as that access starts, and in
the RTL the access ends with ``apb_pslverr`` after one wait state. The check's
short resets can meet that case. With seed 1 none does: a ``pclk`` edge lies
between the fall and the rise of each of the 12 resets after which the check
makes the access, and each access ends at once. A probe that started reset 11
just after a ``pclk`` edge and released it 4.6 ns later failed the check with
one wait state (runs record First access after a short core reset). Another
seed can therefore fail the check on RTL that meets the interface. This is a
weakness of the check, and the rule is unchanged. The check writes on that
edge only after reset 6, which lasts longer than three ``pclk`` cycles, so its
write is lost as the rule says.

Each run ends with one line, which the script follows with the run's time.
A failed run prints its first 20 failures before it, the script shows three of
them, and the simulation exits with a nonzero status. The x run prints a line
for each macro before it. A reset end at which registers that
keep their reset are wrong counts as one failure, and a line before it names
each register or element with its value:

.. code-block:: text

   reset: PASS, fill x, seed 1, frame 64x48: 13 core resets, 359 registers loaded and 160 that keep their reset checked at each of 13 reset ends, 14 on pclk after the APB reset, 74 vertex beats in 12 frames and 159 APB accesses compared, memory ports of 19 macros checked in 331991 cycles with 2989889 reads and 110413 writes, 0 unknown, 0 vector buffer rows past the eighth, 0 grid accesses beyond the first row group, 333218 cycles (4 s)

Results
~~~~~~~

On the RTL frozen at 45f6a79, with the 359 registers of the default list and
the 174 that keep their reset, every run passes with seed 1, and the memory
port check finds no unknown pin. ``make check-reset`` took 26 to 28 s in two
runs, against 23 to 27 s for the check before the memory port check on the
same machine. The two-state runs take 21 to 25 s each side by side, and the
four-state run 4 to 5 s. A netlist older than the RTL adds synthesis, 8 s in
the last run. ``make check-reset-wide`` passes its three runs of 34 to 44 s
each in 116 s. The runs record Core reset check on a large frame gives the
runs, the failures of the new checks on bad inputs and what they still leave
out. The bench
was first built on the RTL of release 1.2 with 120 of the column registers,
where it also passed with seeds 2 to 7 in the x run and 2 to 4 in the random
run. Verilator 5.046 as the two-state simulator gave the same 333,218 cycles
and the same verdicts there, but its build took 4 minutes, and 7 with 153
registers (see Tools, section Core reset check). It was not run with the
final list.

On the RTL of release 1.7 (a807ff1), with the 360 registers of the default
list, every run passes with seed 1 in the record run of 1.7 (sign-off run
26), and the x run reads 0 unknown memory pins.

With both lists every run fails at the first vertex of the first frame after
the power-on reset, and the zeros, ones, random and x runs count 40, 49, 52
and 72 failures on the frozen RTL. ``make check-reset
RESET_LISTS="tests/reset/unreset_registers.txt
tests/reset/read_before_write.txt"`` prints, among others:

.. code-block:: text

   reset: FAIL, fill zeros, seed 1: 13 core resets, 392 registers loaded and 160 that keep their reset checked at each of 13 reset ends, 14 on pclk after the APB reset, 74 vertex beats in 12 frames and 159 APB accesses compared, 333218 cycles, 40 failures, first: vertex beat: expected 0600051c05fb0d28 (0, 0) x 3368 y 1531 median 28 10 iterations 4 parity 0 tuser 1 tlast 0, got 06000000019e00f2 (0, 0) x 242 y 414 median 0 0 iterations 4 parity 0 tuser 1 tlast 0
   reset: FAIL, fill ones, seed 1: [...] 49 failures, first: vertex beat: expected 0600051c05fb0d28 (0, 0) [...], got 06003f7e00c00014 (0, 0) x 20 y 192 median -2 -2 iterations 4 parity 0 tuser 1 tlast 0
   reset: FAIL, fill random, seed 1: [...] 52 failures, first: vertex beat: expected 0600051c05fb0d28 (0, 0) [...], got 06000510066e07e3 (0, 0) x 2019 y 1646 median 16 10 iterations 4 parity 0 tuser 1 tlast 0
   reset: error at cycle 19844 (17263845): vertex beat: expected 0600051c05fb0d28 (0, 0) x 3368 y 1531 median 28 10 iterations 4 parity 0 tuser 1 tlast 0, got 0600Xxxxxxxxxxxx (0, 0) x x y x median x x iterations 4 parity 0 tuser 1 tlast 0
   reset: FAIL, 4 of 4 runs failed

The median's sort entries count as empty only once they are cleared, which
happens after each vertex, so the first vertex after a reset sorts its 16
vectors together with the loaded entries. In the zeros run the weight is
right, because 0 is the reset value of ``confidence_sum``, but the medians are
wrong. In the x run the unknown medians spread to every state of the mesh.
The loaded registers that keep their reset are reset again by the next core
reset, so the checks of those registers pass in this case.

Faults in the reset of registers that keep it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of the sign-off mutation check change no output, and the check
without the registers that keep their reset passed on both. Each was put by
hand into a copy of the RTL, on which ``make check-reset
RESET_RTL_ROOT=COPY`` runs with the registers derived from the netlist of the
checkout. Both now fail in all four runs with seed 1. Two more faults put in
by hand show the check on ``pclk`` and on elements that synthesis removed.

====================================================  ========  ================================================
Fault                                                 Runs      First failure
====================================================  ========  ================================================
``core_reset`` removed from the enable of             all four  The accumulators of all 24 columns differ at the
``u_accumulate_gate`` in ``lme_sad_column``                     end of core reset 2, and again at resets 7 to 9
(``accumulate_enable | core_reset``)                            and 11 to 13
``core_reset`` removed from the enable of             all four  In the x run the seven frame-record registers
``u_record_gate`` in ``lme_median``                             are unknown at the end of the power-on reset,
(``start_frame || core_reset``)                                 and in the two-state runs six or seven of them
                                                                differ at the end of every core reset from 2
                                                                to 13
``apb_reset`` removed from the enable of              x         ``apb_prdata`` is unknown at the end of the APB
``u_read_gate`` in ``lme_apb_regs``                             reset
(``respond | apb_reset``)
``sort_x[15]`` and ``sort_y[15]`` left out of the     all four  Both are unknown at the end of the power-on reset
median's sort reset (loop bound 15)                             (x run), and differ at the end of core resets 2
                                                                to 13 (two-state runs)
====================================================  ========  ================================================

In the first fault the accumulators still take their reset value at power-on,
through the unknown gate enable described above, so only the comparison
catches it. In the two-state runs of the second fault ``terms_parity`` is 0
at some reset ends, as at power-on. The x runs print:

.. code-block:: text

   reset: u_match_array.g_column[0].u_column.accumulator is 543a at the end of core reset 2, 0 at the end of the power-on reset
   reset: error at cycle 20554 (17881980): u_match_array.g_column[0].u_column.accumulator and 23 more of the 160 registers on clk that keep their reset differ from the power-on reset at the end of core reset 2
   reset: FAIL, fill x, seed 1: [...] 7 failures, first: u_match_array.g_column[0].u_column.accumulator and 23 more of the 160 registers on clk that keep their reset differ from the power-on reset at the end of core reset 2

   reset: u_median.block_cols is Xx at the end of the power-on reset
   reset: u_median.terms_parity is X at the end of the power-on reset
   reset: error at cycle 101 (87870): u_median.block_cols and 6 more of the 160 registers on clk that keep their reset are unknown at the end of the power-on reset
   reset: FAIL, fill x, seed 1: [...] 1 failures, first: u_median.block_cols and 6 more of the 160 registers on clk that keep their reset are unknown at the end of the power-on reset

   reset: u_apb_regs.apb_prdata is xxxxxxxx at the end of the APB reset
   reset: error at cycle 124 (108217): u_apb_regs.apb_prdata of the 14 registers on pclk that keep their reset are unknown at the end of the APB reset

   reset: u_median.sort_x[15] is Xx at the end of the power-on reset
   reset: u_median.sort_y[15] is Xx at the end of the power-on reset
   reset: error at cycle 101 (87870): u_median.sort_x[15] and 1 more of the 160 registers on clk that keep their reset are unknown at the end of the power-on reset

The zeros run of the second fault prints, among others:

.. code-block:: text

   reset: u_median.block_cols is 4 at the end of core reset 2, 0 at the end of the power-on reset
   reset: error at cycle 20554 (17881980): u_median.block_cols and 5 more of the 160 registers on clk that keep their reset differ from the power-on reset at the end of core reset 2

Spare-cell check
----------------

``make check-spares`` holds the routed layout to the specification's section
Spare cells. It reads the database named by ``SPARES_DB`` (the flow's
``6_final.odb`` by default, ``5_route.odb`` in CI) and the chain list that
the stitching wrote in the same flow run (``build/lme/scan_chains.txt``).
The mix and island tables are read from between their markers in the
specification, and the reach of 30 um, the area share of 2% and the count of
12 chains from the section's text. Where the text does not state one of
these, the check takes ``SPARE_REACH``, ``SPARE_AREA_LIMIT`` or
``SCAN_CHAINS`` and prints which source it used. A missing table, or a line
between the markers that cannot be read, fails the check.

==============  ==========================================================================
Item            Rule
==============  ==========================================================================
Islands         The spare cells, grouped by the island in their names, form exactly the
                islands of the table, each centre within 0.01 um of the table's
Mix             Every island holds the cells of the mix table by count and master, and
                every spare is FIRM and dont_touch
Tie nets        Each tie net drives only its own island's spare inputs, and every spare
                input is on the tie net that the mix names, except a flop's clock, scan
                enable and scan input
Spare flops     The clock traces to ``clk`` and the scan enable through buffers to
                ``scan_en``, the scan input is driven, the output drives scan links
                only, and every spare flop stands in the chain list
Chains          12 chains, balanced within one flop
Gate outputs    Every spare gate output is unconnected
Vt              Every spare is RVT, so none is SLVT
Area            The spare cell area is at most 2% of the logic cell area, which counts
                every standard cell but the spares, fill, decaps, taps and end caps
Reach           Every logic cell's centre lies within 30 um, Manhattan, of an island's
                centre
==============  ==========================================================================

Each item prints a ``pass:`` or ``FAIL:`` line, a failing item with its first
problems below it, and the check ends with ``spares: PASS`` or ``spares:
FAIL``. The make target fails on a nonzero exit, on any ``FAIL:`` line and on
a last verdict other than ``spares: PASS``. The check takes under a second.
It runs in CI on the routed database of the flow test and in ``make signoff``
on the final one.

``make check-spares-faults`` writes two damaged copies of the routed layout
under ``build/checks/spares/faults`` and runs the check on each. It passes
only when the check fails on each copy with the item below:

======================================  ===========  ===============================================
Copy                                    Item         Other items that failed on the first layout
======================================  ===========  ===============================================
Channel island ch0 removed, with its    Islands      spare scan input (``spare_ch1_flop0`` followed
19 cells and its two tie nets           (count)      a flop of ch0), chain list
``spare_x2y2_xor0`` removed             Mix          none
======================================  ===========  ===============================================

On the first layout with spare islands (55 islands) the copies printed these
lines. Without ch0 the reach item still passed, since the cells near ch0 have
another island within 30 um (runs record Spare-cell check):

.. code-block:: text

   FAIL: the layout holds the specification's 55 islands (54 found) (1 problem)
       missing from the layout: ch0
   FAIL: every island holds the mix of 19 cells, by count and master (1 problem)
       x2y2 has 0 xor, the mix gives 1

``make spare-table`` writes the island table of the specification from the
routed layout, between its markers and nothing else. A change of the hook or
of the floorplan that moves an island therefore fails ``make check-spares``
until the table is written again and committed with the change.

On the layout of the record run of release 1.5 (sign-off run 21, runs table
row 55) the check passes with 60 islands, 1,140 spare cells and 137.3 um2,
1.392% of the 9,868.3 um2 of 56,313 logic cells. The farthest logic cell lies
28.62 um from island x0y1, and the 12 chains hold 1,188 or 1,189 flops with
the 120 spare flops among them. On both damaged copies of that layout the
check fails with the expected items, so ``make check-spares-faults`` passes.
The routed database of release 1.6's ECO, in which eight spares of island
x3y4 are rewired, fails three items and passes the others:

.. code-block:: text

   FAIL: every spare input is on its island's tie net by the mix (1920 inputs) (15 problems)
   FAIL: spare flop outputs drive scan links alone (2 problems)
   FAIL: every spare gate output is unconnected (7 problems)

The check reads connectivity, masters, placement status and positions. It
does not time the spare flops, check that the tie nets are routed, or check
an island's shape beyond its centre, and the order of the chains is left to
``make check-scan``.

Power split
-----------

``make power-split`` reads the figures and the power of every instance from
the sign-off run (``build/signoff/lme/report.json`` and
``power/instances.tsv``, the workload run at TT) and prints the standard-cell
power by clock network, sequential and combinational cells, with the spare
flops, the spare gates and the tie cells named apart. The spare flops draw
power at their clock pins only, because D is tied and the output feeds a scan
link, and the gates and ties, whose inputs are tied, draw only leakage.
``make signoff`` runs the split after the sign-off command.

It fails when a figure is missing, when the instance table has another
header, a line that cannot be read or no spare flop, when the clock,
sequential, combinational and macro power do not add up to the total within
0.01 mW, and when the standard cells reach ``POWER_LIMIT_MW`` (44.85 mW, the
standard-cell power of release 1.2). Run by hand on the report of runs table
row 48 with ``/dev/null`` as the instance table, it stopped with ``power
split: FAIL, /dev/null does not begin with the expected header``, and on the
record run's report with a limit of 43.0 mW it ended with ``power split:
standard cells 43.227 mW, below 43.00 mW: FAIL`` and exit 1.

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
- The solver probes follow the specification's schedule exactly, so a solver
  that makes the same reads in another order fails them even where its
  results are right.
- Of the held cycles that the specification gives by mesh size, the runs reach
  41 x 24, 5 x 23, 4 x 16 and 3 x 2. The 41 x 23 and 41 x 16 cases are not
  run, because a frame of 120 block columns spends about 55,000 cycles on
  placeholder jobs before the solver starts.
- The iteration time is measured at 41 x 24 only, and only the largest loop
  figures of a run are printed, not those of each mesh size.
- The vector buffer, the data-term memory and the macros' write pins are not
  checked against a schedule.
- Apart from the frames of one-beat packets in the sizes and schedule runs and
  the 1920x320 frame closed after three packets, frames are at most 112x96, so
  wide and tall meshes are checked with few nonzero medians only.
- ``ERROR_COUNT`` saturation and ``FRAME_COUNT`` wrapping are not reached.
- A W1C write of ``IRQ_STATUS`` in the same cycle as a new event, and a frame
  that opens between two field writes, are not produced, because the bench
  avoids races whose outcome it cannot predict.
- A ``tuser`` on what would be the 273rd beat of a long packet is not sent.
- Registers and ``irq`` are checked only when the core is quiet, so the order
  of an event and a read that race is not checked, and ``STATUS`` bits 2 and
  3 are only seen at 0.
- A core register access must complete within 300 ``pclk`` cycles. Its
  latency is not checked further, apart from the 3 or 4 wait states of the
  core reset check.
- The core reset check compares outputs, and the registers that keep their
  reset at the ends of the resets. A register without reset that is read
  before it is written is found only where its value reaches an output, in
  the four-state run as an unknown value, or where it drives an enabled
  macro pin. ``make check-reset`` covers 64x48 frames, and ``make
  check-reset-wide`` 256x208 frames in the x run only, all at 24 columns.
- A register that keeps its reset is checked only where synthesis left at
  least one of its flops, and a generate instance whose flops were all removed
  is not checked. The registers on ``pclk`` are checked at power-on only,
  because the bench asserts ``presetn`` once. A register whose gate misses the
  reset is found at a later reset only where it holds another value than its
  reset value as that reset starts.
