Known-risk paths
================

The specification names four places where the 869 ps core clock is tight:
the window bus from the window macros into the operand registers of every
matching column, the adder tree of each column, the cross-column minimum of
the best tracker, and the solver loop from a state read to its write-back.
This record gives the worst setup slack of each on the layout of release 1.2,
then on that of release 1.1 and, in the sections after it, on the layout that
sign-off run 6 passed for
release 1.0 (the routed layout of commit 70281ae), with the functional
headlines and the sign-off's own worst figures beside them. Every figure is
from its layout and the parasitics that the sign-off command extracted from
it.

Release 1.2
-----------

The layout of release 1.2 (commit 26ede51, run 34 in
``runs/release_1_2_runs.rst``) was timed by ``make risk-report`` on the
parasitics that sign-off run 11 extracted from it.

======================  ==========  =====  ==========  =====================================================
Path                    1.2, SS     Cells  1.1, SS     1.2 start and end
======================  ==========  =====  ==========  =====================================================
Window bus              +438.9 ps   1      +371.9 ps   ``u_window_mem.u_bank3.u_macro/rdata_out[2]`` to
                                                       ``u_match_array.g_column[9].u_column.operand[42]/D``
Column adder tree       +39.7 ps    14     +68.1 ps    ``g_column[5].u_column.difference[41]`` to
                                                       ``partial_sum[18]/D``
Cross-column minimum    +42.0 ps    20     +53.8 ps    ``u_best.g_level[2].g_merge.held[1][17]`` to
                                                       ``g_level[3].g_merge.held[0][6]/D``
Solver loop             +39.9 ps    16     +76.4 ps    ``u_solver.sum_y[3]`` to ``u_solver.third_y[20]/D``
======================  ==========  =====  ==========  =====================================================

The memories are clocked 70 ps ahead of the registers in 1.2, so the window
bus starts from an earlier clock edge: its reference, the read clock of the
window memories, arrives 70 to 74 ps before the mean clock of the registers
that read each memory (the clock report of the same layout, at SS), where in
1.1 it came within 20 ps of it. That advance, and not a shorter path, is most
of its gain of 67 ps. The other three paths lost slack because the Vt stage
turns LVT cells back to RVT until the flow's slack comes down to its 36 ps
guard. Every solver stage is at +39.9 ps or better (issue +46.6 ps, address
+51.8 ps, window +143.9 ps, write +99.6 ps). The worst function-mode setup is
+34.3 ps, from ``s_axis_pix_tvalid`` to ``u_pix_in.ready``, and the worst hold
at FF +14.3 ps, a scan link inside ``u_pix_in``.

Release 1.1
-----------

The layout of release 1.1 (commit f72cda1 and later, the layout of run 23 in
``runs/release_1_1_runs.rst``) was timed by the same ``make risk-report`` on
the parasitics that the sign-off command extracted from it. The figures of
release 1.0, from sign-off run 6, stand beside them and are described in the
sections below.

======================  ==========  =====  ==========  =====================================================
Path                    1.1, SS     Cells  1.0, SS     1.1 start and end
======================  ==========  =====  ==========  =====================================================
Window bus              +371.9 ps   1      +366.4 ps   ``u_window_mem.u_bank3.u_macro/rdata_out[2]`` to
                                                       ``u_match_array.g_column[9].u_column.operand[50]/D``
Column adder tree       +68.1 ps    13     +40.8 ps    ``g_column[20].u_column.partial_sum[30]`` to
                                                       ``row_pair[20]/D``
Cross-column minimum    +53.8 ps    17     +62.3 ps    ``u_best.g_level[1].g_merge.held[1][17]`` to
                                                       ``g_level[2].g_merge.held[0][5]/D``
Solver loop             +76.4 ps    19     +40.0 ps    ``u_solver.third_y[11]`` to ``u_solver.mean_y[13]/D``
======================  ==========  =====  ==========  =====================================================

The solver loop by stage, each stage named by its endpoint registers. The
issue stage is new in 1.1: the registered pair plan, the comparison with the
write words in flight, the hold decision and the counters and output credits
that it moves.

==========================================  ==========  =====  ==========
Stage                                       1.1, SS     Cells  1.0, SS
==========================================  ==========  =====  ==========
Issue and hold decision                     +117.7 ps   16     (none)
Read address                                +141.2 ps   12     +96.5 ps
Neighbour window                            +190.4 ps   5      +247.7 ps
Sum                                         +98.9 ps    18     +40.7 ps
n = 3 multiply                              +80.0 ps    15     +40.0 ps
Mean                                        +76.4 ps    19     +95.0 ps
Difference                                  +91.2 ps    14     +101.4 ps
Blend products                              +78.8 ps    20     +64.9 ps
Product sum                                 +140.2 ps   18     +79.3 ps
Rounding and add                            +135.3 ps   13     +92.6 ps
Write-back to the banks                     +136.5 ps   8      +94.1 ps
==========================================  ==========  =====  ==========

