Edge-confidence ECO of release 1.4: layout
==========================================

Release 1.4 gives a block whose best vector has a component at -24 or +23
confidence 0 (specification, Edge-confidence ECO). The change is made on the
routed and filled database of release 1.3 (``6_final.odb`` of ``make final``),
and every cell of 1.3 stays where it is. ``make eco`` runs
``eco/layout.tcl`` on that database in the layout tool, at the flow's eight
threads, and hands the result to the flow as ``6_1_fill.odb`` of the variant
``eco`` in ``build/eco/flow``. The flow's own report step then writes the final
database, DEF and netlist, and its KLayout merge writes the GDS from the DEF in
the same folder. The parasitics of each corner are extracted from
``build/eco/final.def`` by OpenROAD with the rules of the hand-off views.

The runs below were made on commit 7a04600 (the script of f41c675 with main
merged), with ``eco/source.mk`` building the patched copy. Two runs of
``make eco`` from the same inputs wrote the same ``final.def`` and ``final.v``
byte for byte.

The script
----------

The script finds the registers by name: ``u_best.block_dx[5:0]`` and
``u_best.block_dy[5:0]``, whose scan flops have only QN, and the data inputs of
``u_best.result_vector[7:0]``, the confidence bits. It then

1. extracts the start with the flow's rules and reports its slack,
2. builds the edge compare of each offset from the inverted bits: -24 (101000)
   and +23 (010111) are complements, so an offset is on the edge when bit 3
   equals the sign and bits 4, 2, 1 and 0 differ from it,
3. joins the two results in a NOR2 (``eco_off_edge``) and ANDs it into the net
   that clears the confidence bits for a placeholder,
4. places each new cell on the nearest run of fill cells wide enough, aimed at
   the middle of the cells it connects to, and removes the fill cells under it,
5. holds every start cell FIRM through ``detailed_placement``, gives each its
   own state back and fails if any start cell moved,
6. destroys the wires of the touched nets and routes them with
   ``global_route -start_incremental`` and ``-end_incremental`` and
   ``detailed_route``,
7. fills the gaps with the flow's fill cells, turns LVT fill into RVT as the
   Vt recovery does, and runs ``global_connect``,
8. checks placement, wiring, router violations and antennas on the whole
   layout, extracts again and writes the database.

Its own lines from the run:

.. code-block:: text

   eco: before, worst setup SS 22.0 ps, worst hold FF 13.8 ps
   eco: before, confidence inputs setup SS from 31.0 ps
   eco: 14 cells added, 27 nets touched
   eco: 58358 fill cells in 29383 runs
   eco: 27 fill cells removed
   eco: 27 fill cells added
   eco: 0 router violations, 0 wiring faults, 0 antenna violations
   eco: after, worst setup SS 21.9 ps, worst hold FF 13.8 ps
   eco: after, confidence inputs setup SS from 31.0 ps

These slacks come from the layout tool's own extraction, which reads the worst
path 2.6 ps lower than sign-off. ``build/eco/work/eco_cells.rpt`` lists the new
cells with their places.

Where the gate goes
-------------------

Each confidence bit ends in an OA21x2 whose B input is the placeholder clear
(net ``net1680``, which drives these eight B inputs and nothing else), and the
data inputs of the eight flops had 31.0 ps of setup slack at SS in the layout
tool's extraction. An AND gate in front of each data input took that slack
away:

======================================  ====================================
Gate in front of each data input        Worst confidence setup at SS, ps
======================================  ====================================
none (release 1.3)                      +31.0
AND2x2, RVT                             -1.3
AND2x2, LVT                             +5.9
AND2x4, LVT                             +4.8
======================================  ====================================

The B inputs had about 158 ps of setup slack and 138 ps of hold slack, so the
new term is ANDed into the clear net instead, with one AND2x2 that drives all
eight B inputs. The function is the same, since a low B forces the OA21's
output low, and the data paths keep their delay. This needs one gate where the
first plan had eight.

