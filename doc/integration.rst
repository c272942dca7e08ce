Latur-LME integration
=====================

Latur-LME is delivered as the hard block ``lme``, 244.62 x 122.31 um on ASAP7
without SLVT cells, with 19 memory macros inside it. It has a core clock
``clk`` at 1.25 GHz (800 ps at SS) and an asynchronous APB clock ``pclk`` at
100 MHz. Its signals stay below M8, and it takes its supplies from an M8 and
M9 mesh whose M9 straps are its supply pins. These notes describe release
1.8, a new layout in every layer of the block with two faults of release
1.7's RTL mended, at the speed grade of 1.7 and with the outline, pins and
supply straps of 1.6 (see Changes in release 1.8). Every figure below is from
sign-off run 28, the record run of 1.8 at commit 5df7aae, unless another
source is named, and positions of pins and straps are those of its routed
DEF. As since release
1.3, the datapath registers have no reset (see State after a core reset).

Changes in release 1.8
----------------------

Two faults of 1.7's RTL are mended, and the block is laid out again.

- A ``tuser`` beat between frames that transferred as a change of
  ``CTRL.ENABLE`` to 0 reached the core opened no frame, and the rest of its
  frame was dropped. The pixel input now carries the configuration copy that
  set ``tready`` with every beat, and the frame opens with it (Latur-LME
  interface, Where requests meet).
- The ``pclk`` copy of the core state was cleared by ``rst_n`` at once, so
  ``pclk`` registers could take different values of it at one edge. It now
  passes two more ``pclk`` stages without the clear, and falls on the second
  or third ``pclk`` edge after ``rst_n`` falls. An access to a core register
  in the first two ``pclk`` cycles of a core reset therefore ends like one
  that the reset meets, and the ``apb_pslverr`` window after the reset is two
  ``pclk`` cycles longer (Latur-LME interface, Where requests meet, and Clocks
  and resets below).

The ports, pins, pin order, outline, supply straps, feed points, modes,
constraints and port budgets are those of 1.7, and the sign-off's freeze
finds them unchanged against 1.6. The chains are stitched again, 12 chains of
1,192 or 1,193 flops, so test patterns must be generated from the routed
netlist of 1.8, and every hand-off view is new. The synchronizers outside the
chains are 22 flops (see Clocks and resets).

==========================================  ==================  ==================
Figure                                      1.7                 1.8
==========================================  ==================  ==================
Register paths, setup at SS                 +38.4 ps            +37.6 ps
Input ports, setup at SS                    +44.7 ps            +41.5 ps
Output ports, setup at SS                   +77.5 ps            +84.3 ps
Into the memories, setup at SS              +43.6 ps            +42.0 ps
Hold at FF, ``func`` and ``shift``          +8.3 ps, +8.4 ps    +12.3 ps, +12.3 ps
Port skew at SS, and its limit              18.2 ps, 40 ps      16.1 ps, 40 ps
Hand-off port slacks against the committed  2.38 ps             3.60 ps
constraints, worst difference
Timing models against flat timing, worst    0.56 ps             0.95 ps
Standard cells at TT                        46.51 mW            47.45 mW
Block at TT                                 181.72 mW           182.52 mW
Static drop, VDD                            2.28%               2.29%
Static drop, VSS                            2.42%               2.42%
Cells in the routed netlist, RVT and LVT    114,293, 6,739      114,653, 6,519
(with taps and fill)
Cell area with the spares                   10,034.5 um2        10,096.7 um2
==========================================  ==================  ==================

Scan shift keeps +4.37 ns of setup at SS. No cell of the layout is SLVT, in
the database or in the GDS.

Changes in release 1.7
----------------------

Release 1.7 closes the block at a faster speed grade, ``clk`` at 800 ps
(1.25 GHz) at SS instead of 869 ps (1.15 GHz). At 1,536 cycles a block the
frame rate at 1920x1080 rises from 91.8 to 99.7 frames/s (Latur-LME
specification, Throughput, and Clocks, resets and crossings). The function is
that of 1.6. The poor-match rule, which 1.6 added as a metal-only ECO, is now
in the RTL. Its flag ``u_best.poor_match`` is loaded behind the clock gate of
the block result like every other pipeline enable, and the RTL has no other
change. Placement, clock tree and routing are new. These are unchanged for the
chip:

- the ports, pins, pin order and outline. The sign-off compares them with a
  DEF of 1.6's die, rows, macros and pins and finds no change (4 of 4
  items),
- the supply straps and the feed points of the drop analysis,
- the port budgets in ps, the modes ``func`` and ``shift`` and their
  constraints, apart from the ``clk`` period and the bounds that follow it,
- ``pclk`` and the scan shift clocks at 100 MHz, and the 12 scan chains of
  1,188 or 1,189 flops each.

These are new:

- ``clk`` is 800 ps in ``func``, and the resets and the crossings between
  ``clk`` and ``pclk`` are bounded to one period of 800 ps (see Clocks and
  resets),
- no spare cell is taken. Every spare is unused and tied, and
  ``spare_x3y4_flop0``, which held the poor-match flag in 1.6, is a plain
  spare again (see Spare cells),
- ``u_best.poor_match`` is a register of the RTL and of the routed netlist
  under its own name, so an equivalence check pairs it like any other,
- the chains are stitched in the order of the new placement, so test patterns
  for 1.7 must be generated from its routed netlist,
- the hand-off netlists, parasitics, timing models and GDS are new, and
  ``make views`` writes them from the routed layout with the same files as in
  1.5. ``lme_func.sdc`` creates ``clk`` at 800 ps.

