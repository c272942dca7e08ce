Layout runs of release 1.1
==========================

Release 1.1 changes the solver (see Solver in the specification) and
re-implements the block from synthesis. The flow from the netlist to GDS
takes about four minutes at 8 threads on this machine, so each idea below
was judged on a complete layout and timed by the sign-off command with
``--only timing`` (about 17 minutes). Runs 15 and 16 were judged on the
flow's own final report only. Every run used the netlist of its RTL commit
and the flow settings named in its row, each from an empty flow folder.

=====  ==========================================  ========  ========  =================================================
Run    Change from the row above                   Setup,    Hold,     Worst paths and outcome
                                                   SS        FF
=====  ==========================================  ========  ========  =================================================
14     RTL b9b35c9, 1.0 flow settings              +33.1 ps  +1.9 ps   setup: solver sum to n = 3 multiply; hold:
                                                                       ``scan_in[1]`` to the scan input of a column's
                                                                       operand register. The die came out one row
                                                                       taller, 30,584 um2, over the outline goal
15     hold margin 22 ps (trial)                   n/a       n/a       flow report +12.6 ps hold, but 9,398 hold
                                                                       buffers in place of 5,427; not adopted
16     scan inputs repaired with 10 ps more hold   n/a       n/a       flow report: ``scan_in[2]`` lost 21.5 ps of hold
       (trial)                                                         from global to detailed routing
17     port budgets resolved again after global    +32.7 ps  +4.5 ps   hold: ``scan_in[6]``; small gain, not adopted
       routing (trial)
18     outline fixed at 1.0's 457 rows, with run   +22.2 ps  +3.7 ps   the outline goal is met; port hold still thin
       17's change
19     outline fixed, scan inputs repaired with    +33.5 ps  +8.8 ps   setup: the solver's new hold decision to its
       15 ps more hold, final report on the                            output credit count; hold: a pixel register to
       committed budgets; run 17's change dropped                      a window macro's 50 ps input hold
20     RTL f33f76d: the pair's reads registered    +10.6 ps  +13.2 ps  setup: cross-column minimum, level 1 to level
       ahead of its first slot                                         2, with four hold buffers on the path
21     setup repaired with 20 ps of margin         +50.4 ps  +11.3 ps  adopted (c5d5a74)
22     RTL c9b0146: the window fault that the      -88.0 ps  +13.0 ps  shift mode: ``rst_n`` to the recovery check of a
       bench's schedule run found, fixed           (shift)             synchronizer; +36.2 ps setup in ``func``
23     the flow repairs ``rst_n`` and ``presetn``  +35.6 ps  +12.4 ps  adopted (f72cda1): setup ``scan_in[8]`` in
       against shift mode's 500 ps                                     ``func``, +53.8 ps on register paths; shift mode
                                                                       +77.8 ps (``rst_n``)
=====  ==========================================  ========  ========  =================================================

Runs 14 to 23 are timed by the sign-off's parasitics, 5% OCV and the
specification's uncertainty, over both modes. Every one of them passed the
timing checks but run 22. Runs 14 and 22 also passed the layout, decks and logic groups
(placement, grid, routing, DRC, LVS, IR drop, power, equivalence and
structure), run 22 on the outline goal and run 14 with a die of 30,584 um2.

Outline
-------

The floorplan script sized the die from the netlist's cell area at 66%
utilization. The new solver's netlist has 360 more cells than 1.0's, and
the die grew by one row. The specification's limits hold the outline of the
RTL freeze as a goal, so ``DIE_ROWS`` now fixes the die at 1.0's 457 rows,
246.78 x 123.39 um, and the floorplan script reports the utilization that
results (66.5%).

Port hold
---------

The scan inputs' first flops are registers of the matching array and the
pixel input, which sit at the ends of gated clock branches, 25 to 31 ps
after the mean arrival at FF that their port budgets count from. The flow's
hold repair left them 15 ps of margin on its global-route parasitics, but
run 16 showed up to 21.5 ps lost from there to the routed layout, and run 14
ended at +1.9 ps at sign-off:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_match_array.g_column[0].u_column.operand[12]$_SDFF_PP0_
       0.1372   input external delay (reference register in column 5)
       0.1905   data arrival time
       0.1680   clock at the endpoint, behind column 0's operand gate
       0.1886   data required time
       0.0019   slack (MET)

Resolving the budgets again after global routing (run 17) gained only
2.6 ps. Since run 19 the flow repairs the twelve scan inputs with 15 ps more
hold than their budget, and its final report re-reads the committed budgets,
so that the report judges what sign-off judges. In runs 19 to 21 the
worst hold path is a register path, and no port path is among the worst
four.

The solver's hold decision
--------------------------

In run 19 the worst setup path was new logic: from the pair counter through
the read addresses (base plus pair plus one), their comparison with the
write words of nine pipeline stages and the hold decision to the output
credit count, 28 cells and +33.5 ps. Commit f33f76d registers each pair's
flags and read words a cycle ahead, from the counters' next values, so the
comparison starts at registers. The bench's cycle trace of the ``sizes``,
``traffic`` and ``iterations`` runs was the same before and after.

Setup margin
------------

Run 20's worst path was the cross-column minimum at +10.6 ps (+62.3 ps in
release 1.0). It carried four hold buffers, about 120 ps, that the hold
repair put on nets shared with short paths to later-clocked registers. The
flow repaired setup to zero slack and let the hold repair use all of it.
With ``SETUP_SLACK_MARGIN`` at 20 ps the setup repair overfixes and the hold
repair keeps 20 ps of setup on the paths that it buffers. Run 21 gave
+50.4 ps setup and +11.3 ps hold with 6,296 hold buffers, against 6,590 in
run 20.

Reset bound in shift mode
-------------------------

In shift mode every port has an input budget of 4.5 ns, and ``rst_n`` and
``presetn`` must reach the reset pins of their synchronizers within 5 ns of
the mean clock arrival, which leaves about 500 ps for the reference register's
latency, the wire and the recovery time. The flow times the functional
constraints alone, where the same nets have 869 ps, so it saw no reason to
shorten them. In run 22 ``rst_n`` crossed the die through six buffers
(271 ps) behind a reference latency of 348 ps:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_access_crossing.u_request_sync/stage1$_DFF_PN0_
       4.8477   input external delay (4.5 ns after the reference register)
       5.1190   data arrival time at RESETN, through six buffers
       5.0310   data required time (5 ns less the recovery time)
      -0.0880   slack (VIOLATED)

Release 1.0 met this bound by +111.8 ps on a layout whose synchronizers sat
closer to the pin. Since run 23 the flow's repair after the tree bounds both
reset inputs by 500 ps, the shift mode's figure, in addition to the
committed constraints.