=================================  ======  =========  =====  ==========  ===============================================
Figure                             Corner  1.1        Cells  1.0         1.1 path
=================================  ======  =========  =====  ==========  ===============================================
Functional setup                   SS      +53.8 ps   17     +40.0 ps    the cross-column minimum path above
Functional hold                    FF      +12.4 ps   0      +12.8 ps    ``g_column[13].u_column.operand[16]`` to
                                                                         ``difference[10]/SI`` (scan link)
Functional hold, data pins only    FF      +16.3 ps   1      +14.8 ps    ``u_pix_in.pending_config[30]`` to
                                                                         ``record[31]/D``
Worst setup, as sign-off reports   SS      +35.6 ps   1      +31.2 ps    ``scan_in[8]`` to
                                                                         ``u_apb_regs.apb_prdata[21]/SI``
=================================  ======  =========  =====  ==========  ===============================================

The layout of 1.1 carries 7,060 hold buffers (6,270 in 1.0). As in 1.0 most
of them serve scan links between flops on different clock-gate branches:
4,016 of the 5,292 such links carry one. The worst hold path is again such a
link. The sections below describe release 1.0.

Method
------

``make risk-report`` runs ``scripts/risk_paths.tcl`` in one OpenROAD session
at SS and one at FF, on ``build/lme/final.def`` and the SPEF files that the
sign-off command writes under ``build/signoff/lme/parasitics``. Each session
reads the committed functional constraints and sets up the timer as the
sign-off's timing does: the same RVT, LVT and memory views, the sequential
views without the condition on the clock gates' output arcs, the parasitics
read before and again after the constraints, propagated clocks, on-chip
variation, and recovery, removal and gating checks. The SS session reports
the four paths and the functional setup, the FF session the functional hold
and the hold buffers (see Hold buffers of sign-off run 6). A session fails
if a section finds no path, if a name that it looks for matches nothing, or
if a loaded net has no parasitics, which happens when the SPEF belongs to
another layout.

The release run (sign-off run 9, commit 58ced96) ends ``make signoff`` with
the same report on its own parasitics, and every figure below came out the
same there, since its layout equals that of run 6.

Both sessions reproduce the sign-off's figures of run 6:

=======================  ============  ==============  ==============
Figure                   Corner        Sign-off run 6  This report
=======================  ============  ==============  ==============
Worst setup, func        SS            +31.208 ps      +31.2 ps
Worst hold, func         SS            +40.583 ps      +40.6 ps
Worst hold, func         FF            +12.756 ps      +12.8 ps
=======================  ============  ==============  ==============

The same set-up in the layout tool gave +31.5 ps and +40.5 ps at SS. Its
branch of the port-budget helper picks another reference register for the
port delays (``row_pair[9]`` of column 21 in place of ``difference[116]`` of
column 2), and its clock arrivals differ by up to 0.06 ps, so the report
runs in OpenROAD. Each session takes about 3.5 minutes and 1.5 GB, and
``make -j2`` runs the two together.

Each section times the paths between the sets below. Cells are counted
between the start and the end of the path, buffers and inverters included,
the launching and capturing registers and macros left out.

=====================  ===============================================  ===============================================
Section                From                                             To
=====================  ===============================================  ===============================================
Window bus             every output pin of the eight window macros      every operand register of every column
Column adder tree      every register of a column                       ``partial_sum``, ``row_pair``, ``accumulator``
                                                                        and ``candidate_sad`` of the same column
Cross-column minimum   ``candidate_sad`` of every column, the compare   the compare levels ``g_level[1]`` to
                       levels, the running best and its counters        ``g_level[5]`` and the running best
Solver loop            every register of ``u_solver`` and               the registers of each loop stage and the
                       ``u_state_mem``, the six state banks             inputs of the state banks
=====================  ===============================================  ===============================================

Known-risk paths
----------------

Register names are given without the suffix that synthesis appends
(``$_SDFF_PP0_`` and the like).

======================  ==========  =====  =====================================================
Path                    Setup, SS   Cells  Start and end
======================  ==========  =====  =====================================================
Window bus              +366.4 ps   1      ``u_window_mem.u_bank3.u_macro/rdata_out[4]`` to
                                           ``u_match_array.g_column[10].u_column.operand[36]/D``
Column adder tree       +40.8 ps    14     ``u_match_array.g_column[17].u_column.difference[106]``
                                           to ``u_match_array.g_column[17].u_column.partial_sum[38]/D``
Cross-column minimum    +62.3 ps    19     ``u_best.g_level[3].g_merge.held[0][17]`` to
                                           ``u_best.g_level[4].g_merge.held[0][6]/D``
Solver loop             +40.0 ps    15     ``u_solver.sum_x[2]`` to ``u_solver.third_x[22]/D``
======================  ==========  =====  =====================================================