The ECO configuration of 1.6 (``lme_eco`` with ``make eco``, ``make
eco-views`` and ``make equiv-eco``) retired with the change, and release 1.6
stays buildable from its commit edc494c. These view figures moved, those of
1.6 from its record run, sign-off run 23, on the ECO's layout:

==========================================  ==================  ==================
Figure                                      1.6                 1.7
==========================================  ==================  ==================
``clk`` period in ``func``                  869 ps              800 ps
Register paths, setup at SS                 +37.4 ps            +38.4 ps
Input ports, setup at SS                    +43.3 ps            +44.7 ps
Output ports, setup at SS                   +98.9 ps            +77.5 ps
Into the memories, setup at SS              +39.8 ps            +43.6 ps
Hold at FF, ``func`` and ``shift``          +11.7 ps, +11.7 ps  +8.3 ps, +8.4 ps
Port skew at SS, and its limit              18.3 ps, 43.45 ps   18.2 ps, 40 ps
Hand-off port slacks against the committed  1.86 ps             2.38 ps
constraints, worst difference
Timing models against flat timing, worst    0.87 ps             0.56 ps
Standard cells at TT                        43.23 mW            46.51 mW
Block at TT                                 170.40 mW           181.72 mW
Static drop, VDD                            2.13%               2.28%
Static drop, VSS                            2.26%               2.42%
Cells in the routed netlist, RVT and LVT    115,455, 4,996      114,293, 6,739
(with taps and fill)
Cell area with the spares                   10,005.6 um2        10,034.5 um2
Spare cells taken                           8 of 1,140          none
==========================================  ==================  ==================

Scan shift keeps +4.39 ns of setup at SS. No cell of the layout is SLVT, in
the database or in the GDS.

Changes in release 1.6
----------------------

A block whose best SAD is 4,096 or more gets confidence 0 and keeps its
vector, so a vertex whose blocks matched nothing well gets the weight of its
other blocks alone (Latur-LME specification, Ranking and confidence).
Placeholder results, the edge rule, the register map, the port budgets,
throughput and the outline are those of 1.5. The change was made as after
tape-out, in the metal layers alone, on 1.5's routed and filled layout
(the specification of release 1.6, Poor-match ECO). For the chip:

- every cell of 1.5, fill included, keeps its master and place, and the
  ports, pins, pin order, outline, supply straps, feed points and clock tree
  are those of 1.5,
- six masks differ from 1.5's: V1, M2, V2, M3, V3 and M4, inside a box of
  9.1 x 17.0 um from (91.39, 92.79) to (100.48, 109.76) um. The base layers,
  M1 and V4 to M9 are unchanged in the GDS,
- eight spare cells of island x3y4 were taken, and the spare flop
  ``spare_x3y4_flop0`` became the best tracker's ``poor_match`` register,
  held inverted at its QN (runs record Poor-match ECO of release 1.6:
  layout),
- the scan chains keep their length and order, and the flag's flop shifts in
  its old place in chain 7,
- the hand-off netlists, parasitics, timing models and GDS were new, written
  from the ECO's layout by ``make eco-views`` of commit edc494c with the same
  files as before.

These view figures of 1.6 moved or were measured again:

==========================================  ===========  =========================
Figure                                      1.5          1.6
==========================================  ===========  =========================
Register paths, setup at SS                 +38.6 ps     +37.4 ps
Input ports, setup at SS                    +43.1 ps     +43.3 ps
Output ports, setup at SS                   +99.1 ps     +98.9 ps
Into the memories, setup at SS              +39.8 ps     +39.8 ps
Hold at FF                                  +11.7 ps     +11.7 ps
Hand-off port slacks against the committed  1.86 ps      1.86 ps
constraints, worst difference
Timing models against flat timing, worst    0.87 ps      0.87 ps
Block at TT                                 170.4 mW     170.4 mW
Spare cells taken                           none         8 of 1,140
==========================================  ===========  =========================

No cell of the ECO's layout is SLVT, in the database or in the GDS: RVT
115,455 and LVT 4,996 instances, as in 1.5.

Changes in release 1.5
----------------------

The function is that of release 1.4. A block whose best vector has a
component on the edge of the search range (``dx`` or ``dy`` at -24 or +23)
gets confidence 0 and keeps its vector, so a vertex whose blocks are partly on
the edge gets the weight of its other blocks alone (Latur-LME specification,
Ranking and confidence). Release 1.4 made the change as an ECO of 14 cells on
the layout of 1.3, and release 1.5 has it in the RTL. For the chip:

- the ports, pins, pin order, outline, supply straps and feed points are
  those of 1.3 and 1.4, because the scripts that place them did not change,
- the port budgets and the constraints by mode are unchanged,
- the layout holds 60 islands of spare cells for later metal-only fixes
  (see Spare cells),
- the spare flops stand in the scan chains, which now hold 1,188 or 1,189
  flops instead of 1,178 or 1,179, and every scan port has a buffer beside
  its pin (see Scan),
- the placement, clock tree and routing are new, and the Vt stage keeps
  36 ps of setup at SS again, as in releases 1.1 and 1.2, instead of 22 ps.

The hand-off views of 1.5 come from its routed layout by ``make views``, with
the same files as before. These view figures moved:

