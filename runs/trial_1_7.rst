Trial at 800 ps
===============

Release 1.7 closes ``lme`` at 800 ps (1.25 GHz) at SS on the outline, pins
and floorplan of release 1.6. The trial took the RTL of 1.6 with the
poor-match rule in it (a807ff1) and the 800 ps constraints (6f5a59f) through
synthesis, placement, the clock tree and global routing at full size, with
the scan flops, clock gates, spare islands, OCV and uncertainty of a release
run, and timed every stage at SS with ``make trial-report`` (commits 6b726f1
and e7b5588). Placement is timed with ideal clocks and wires estimated from
placement, the clock tree with the built tree and the same wires, and global
routing with the wires of the global route. Each class holds the endpoints
whose worst path it matches first: pixel and vertex ports, the APB crossing
(``pclk``, ``apb_*`` and ``presetn``), the solver loop (``u_solver``, the
state and data-term memories), the window bus and other macro pins, the
median, the column adder tree and accumulator (``u_match_array``), the
cross-column minimum (the merge levels and best registers of ``u_best``),
the rest of the best tracker with the confidence, and the other units.

Runs
----

Both runs are ``make final`` at eight threads from the same synthesized
netlist. Run 60 is the trial with the flow settings of 1.6, which repair
setup with 20 ps in hand. Run 61 repairs with 30 ps in hand (fdc99ea). A run
of the second setting at four threads gave the same layout and the same
sign-off figures.