Every one of the 24 columns is reached by the window bus, with a worst slack
from +366.4 ps (column 10) to +468.1 ps (column 23). Columns 8 to 11 are
the tightest, each on a path from bank 3. The specification leaves about
580 ps for wire, select and gates after the macro access, and the routed bus
uses one gate of it. The adder tree and the solver loop are the tight ones,
both at about +40 ps.

By stage:

=====================================  ==========  =====
Stage, by its endpoint registers       Setup, SS   Cells
=====================================  ==========  =====
Adder tree, ``partial_sum`` (16 to 4)  +40.8 ps    14
Adder tree, ``row_pair`` (4 to 2)      +57.3 ps    13
Adder tree, ``accumulator``            +71.2 ps    20
Adder tree, ``candidate_sad``          +64.0 ps    19
Minimum, ``g_level[1]``                +115.2 ps   16
Minimum, ``g_level[2]``                +70.3 ps    18
Minimum, ``g_level[3]``                +72.0 ps    17
Minimum, ``g_level[4]``                +62.3 ps    19
Minimum, ``g_level[5]``                +123.0 ps   13
Minimum, running best                  +99.3 ps    14
Solver, read address                   +96.5 ps    13
Solver, neighbour window               +247.7 ps   6
Solver, sum                            +40.7 ps    19
Solver, n = 3 multiply                 +40.0 ps    15
Solver, mean                           +95.0 ps    15
Solver, difference                     +101.4 ps   16
Solver, blend products                 +64.9 ps    16
Solver, product sum                    +79.3 ps    18
Solver, rounding and add               +92.6 ps    15
Solver, write-back to the banks        +94.1 ps    15
=====================================  ==========  =====

Functional headlines
--------------------

The functional figures take only paths that start at a register or macro
clock pin and end at a register or macro, launched and captured by ``clk``.
Every port path is left out, ``scan_in[*]`` included.

=================================  ======  =========  =====  =========================================================
Figure                             Corner  Slack      Cells  Path
=================================  ======  =========  =====  =========================================================
Functional setup                   SS      +40.0 ps   15     ``u_solver.sum_x[2]`` to ``u_solver.third_x[22]/D``
Functional hold                    FF      +12.8 ps   0      ``u_match_array.g_column[14].u_column.select[0]`` to
                                                             ``u_match_array.g_column[13].u_column.difference[26]/SI``
Functional hold, data pins only    FF      +14.8 ps   1      ``u_vec_buf.even_vector[12]`` to
                                                             ``u_vec_buf.write_pair[12]/D``
Worst setup, as sign-off reports   SS      +31.2 ps   1      ``scan_in[9]`` to ``u_apb_regs.apb_prdata[25]/SI``
Worst hold, as sign-off reports    FF      +12.8 ps   0      the functional hold path
=================================  ======  =========  =====  =========================================================

The design's worst setup is a port path. ``scan_in[9]`` has the scan
ports' 430 ps input budget in function mode and reaches the scan input of a
``pclk`` register through its held port buffer, under the 869 ps bound of the
crossings. The worst functional setup is the n = 3 multiply of the solver
loop. The worst hold of all is a scan-data path inside the matching array,
from a select register of column 14 to a difference register of column 13,
with no cell between them. It counts in function mode because the hold check
of the scan input does not depend on ``scan_en``. With the scan inputs left
out, the worst hold on data pins is +14.8 ps.

Window-bus gate depth
---------------------

``make check-window-depth`` runs ``scripts/window_depth.py`` on the routed
netlist ``build/lme/final.v`` with the Liberty views for pin directions. It
finds the largest number of cells on any path from an output pin of a window
macro to a data or scan-data input of an operand register, as a longest path
over the whole combinational graph, so every path counts and not only the
worst-slack one. It fails above ``WINDOW_MAX_CELLS`` (6, the
specification's bound), when no path reaches an operand register or a column
is not reached, and when no macro or operand register matches its names.

On the routed netlist of run 6 all 3,072 operand registers take their data
input through exactly one cell, an ``AO32x1`` that merges the select of the
two passes::

    window-depth: 3072 of 9216 operand register inputs are reached from the macros
    window-depth:   3072 inputs at 1 cells
    window-depth: PASS, at most 1 cells (limit 6) in .../run6/final.v

A copy of that netlist with seven ``BUFx2_ASAP7_75t_R`` between
``u_window_mem.u_bank0.u_macro/rdata_out[0]`` and its ``AO32x1`` made it
fail::

    window-depth:      1 inputs at 8 cells
    window-depth: FAIL, 8 cells between a window macro and an operand register, more than 6

It also failed with ``WINDOW_MAX_CELLS=0`` on the run 6 netlist, on a copy
whose window macros were renamed (no ``fakeregfile_128x64`` under
``u_window_mem``) and on a missing netlist.

Not covered
-----------

Shift mode and the TT corner were not timed by this report, and the report
sets no limits of its own. The path sets follow the register names of the
RTL. A section whose names match nothing fails, but a single register that
synthesis renamed would drop out of its section unseen.