==========================================  ===========  =========================
Figure                                      1.4          1.5
==========================================  ===========  =========================
Hand-off port slacks against the committed  1.39 ps      1.86 ps
constraints, worst difference
Timing models against flat timing, worst    0.99 ps      0.87 ps
Register paths, setup at SS                 +24.6 ps     +38.6 ps
Input ports, setup at SS                    +31.1 ps     +43.1 ps
Output ports, setup at SS                   +70.4 ps     +99.1 ps
Into the memories, setup at SS              +36.7 ps     +39.8 ps
Hold at FF                                  +12.7 ps     +11.7 ps
Standard cells at TT                        42.63 mW     43.23 mW
Block at TT                                 169.7 mW     170.4 mW
Static drop, VDD                            2.12%        2.13%
Static drop, VSS                            2.24%        2.26%
Cells in the routed netlist, RVT and LVT    118,103,     115,455,
(with taps and fill)                        4,077        4,996
Spare cells                                 none         1,140 in 60 islands
Scan flops in each chain                    1,178 or     1,188 or 1,189
                                            1,179
==========================================  ===========  =========================

No cell of the layout is SLVT, in the database or in the GDS.

Views
-----

``make views`` writes the hand-off views into ``build/lme/views`` from the
routed layout that ``make final`` leaves. It then checks the netlist's ports,
the abstract and the three timing models against each other, times the
hand-off constraints against the committed ones, and fails on any warning or
error. ``make signoff`` builds them as part of the whole sign-off.
``VIEWS_DB`` selects another routed database and ``VIEW_THREADS`` the thread
count (4).

==================================================  ==================================================
File                                                Content
==================================================  ==================================================
``lme.gds``                                         merged layout with the standard cells, fill and
                                                    tap cells, the memory cells empty
``lme.v``                                           routed netlist without physical-only cells
``lme_physical.v``                                  routed netlist with taps, decaps and fill, for LVS
``lme_func.sdc``                                    constraints of mode ``func``, generated for the
                                                    routed netlist
``lme_shift.sdc``                                   constraints of mode ``shift``, generated for the
                                                    routed netlist
``lme.lef``                                         abstract: outline, pins, obstructions on M1 to M7,
                                                    M8 and M9 straps as the supply pins
``lme_ss.lib``, ``lme_tt.lib``, ``lme_ff.lib``      timing models of mode ``func``
``lme_ss.spef``, ``lme_tt.spef``, ``lme_ff.spef``   parasitics of the routed layout, as the sign-off
                                                    extraction gives them
==================================================  ==================================================

=======  ==============  ====================================  ==================
Corner   Cell libraries  Memory models                         Sign-off use
=======  ==============  ====================================  ==================
SS       0.63 V, 100 C   typical (0.7 V, 25 C), 10% derate     setup
TT       0.70 V, 25 C    typical, 10% derate                   power and IR drop
FF       0.77 V, 0 C     typical, 10% derate                   hold
=======  ==============  ====================================  ==================

The views of 1.7 are written at the speed grade. ``lme_func.sdc`` creates
``clk`` with a period of 800 ps, and ``lme_ss.lib`` gives ``clk`` a minimum
period of 767.7 ps. The models rest on the memories' typical views and are
estimates (see Open items).

The record run timed both modes at all three corners. The cell libraries are
the kit's RVT and LVT libraries. The kit has a single extraction rule set, so
the parasitics do not change with the corner. The parent's own drivers apply
at the pins, because the timing models are written with the functional
constraints but without ``set_driving_cell``. The 5% derate of the block is
inside the models' setup and hold values but not in their clock-to-output
delays, and no clock uncertainty is in them, so the parent applies its own
derate and uncertainty. Shift timing at the parent needs the netlist, the
parasitics and ``lme_shift.sdc``.

Constraints
-----------

``make views`` writes ``lme_func.sdc`` and ``lme_shift.sdc`` with
``scripts/handoff_sdc.tcl`` from the committed constraints,
``constraints/func.sdc`` and ``constraints/shift.sdc``, and the routed layout.
The first lines of each file say so. The files are read with ``lme`` as the
current design, its routed netlist ``lme.v``, the parasitics of the corner and
the kit's libraries. They source no file, need nothing from the sign-off
installation, hold no Tcl variables or loops, and name every object by
``get_ports``, ``get_pins``, ``get_clocks`` or ``get_lib_cells``. Times are in
ps and loads in fF, the units of the kit's libraries. The files contain these
commands:

=========================================  ==============================================
Command                                    Content
=========================================  ==============================================
``create_clock``,                          ``clk`` and ``pclk`` with the periods and
``set_clock_uncertainty``                  uncertainties of the mode
``set_case_analysis``                      ``scan_en``, 0 in ``func`` and 1 in ``shift``
``set_driving_cell``, ``set_load``         ``BUFx4_ASAP7_75t_R`` at every input, 10 fF on
                                           every output
``set_timing_derate``                      5% on cells and nets, 10% on the memories
``set_input_delay``, ``set_output_delay``  the port budgets, each with ``-clock`` and
                                           ``-reference_pin``
``set_max_delay -ignore_clock_latency``    the bounds on the resets and on the crossings
``set_false_path -hold``                   no hold check on the resets and the crossings
``set_propagated_clock``                   every clock
=========================================  ==============================================

The committed constraints count the port budgets from the mean clock arrival
at the block's registers. They take it from ``at_mean_arrival``, a helper of
the sign-off installation, which returns ``-clock`` with ``-reference_pin`` on
the clock pin of the register nearest the mean once the clock tree is built.
The generator runs the committed constraints in one OpenROAD session that
holds all three corners, where the helper picks the register nearest the mean
at every corner, and writes each port delay with that pin. The pin is picked
afresh from every routed layout, and every port delay of ``lme_func.sdc``
and ``lme_shift.sdc`` names it.

A reference pin was chosen over port delays resolved to numbers. The pin
carries the latency of the block's own clock tree into every corner, derate
and extraction that the chip team times with, and the timer counts the
maximum delays from its late arrival and the minimum delays from its early
arrival, as the sign-off does. Numbers would hold the latencies of one corner
and one extraction, so they would need a file for each corner and mode and
would not follow the chip team's own corners.