Cells and nets
--------------

=====================  =====  ===  ========================================
Cell                   Count  Vt   Use
=====================  =====  ===  ========================================
XOR2x1_ASAP7_75t_R     8      RVT  bits 4, 2, 1, 0 against the sign
XNOR2x1_ASAP7_75t_R    2      RVT  bit 3 against the sign
AND5x1_ASAP7_75t_R     2      RVT  offset on the edge
NOR2x1_ASAP7_75t_R     1      RVT  neither offset on the edge
AND2x2_ASAP7_75t_R     1      RVT  placeholder clear and edge rule
=====================  =====  ===  ========================================

No LVT cell was needed. The GDS holds 4,077 LVT and no SLVT cells, as 1.3's
does (``make check-gds-vt``), and ``make check-vt`` passes on the ECO's
database.

28 nets have new wires: the 12 QN nets of the offsets, ``net1680``, the 13 new
nets, and ``_003785_``, a neighbour that the router moved to clear one M2
spacing violation of its first pass. The router ended with no violation.

Sign-off
--------

Two runs of the sign-off command on ``signoff/lme_eco.toml``, one after the
other, each with ``-j 4`` and an ``--out`` folder under the build folder:

- ``--only frozen,equiv,rtl,placement,routing,antenna``: frozen, equiv, rtl,
  placement and routing pass, antenna is not applicable (the kit has no antenna
  rules), about 5 minutes
- ``--only timing``: parasitics, electrical, slack, corners, constrained,
  clocks, exceptions and sdc pass, about 6.5 minutes

The frozen check found 0 changes of ports, pins, pin order, outline, clock
tree and placement. Its figures are cells_added 14, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 28. The rtl check notes that
32 of 44,861 compare points (registers of ``u_best.g_level[1]``) rest on random
cycles rather than a proof.

========================================  =============  ==========
Figure (sign-off)                         Release 1.3    ECO
========================================  =============  ==========
Setup at SS, func, ps                     +24.6          +24.6
Output setup at SS, func, ps              +71.9          +70.4
Hold at FF, both modes, ps                +12.7          +12.7
Output hold at FF, func, ps               +54.8          +54.2
Confidence flops, setup at SS, func, ps   +40.1          +40.1
Confidence flops, hold at FF, func, ps    +65.5          +65.3
Cell area, um2                            9,955.2        9,957.3
Wire length, um                           417,382        417,503
Router violations                         0              0
========================================  =============  ==========

The confidence rows come from ``make eco-timing``, which times the routed
netlist with the same parasitics and the committed constraints in OpenROAD and
applies the targets of the ECO (setup at SS at least 20 ps for every clock
group, the input ports and the output ports, hold at FF at least 0). Its 1.3
column is the same script on 1.3's netlist and view parasitics. It passes in
both modes, and with ``ECO_SETUP_MIN=30`` it fails on the clk group (24.6 ps).

``make equiv-eco`` proves ``build/eco/final.v`` equal to the patched RTL in
9 s. The same job on 1.3's unchanged ``final.v`` ended without an answer
(exit 2) after 538 s, so the target fails there.

Run times
---------

On a built 1.3, ``make eco`` took 47 s: 8 s for make final and the input
digest, 9 s for the layout script with the flow's settings, 13 s for the
flow's report step and GDS merge, and 17 s for the extraction of three
corners. ``make eco-timing`` took about 50 s with ``-j4``, four sessions of
four threads. Synthesis of the patched copy (``make eco-synth``) took 6 s.

Not checked here
----------------

A whole sign-off run was not started. DRC, LVS, power, IR drop, gate-level
simulation, mutants, the bench and the other checks of the command were not
run on the ECO, and neither were the project's simulations of the ECO's
netlists nor its hand-off views (``make eco-checks`` and ``make eco-views`` of
``make signoff``).