Synthesis gave 51,143 cells, 14,161 of them registers, with 10,016 LVT
cells. Its own estimate missed 800 ps by 19 ps on the path from
``u_core_reset_sync/port_hold`` to ``s_axis_pix_tready``, before any buffer
at the ports (tools/ holds the synthesis log's lines). The flow reached
global routing in 71 s.

Worst setup slack at SS by class, in ps, with the endpoints under 0 and
under +20 ps, for run 61:

==================================  ================  ================  ================
Class                               Placement         Clock tree        Global route
==================================  ================  ================  ================
Column adder tree and accumulator   -16.3 (1, 8)      +8.2 (0, 1)       +38.3 (0, 0)
Cross-column minimum                -6.1 (4, 29)      +30.6 (0, 0)      +33.5 (0, 0)
Best tracker and confidence         +54.2 (0, 0)      +77.1 (0, 0)      +47.4 (0, 0)
Median                              +27.5 (0, 0)      +34.2 (0, 0)      +46.7 (0, 0)
Solver loop                         -21.2 (2, 16)     +17.3 (0, 2)      +36.7 (0, 0)
Window bus and other macro pins     +32.9 (0, 0)      +63.5 (0, 0)      +88.2 (0, 0)
Pixel and vertex ports              -9.2 (1, 1)       +28.0 (0, 0)      +37.2 (0, 0)
APB crossing                        +548.6 (0, 0)     +339.7 (0, 0)     +334.3 (0, 0)
Other units                         -37.5 (4, 6)      +13.1 (0, 1)      +48.1 (0, 0)
LVT cells                           11,449            16,499            15,577
==================================  ================  ================  ================

The worst paths at global routing are these (run 61):

.. code-block:: text

   trial: column adder tree and accumulator   +38.3  u_match_array.g_column[15].u_column.difference[17] -> partial_sum[8]
   trial: cross-column minimum                +33.5  u_best.g_level[2].g_merge.held[5][16] -> g_level[3].g_merge.held[2][9]
   trial: solver loop                         +36.7  u_solver.sum_y[3] -> u_solver.third_y[22]
   trial: window bus and other macro pins     +88.2  u_config_crossing.destination_request[43] -> u_window_mem.u_bank1.u_macro/wen_in
   trial: pixel and vertex ports              +37.2  m_axis_vtx_tready -> u_vtx_out.u_out_gate.u_icg/ENA

Run 60 had every class at +23.3 ps or more at global routing, with the best
tracker's runner-up subtraction (``best_second`` to ``block_difference``)
the worst, the adder tree at +27.7 and the minimum at +39.7. It used 14,805
LVT cells there.

Results
-------

The routed layouts were judged by ``signoff run signoff/lme.toml --only
slack,power,size`` with an ``--out`` folder of their own, and the Vt stage
with its 36 ps guard took the LVT cells back to RVT where it could. Setup is
grouped from the sign-off table at SS in the functional mode.

===================================  ===============  ===============
Figure                               Run 60 (20 ps)   Run 61 (30 ps)
===================================  ===============  ===============
Flow's final setup slack, ps         +18.05           +35.71
Setup at SS, register paths, ps      +22.9            +38.4
Setup at SS, input ports, ps         +36.2            +44.7
Setup at SS, output ports, ps        +78.7            +77.5
Setup at SS, into the memories, ps   +44.7            +43.6
Hold at FF, ps                       +11.5            +8.3
LVT cells in the routed netlist      7,108            6,739
Standard cells at TT, mW             47.08            46.51
Total power at TT, mW                182.19           181.72
===================================  ===============  ===============

With 20 ps in hand the flow lost 5.4 ps of its global-route slack in
detailed routing (+23.4 to +18.05), and sign-off's register paths kept only
2.9 ps above the target. With 30 ps in hand every class met +33 ps at global
routing, sign-off gave +38.4 ps, and the layout took fewer LVT cells and less
power. Release 1.7 takes the 30 ps (fdc99ea).

RTL changes
-----------

Placement, sizing and LVT cells closed every class at global routing with
margin, and sign-off met the 20 ps target on every group. No report path
calls for a change of the RTL, so release 1.7 adds none beyond the poor-match
rule. The RTL is frozen at a807ff1 with an empty list of changes, and the
area allowance of about 150 um2 for them is unused. The limits that an RTL
change would have had to keep (full size, the port behaviour, 1,536 cycles a
block, the solver loop of 10 cycles and the window bus of six gates) are
those of the RTL of 1.6.

Vt guard
--------

``make timing-gap GAP_SIGNOFF=build/so_r1`` compared the flow's extraction of
run 61 with its sign-off table at SS:

.. code-block:: text

   gap: 30194 endpoints, 6699 under 200.0 ps at sign-off
   gap: register    5985   -27.11    -5.49    +2.15  u_pix_in.record[43]$_SDFF_PP0_/D (196.8, 194.6)
   gap: port         251   -52.21    -3.21    +0.94  u_pix_in.held_data[35]$_DFF_P_/D (172.1, 171.1)
   gap: macro        463   -26.01    -7.61    -1.20  u_median.sort_x[6][5]$_SDFFE_PP0P_/D (40.5, 41.7)
   gap: guard 23 ps, 20 ps and the most optimistic gap of +2.15 ps

A guard of 23 ps would keep the target on this layout. Run 62 repeated run
61's flow at four threads with ``VT_SETUP_GUARD=23`` on make's command line,
which changes only the finish stage, and was judged as runs 60 and 61:

===================================  ===============  ===============
Figure                               Guard 36 ps      Guard 23 ps
                                     (run 61)         (run 62)
===================================  ===============  ===============
LVT cells in the routed netlist      6,739            5,821
Setup at SS, register paths, ps      +38.4            +25.0
Setup at SS, input ports, ps         +44.7            +28.7
Setup at SS, into the memories, ps   +43.6            +30.4
Hold at FF, ps                       +8.3             +8.4
Standard cells at TT, mW             46.51            46.48
===================================  ===============  ===============

The lower guard saves 0.03 mW for 13 to 16 ps of setup margin, as it did on
the layout of 1.3, so the stage keeps the 36 ps of earlier releases.

Not run or unchecked
--------------------

- Only the slack, power and size checks of the sign-off ran on runs 60 to
  62, and run 62's layout was not kept. The whole sign-off ran on the layout of run 61 afterwards (Runs).
- Synthesis ran at its default effort. Its note that a higher effort meets
  such a miss in two cases of three was not tried, since the layout closed.
- The trial report's classes are by the endpoint's first match. A path from
  a macro into the solver counts as the solver loop, and a scan input path as
  its unit.