The sign-off times each corner in a session of its own, where the helper
picks the register nearest the mean at that corner alone. Port slacks under
the hand-off files therefore differ from the sign-off's, in either direction,
by up to 3.60 ps in the record run, on the maximum delay of
``apb_prdata[31]`` at SS in ``func`` (3.9 ps at SS in release 1.1, 0.7 ps in
release 1.2, 1.29 ps in release 1.3, 1.39 ps in 1.4, 1.86 ps in 1.5 and 1.6,
and 2.38 ps in 1.7). The view check times each mode at
each corner under both and fails on a difference above 5 ps (Hand-off views,
section Hand-off constraints).

A chip team that times the block flat, with ``lme.v`` and its parasitics,
reads the file of the mode as it stands. The bounds on ``rst_n``, ``presetn``
and the crossings keep ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, both standard SDC, so they are timed from the pin or
the launching register without the clock latency at either end. A top that
places the block by its timing models reads neither file. It sets its own
budgets at the block's ports and checks the reset pins with the latency
counted, because a model cannot carry ``-ignore_clock_latency`` (see Open
items).

Outline and pins
----------------

The die is 244.62 x 122.31 um (29,919.5 um2, 453 rows of 0.27 um) and the core
242.46 x 120.15 um (445 rows), 1.08 um (four rows) inside every edge. Every
signal pin stands on the die edge, 0.024 um wide and 0.2 um deep, on M4 on the
west and east edges and on M5 on the north and south edges. Within a group the
pins follow the dictionary order of their names, with bus bits rising from
south to north or from west to east. The positions below are pin centres, and
``lme.lef`` holds every pin exactly.

===================  ==========================================  ======  =====  =====  ========================  ============
Interface            Ports                                       Pins    Edge   Layer  Centres along edge (um)   Pitch (um)
===================  ==========================================  ======  =====  =====  ========================  ============
Pixel stream         ``s_axis_pix_*``                            132     west   M4     y 24.732 to 97.548        0.528, 0.576
Vertex stream        ``m_axis_vtx_*``                            68      east   M4     y 25.020 to 97.308        1.056, 1.104
APB and interrupt    ``apb_*``, ``irq``, ``pclk``, ``presetn``   84      north  M5     x 20.508 to 80.316        0.720, 0.768
Core clock and test  ``clk``, ``rst_n``, ``scan_en``,            27      south  M5     x 139.452 to 147.564      0.288, 0.336
                     ``scan_in[11:0]``, ``scan_out[11:0]``
Supplies             ``VDD``, ``VSS``                            40, 41  over   M9     see Power                 6.0 per rail
===================  ==========================================  ======  =====  =====  ========================  ============

``clk`` is the westmost pin of the south group (x 139.452), and ``pclk`` is at
x 79.596 on the north edge.

Signals are routed on M2 to M7 (``MAX_ROUTING_LAYER`` is M7), and M8 and M9
carry only the power mesh. The clock nets are routed on M4 and above
(``MIN_CLK_ROUTING_LAYER``) and drop to M2 and M3 only to reach their pins.
The routed DEF has no signal wire above M7 and no supply shape above M9. The
abstract obstructs M1 to M7 over the whole outline and gives the M8 and M9
straps as the pins of ``VDD`` and ``VSS``. The parent routes no signal across
the block and reaches its pins from outside the outline. The block asks for no
halo outside its outline, and none was analysed. Inside it, standard cells
keep to the core and stay 2.0 um from the memories.

Power
-----

M9 straps run north to south and M8 straps east to west. On both layers
``flow/pdn.tcl`` sets a width of 2.0 um, a pitch of 6.0 um per rail, 1.0 um
between a VDD and a VSS strap and an offset of 2.0 um, and the rails alternate
3.0 um apart, starting with VSS at the west and south. The positions are those
of the routed DEF:

=====  ===========  ===================================  ===================================  =====================
Layer  Direction    VDD strap centres (um)               VSS strap centres (um)               Extent (um)
=====  ===========  ===================================  ===================================  =====================
M9     north-south  x = 6.08 + 6k, 40 straps to 240.08   x = 3.08 + 6k, 41 straps to 243.08   y 1.071 to 121.239
M8     east-west    y = 6.08 + 6k, 20 straps to 120.08   y = 3.08 + 6k, 20 straps to 117.08   VDD x 3.608 to
                                                                                              241.752, VSS x 2.08
                                                                                              to 243.54
=====  ===========  ===================================  ===================================  =====================

Each M9 strap is a pin of its rail over its whole length, and the parent
connects to them from above. Below the mesh the grid has straps on M7 (0.544
um at 10.8 um), M6 (0.544 um at 5.4 um) and M5 (0.216 um at 5.4 um) down to
the M1 and M2 rails, and M5 straps over every memory (0.12 um at 1.35 um)
reach its M4 supply bars.

The drop analysis feeds each rail at the points listed in
``signoff/lme.toml``, which ``make feed-points`` derives from the placed grid.
They lie on the rail's M9 straps under 16 um bumps that a parent would place
over the block, in two rows 61 um apart about the die's middle (y 30.655 and
91.655) and in columns 21 um apart about its centre, alternating VDD and VSS.
Each bump feeds every strap of its rail beneath it at three points 6 um apart:

=====  ==============================  ==================================  ==================  ======
Rail   Bump centres, x (um)            Straps fed, x (um), 6 um apart      Points, y (um)      Points
=====  ==============================  ==================================  ==================  ======
VDD    6.81, 48.81, 90.81, 132.81,     6.08 to 12.08, 42.08 to 54.08,      24.66, 30.66,       102
       174.81, 216.81                  84.08 to 96.08, 126.08 to 138.08,   36.66 and 85.66,
                                       168.08 to 180.08, 210.08 to 222.08  91.66, 97.66
VSS    27.81, 69.81, 111.81, 153.81,   21.08 to 33.08, 63.08 to 75.08,     the same            108
       195.81, 237.81                  105.08 to 117.08, 147.08 to
                                       159.08, 189.08 to 201.08, 231.08
                                       to 243.08
=====  ==============================  ==================================  ==================  ======

The westmost VDD bump lies over two straps only.

The sign-off's power run is the workload (``test=workload``, seed 1) in mode
``func`` at TT with ``clk`` at 800 ps. ``make power-split`` divides the
standard cells' share of the record run:

==============================  ==========
Part                            Power
==============================  ==========
Clock network                   10.15 mW
Sequential cells                23.73 mW
Combinational cells             13.57 mW
Standard cells                  47.45 mW
Memories                        135.07 mW
Block                           182.52 mW
==============================  ==========

The standard cells stay within the release's bound of 49.3 mW, 1.6's
43.23 mW scaled by 1.25/1.15 with 5% added. The memories' power comes from
their typical Liberty views, so it and the block's total are estimates.

With this feed and this power the block's own static drop in the record run
was:

=====  ================  =====  ================================================
Rail   Drop              Limit  Worst point
=====  ================  =====  ================================================
VDD    2.29% (16.0 mV)   3%     ``u_block_mem.u_bank1.u_macro`` at (30.1, 16.08)
VSS    2.42% (16.9 mV)   3%     the same
=====  ================  =====  ================================================

The drops are given in percent of 0.7 V and in mV. The parent's bumps and grid
must keep their own drop to the feed points within what the block leaves of
the 3%. A parent that feeds the block elsewhere, or more sparsely, must repeat
the analysis with its own feed. The analysis adds each memory's specified
power to its Liberty power, so the window and block memories draw about four
times their specified power and the figures are conservative estimates.

The specified memory figures name no clock and are added unchanged at
800 ps. Figures that scale with the clock would be 1.25/1.15 times larger.
Static drop is linear in the currents, so with scaled figures the drop is at
most the sign-off's drop times 1.087, 2.48% on VDD and 2.63% on VSS (Latur-LME
specification, Power, clock tree and test).

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous in function, and ``clk`` must run more
than four times as fast as ``pclk``. An APB reset clears the payload registers
of both handshakes on the third ``pclk`` edge after ``presetn`` falls, which
can be one ``pclk`` period after a request rose, and the core captures the
payload by the fourth ``clk`` edge after the request rises. With a slower
``clk`` a capture can meet the clear and take a mix of old and cleared bits.
Every crossing lands on a two-stage synchronizer or on data that a handshake
holds, and is bounded to one core period (800 ps). In shift both clocks come
from the tester at 10 ns, in phase.

=======  =====  ==============  ==============
Clock    Pin    ``func``        ``shift``
=======  =====  ==============  ==============
clk      south  800 ps          10 ns
pclk     north  10 ns           10 ns
=======  =====  ==============  ==============

A parent that runs ``clk`` at 1.15 GHz (869 ps), the speed of releases 1.0
to 1.6, can use the block as it stands. Every setup check and the port paths,
whose budgets are fixed in ps, then gain 69 ps, the one-period bounds grow by
the same amount, and no hold check depends on the period (Latur-LME
specification, Clocks, resets and crossings).

The wait states and cycle counts of the Latur-LME interface (three or four
wait states, 12 ``pclk`` cycles, six-cycle snapshot rounds) are those of the
rated clocks, ``clk`` at 800 to 869 ps and ``pclk`` at 10 ns. ``pclk`` may
stop while ``presetn`` is high and the APB is idle. The core then keeps its
last configuration, and after a core reset ``s_axis_pix_tready`` waits until
``pclk`` has delivered a snapshot.

The port budgets count from the mean clock arrival at the registers at the
ports. In the record run the sign-off gives that mean as 333.5 ps at SS over
the 245 ``clk`` port registers, with a port skew of 16.1 ps (limit 40 ps).
The ``clk`` tree starts at its pin and branches at the clock gates. ``make
check-clocks`` gives its arrivals at SS on the record run's layout:

=======  ===========================  ==========  ==========
Clock    Arrival at the registers     Mean        Skew
=======  ===========================  ==========  ==========
clk      333.0 to 373.2 ps            353.6 ps    40.2 ps
pclk                                  163.4 ps    8.6 ps
=======  ===========================  ==========  ==========

The memories are clocked 70 ps ahead of the registers (Latur-LME
specification, Window read path), and the tree places each macro's clock pin
60 to 75 ps ahead of the mean arrival at the registers that read it. The 131
pixel capture registers are clocked 10 ps ahead of the mean, and the spare
flops from the same tree as the other registers. The ``pclk`` tree serves the
register block only.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asserted low and can be asserted and released at any time, because each pin
clears only the first two stages of synchronizers: those of its own domain's
reset synchronizer and handshake synchronizers and, for ``rst_n``, those of
the ``pclk`` copy of the core state. Two further stages without reset follow
in each of these chains. In a reset synchronizer they give the domain's
synchronous reset and gate its handshake outputs, and in the core-state copy
they give the ``pclk`` registers one value at each edge. Every reset effect
therefore comes on a clock edge, and each domain's clock must run while its
reset is asserted:

========================  ========================================  ========================================
Event                     Core (``rst_n``, ``clk``)                 APB (``presetn``, ``pclk``)
========================  ========================================  ========================================
Last edge of a transfer   second rising edge after the pin falls    second rising edge after the pin falls
Handshake held low        ``s_axis_pix_tready`` and                 ``apb_pready``, from the third rising
                          ``m_axis_vtx_tvalid``, from the third     edge
                          rising edge
Leaves reset              fourth rising edge after the pin rises    fourth rising edge after the pin rises
Cleared                   valid flags, counters, state machines,    APB registers, back to their defaults
                          pointers and frame records, the core
                          registers and the core's copy of the
                          configuration
After release             ``s_axis_pix_tready`` waits for a         the defaults reach the core with the
                          configuration snapshot, within 12         next snapshot
                          ``pclk`` cycles with ``CTRL.ENABLE`` set
========================  ========================================  ========================================

A beat can therefore still complete on the first and second edges after
``rst_n`` falls, and none from the third on (Design review, R2-4). An APB
access to a core register during a core reset ends at once with
``apb_pslverr`` from the second or third ``pclk`` edge after ``rst_n`` falls,
once the ``pclk`` copy of the core state has fallen (Latur-LME interface,
section Where requests meet). Either
reset can be asserted alone. No minimum reset length is specified. The bench's
core reset run asserts ``rst_n`` for 10 to 30 ``clk`` cycles (Latur-LME
verification, section Runs). The reset pins are bounded to one core period,
800 ps, from the pin to the synchronizers and have no hold check.

State after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The datapath registers have no reset since release 1.3, and neither have the
memories. Both come up unknown at power-on, and a core reset alone leaves
them as they were, holding the data of the interrupted work or, where nothing
has written them since power-on, unknown values. The 120 spare flops of the
layout load 0 from their tied D input at every ``clk`` edge in function. The
14,207 flops of the RTL divide as follows (Latur-LME verification, section Core reset
check):

======================================  ====================  ==========================================
State                                   Flops                 After a core reset alone
======================================  ====================  ==========================================
Core registers that keep their reset    1,759 (161            their reset values
                                        registers)
Core registers without reset            12,302 (361           unchanged
                                        registers)
APB registers                           124 (14 registers)    unchanged
Synchronizers                           22                    the core's reset synchronizer and the
                                                              ``pclk`` copy of the core state cleared
                                                              by ``rst_n``
Memory contents                         19 macros             unchanged
======================================  ====================  ==========================================

The registers without reset are those of the specification's table
(Clocks, resets and crossings): the pixel capture and job registers, the
matching columns' operand, difference and partial-sum stages, the block-row
copies, the best tracker's merge tree, candidates and poor-match flag, the
access crossing's response, the queued vectors, the median's and divider's working registers, the vertex FIFO
entries and most of the solver's pipeline (8,633 of the 12,302 flops are in the matching array).
The specification allows a register without reset only where every read of
it after a core reset is qualified by registers that keep their reset and
imply a write since the reset. Valid flags, counters, state
machines, pointers, credits, frame records, status, the interrupt state, the
crossings (but for the access response) and every register that drives a port
keep their resets. The vertex
port is driven by ``out_beat`` and ``apb_prdata`` by an APB register, both
with reset, and every scan chain ends on a register that keeps its reset. No
output port, no APB read and no vertex beat can therefore carry an unknown
value after a reset, and ``scan_out`` is known in function mode too. The
memories are read under the same rule. The search starts only for a good
packet, whose window and block the pixel input has written, the median reads
a block row of the vector buffer only once the row is complete, and the
solver reads a frame's data terms and initial states only after the median
has written them (specification, Pixel input, Mesh and median, Frame).

These checks of ``make signoff`` bear on it:

- ``make check-xprop`` releases both resets in a four-state simulation of the
  RTL, with every register unknown at the start, and finds
  ``s_axis_pix_tready``, ``m_axis_vtx_tvalid``, ``tlast`` and ``tuser``,
  ``irq``, ``apb_pready`` and ``apb_pslverr`` known at every edge from the
  first after release, for 3,000 ``clk`` cycles. It does not look at the data
  outputs.
- ``make check-reset`` resets the core on the RTL in 13 states, the first at
  power-on and the others alone, and after each reset loads every register
  without reset with zeros, ones, random bits or unknowns, one fill a run.
  Every vertex beat and APB read must equal the reference model's, and every
  register that keeps its reset must return to its reset value. With the
  median's sort and confidence registers loaded too, every run fails, which
  shows why those keep their resets.
- ``make check-netlist-bench`` runs the whole bench in four states on the
  synthesized netlist, every register and memory word unknown at power-on,
  and compares every output with the model. It also passed on the routed
  netlists of 1.2 and of the first 1.3 layout, in runs of their own
  (Latur-LME verification, section Netlist runs).
- ``make check-floorplan`` fails a chain that ends on a register without
  reset.

``make check-reset`` does not load the memories, which keep what the run
wrote before the reset. It compares outputs only, so a stale read that
reaches no output is not found, and it runs 64x48 frames at 24 columns with
one seed.

An integrator sees the following:

- In a four-state gate-level simulation the block holds unknowns inside it
  long after reset. In the workload run on the synthesized netlist of release
  1.3, 11,909 of 14,140 registers were unknown at 80 ns, 2,283 at 1 us and
  2,075 at 10 us (Latur-LME verification, section Netlist runs). Some memory
  write-data pins carry unknowns while the write enable is low, which no
  check judges. An X monitor inside the block will therefore fire. The checks above found no
  unknown at the ports from the first edge after a power-on reset.
- After a core reset alone the chains hold whatever the registers without
  reset hold. A scan unload without a scan load before it shifts out their
  contents, unknown in simulation and stale in silicon, among the known bits
  of the flops that keep their reset. Test patterns must load the chains
  before they compare an unload, or mask the flops without reset, which
  ``scan_chains.txt`` names by their ``$_DFF_P_`` and ``$_DFFE_PP_`` cells
  (12,295 flops, nine bits of ``apb_prdata`` among them, whose reset synthesis
  merged into their logic).
- ``make equiv`` compares the routed netlist with the RTL from free register
  states, with the registers paired, so the missing resets do not affect it. A sequential equivalence or
  property check that takes its initial state from a reset sequence must
  leave the registers without reset and the memory contents free rather than
  zero. The block's outputs hold under that caveat, but a property about an
  internal datapath register can fail from such a state.

Scan
----

Full scan has 12 chains with 14,261 scan flops in all, the 120 spare flops
among them. Each chain runs from ``scan_in[k]`` through a buffer
of its own beside the pin (``scan_in_buffer_k``), which repair leaves in
place, to a buffer beside ``scan_out[k]`` (``scan_out_buffer_k``). Each flop
passes its inverted output (QN) to the next, and a chain of odd length
delivers the complement of what was shifted in. The flops on one clock net,
behind one clock gate or on one clock root, follow one another in placement
order, so a chain changes clock branch only from one such group to the next.
The spare flops sit on the ``clk`` root and are stitched with its other
flops. Where that order would end a chain on a register without reset, the
stitching swaps the end with the nearest reset-keeping flop on the same clock.
The stitching follows global placement, so the chains are ordered by the
places where the flops end. Each chain holds 1,192 or 1,193 flops, and the
flow lists them in ``build/lme/scan_chains.txt`` and, with the chains whose
``scan_out`` is inverted, in ``scan_inversions.txt``.

Every flop of the chains is clocked by ``clk`` except the 124 ``pclk`` flops,
which one chain (chain 5 in the record run) carries as one run inside it, so
that the chain starts and ends on ``clk`` flops and its scan ports are timed
against ``clk`` alone. Each step between the two domains passes a lockup latch,
``scan_lockup_k_0`` into the ``pclk`` flops and ``scan_lockup_k_1`` out of
them. Each latch is clocked by the flop ahead of it and is open while that
clock is low, which holds the bit for half a period across the skew between
the two trees. The stitching inserts ``DLLx1_ASAP7_75t_R``, and repair may
swap a latch for its LVT twin.

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate through its own buffer tree. It must be 0 in function, where
the constraints hold it at 0, and 1 while shifting. In shift both resets must
be held inactive. The shift clock is 100 MHz on both ``clk`` and ``pclk``
(``lme_shift.sdc``), with every port budget at 4.5 ns. ``make check-scan``
shifts a 256-bit pattern through every chain of the routed netlist.

The 22 flops of the synchronizers stay outside the chains. They are the two
stages with asynchronous reset of the two reset synchronizers, of the four
handshake synchronizers and of the core-state copy (14
``DFFASRHQNx1_ASAP7_75t_R``, for which the kit has no scan twin), and the
flops without reset that follow them (``hold1``, ``hold2`` and ``port_hold``
of ``u_core_reset_sync`` and ``u_apb_reset_sync``, and ``hold1`` and
``hold2`` of ``u_core_state_sync``, eight ``DFFHQNx1_ASAP7_75t_R``). They keep loading
while shifting, and the shift constraints bound the crossings into them to
5 ns. In function the scan ports carry nothing but are timed with 430 ps
budgets on ``clk``.

Spare cells
-----------

The layout holds 60 islands of 19 spare cells each, 1,140 cells and
137.3 um2 in all, 1.379% of the 9,959.4 um2 of logic cells. An island holds
15 gates, two scan flops and two tie cells, all RVT. The islands stand on a
9 x 5 grid over the core, at the far ends of ten channels between macros and
at five control units, so that every logic cell lies within 30 um (Manhattan)
of an island. In the record run's layout the farthest logic cell lies
28.620 um from an island. The specification (Spare cells) gives the mix and
the place of every island, written from this layout, and ``make
check-spares`` holds the layout to it. The grid and channel islands stand
where they stood in 1.6, and the unit islands moved with the registers of
their units.

The spares are layout cells outside the RTL. They are not in the synthesized
netlist and are counted apart from the logic in every cell figure of these
notes. The routed netlists ``lme.v`` and ``lme_physical.v`` hold them, named
by island and cell (``spare_x3y1_nand0``), with their tie nets
``spare_x3y1_hi`` and ``spare_x3y1_lo``. No spare is taken, so every
spare is connected as follows:

============  ================================================================
Spare         Connections in the hand-off netlists
============  ================================================================
Gates         every input on a tie cell of its own island, the output open
Tie cells     drive only the spare inputs of their own island
Scan flops    D on the island's low tie, the clock on the ``clk`` tree, SE on
              ``scan_en``, SI and QN in a scan chain
============  ================================================================

In function the spare gates hold constant outputs and the spare flops hold 0
from the first ``clk`` edge, so the block's function does not see them. An
equivalence check at the chip level must leave the 120 spare flops unpaired,
since the RTL has no register for them, and take ``scan_en`` as 0.
``spare_x3y4_flop0``, which held the poor-match flag inverted in 1.6, is one
of them again, and ``u_best.poor_match`` pairs with the flop of that name.
In shift the spare flops are bits of the chains like any other. The spare
flops draw 0.182 mW at TT, the power of their clock pins, and the spare gates
and tie cells under 0.001 mW.

A later fix is made in the metal layers alone. It reconnects a spare's inputs
from the tie net to the logic that the fix needs and routes its output to the
pin that the fix changes, on M2 to M7 and down to the cells' M1 pins through
V1, so that the base layers and M1 keep their masks. A spare flop used as an
added register keeps its clock, scan enable and scan links, so the clock tree
and the chains stay as they are and the new register is scanned. Such a fix
changes the hand-off netlists, parasitics and GDS of the block, and is
released with views of its own. Release 1.6 was such a fix on the layout of
1.5, with eight cells of island x3y4 (see Changes in release 1.6).

Port budgets
------------

The block was closed in mode ``func`` against these budgets, which count from
the mean clock arrival at its registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Minimum delays are 0
throughout. The time left to the block is the period less the budget and the
setup uncertainty (25 ps on ``clk``, 300 ps on ``pclk``).

=================  =========================================  =====  ===========  ============  ======  =============
Interface          Ports                                      Clock  Input delay  Output delay  Share   Left to block
=================  =========================================  =====  ===========  ============  ======  =============
Pixel stream       ``s_axis_pix_tdata``, ``tvalid``,          clk    350 ps                     43.8%   425 ps
                   ``tlast``, ``tuser``
Pixel stream       ``s_axis_pix_tready``                      clk                 390 ps        48.8%   385 ps
Vertex stream      ``m_axis_vtx_tready``                      clk    390 ps                     48.8%   385 ps
Vertex stream      ``m_axis_vtx_tdata``, ``tvalid``,          clk                 430 ps        53.8%   345 ps
                   ``tlast``, ``tuser``
Interrupt          ``irq``                                    clk                 430 ps        53.8%   345 ps
APB                ``apb_paddr``, ``psel``, ``penable``,      pclk   4,500 ps                   45%     5,200 ps
                   ``pwrite``, ``pwdata``
APB                ``apb_prdata``, ``pready``, ``pslverr``    pclk                4,500 ps      45%     5,200 ps
Scan               ``scan_in``, ``scan_out``                  clk    430 ps       430 ps        53.8%   345 ps
=================  =========================================  =====  ===========  ============  ======  =============

The budgets are those of releases 1.0 to 1.6 in ps, because the delays of
the DMA and of the warp engine outside the block do not shrink with the core
clock. The 69 ps of the shorter period therefore come out of the time left
to the block on every ``clk`` port path (Latur-LME specification, Clocks,
resets and crossings).

The reset pins have an input delay of 0 and are bounded to 800 ps from the
pin. In shift every port has 4,500 ps of the 10 ns period, and the reset pins
are bounded to 5 ns. ``s_axis_pix_tready`` and ``m_axis_vtx_tvalid`` come from
registers and depend on no input in the same cycle.

Memory abstract
---------------

The kit's ``fakeregfile_128x64`` abstract (8.36 x 33.6 um) has its signal pins
on M4 along one side, from x 0 to 0.024 um in its own coordinates, and 88 M4
supply bars (44 a rail) from x 0.048 to 8.312 um, which end 0.024 um from the
pins. No wire could land on those pins within the M4 end-of-line rules, and
the first routing left about 2,670 M4 violations there (Trial netlist and
first layouts, section First full layout). The build therefore uses a copy,
made by ``scripts/platform.sh``, in which every bar runs from x 0.096 to 8.264
um, as in the kit's ``fakeregfile_64x64``. The pins, the bars' heights and the
obstructions are unchanged. Routing, DRC, LVS and sign-off all read this copy.
In the 1.3 layout, whose grid and macro places every later layout keeps, that
of 1.7 among them, the block's M5 straps meet the bars no nearer than 0.56 um
to the pin edge.

The memories have no layout of their own, and ``lme.gds`` holds their cells
empty. The memory layout that the chip merges in, and any memory abstract the
chip uses around ``lme``, must keep its M4 supply metal within x 0.096 to
8.264 um and leave M4 between the pins and x 0.096 um free, as the build's
copy does. With the kit's abstract the block's pin wires break the M4 spacing
rules. The other three memories use the kit's abstracts as they are.

Open items
----------

- The memories have typical timing views only, derated by 10% at every corner,
  so the block's timing models, the memories' power and the figures that rest
  on them are estimates.
- The DRC of the record run saw no memory layout, because ``lme.gds`` holds
  the memories as empty cells. The block has not been checked with real memory
  layouts merged in.
- The drop was analysed for the block alone with the feed points above. The
  parent's share has not been measured. Sign-off runs 3 and 4 read VSS nearly
  three times VDD on a grid with alike rails, which is not explained and did
  not recur on the present grid.
- Test is checked as far as shifting. No capture mode is constrained and no
  fault coverage was measured.
- The hand-off constraints were read only by OpenSTA, in OpenROAD and in the
  layout tool. No other timer was at hand.
- Writing the timing models leaves out the exceptions with ``-through`` or
  ``-to``. The reset pins and the crossing bounds (``set_max_delay
  -ignore_clock_latency``) cannot be carried by a model, so the parent must
  keep its own bound of one ``clk`` period on ``rst_n`` and ``presetn``. The
  view check compares the models with flat timing on every timed port arc and
  found them within 0.95 ps at each corner in the record run, at SS on
  ``apb_pwdata[1]`` (0.56 ps in release 1.7, 0.87 ps in 1.5 and 1.6, 0.99 ps
  in 1.3 and 1.4).
- No halo outside the outline and no minimum reset length are specified.
- ``make check-spares`` reads the spares' connections and places but does not
  time the spare flops or check that the tie nets are routed.
- The sign-off's freeze of 1.6's ports takes their directions from a Verilog
  netlist, where a bus has one direction, so a single bus bit turned to the
  other direction would not be seen.
- The freeze's cell and net figures are counted against its start, which
  holds only 1.6's die, rows, macros and pins, so they compare nothing. The
  freeze holds the ports, pins, pin order and outline alone.
