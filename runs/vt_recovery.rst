Vt recovery on the routed layout
================================

The routed layout of release 1.1 carries 12,353 LVT cells with timing arcs
and 7,392 LVT decap and filler cells. The Vt recovery stage turns LVT cells
into the RVT cell of the same function and size wherever setup at SS keeps a
guard band, so that the layout leaks less without a change to any wire. It
runs in the finish of the make flow as the ``POST_DENSITY_FILL_TCL`` hook
``flow/vt_recovery.tcl``. With ``USE_FILL`` unset the density fill step loads
``5_route.odb`` and copies it to ``6_1_fill.odb``, and the hook writes the
swapped design over that copy, so the final report, the DEF, the netlist and
the GDS merge all take the swapped design.

Every figure below comes from two trials on a copy of the release 1.1 build
(sign-off run 10, commit 6a5a5e7), in which the density fill, the final report
and the GDS merge were run again from ``5_route.odb``. Trial A ran the stage
of commit 4d3208b and trial B that of commit 26ede51, which adds the reset
bound of shift mode. Only trial A went through the sign-off command, as
``signoff run signoff/lme.toml --only timing``.

Stage
-----

The stage times the design as the final report does: ``final_report.tcl``
reads ``func.sdc`` again with the tree built and frees ``scan_en``, which is
conservative. rst_n and presetn also keep the 500 ps bound that shift mode
sets them and that the repair after the clock tree works to. The parasitics
are extracted with the platform's RCX rules, written to SPEF and read back.

An endpoint keeps the guard at SS, or its slack from before where that was
lower. Hold at FF keeps the hold floor in the same way. The checks are:

==========================  =============================================
Check                       Bound on each endpoint
==========================  =============================================
setup, slow corner          ``VT_SETUP_GUARD``, or the slack from before
                            where that was lower
hold, fast corner           ``VT_HOLD_FLOOR``, or the slack from before
                            where that was lower
slew, capacitance, fanout   no violation that was not there before
==========================  =============================================

Decap, filler and tap cells carry no timing, so every one of them changes.
The cells with timing are ranked by the worst setup slack through their
outputs, most slack first, and are swapped in batches with
``replace_cell``. The ranking is done again after every batch. A batch that
breaks a bound is taken back and tried again in halves, down to single cells,
and a single cell that breaks one stays LVT. The batch doubles after a batch
that passes, up to 4,096 cells, and falls to a quarter, at least 8 cells,
after one that fails. The port buffers are
held against removal by repair, so their hold is lifted for the swap and set
again. At the end the stage checks that no instance moved and that the
instance and net counts are unchanged.

The stage prints lines that begin with ``vt:`` and writes
``vt_recovery.rpt`` to the reports folder. The report lists every LVT cell
kept, with the bound that its trial broke, the endpoint and the slack that
the endpoint reached in the trial. It stops with an error on a guard or
hold floor that is missing or not a number, on a missing RCX rules file,
constraints file or final report hook, on an SLVT cell, on an LVT cell
without an RVT twin of the same outline and pins, on a line of a timing
report that it can't read, and on any bound still broken at the end. It
deletes the copied ``6_1_fill.odb`` first, so that a failed stage leaves no
database that make would take as done.

The power recovery of ``repair_timing`` was tried with
``-match_cell_footprint`` and a 36 ps setup margin. It ran hold repair as
well, which inserted 13 buffers, resized 2 cells and removed the detailed
wires of 33 nets, and then took the whole repair back. The stage uses a loop
of its own for that reason.

Guard band
----------

``scripts/timing_gap.tcl`` times a layout at SS as the final report does,
once with the flow's own extraction and once with the sign-off's SPEF, and
``scripts/timing_gap.py`` compares each endpoint with the sign-off's table.
On the layout of release 1.1, the flow's slack less the sign-off's, in ps, is:

===================  ========  ======  ======  ======
Endpoints            Count     Least   Median  Most
===================  ========  ======  ======  ======
register paths       28,070    -27.11  -3.00   +13.04
port paths           334       -49.60  -7.87   +15.89
macro pins           1,682     -24.62  -7.81   +1.66
===================  ========  ======  ======  ======

Under 200 ps at sign-off, the register paths are all pessimistic in the flow
(at most -0.86 ps), the macro pins reach +0.43 ps and the port paths again
+15.89 ps. The most optimistic endpoint is ``u_pix_in.held_data[76]`` (its
scan input), at 214.4 ps in the flow and 198.5 ps at sign-off. With the
sign-off's SPEF read into the flow's session, every register and macro
endpoint is within +0.28 ps of sign-off and the port paths are 4.9 ps
pessimistic (median), so the optimism comes from the extraction of long
port wires. The register path of +13.04 ps has 9.4 ns of slack.

The guard is the sign-off setup target of 20 ps and the most optimistic gap,
rounded up: 36 ps.

Settings
--------

The stage needs these lines in the final section of ``flow/config.mk``::

    # LVT cells turn RVT after routing where setup at SS keeps VT_SETUP_GUARD ps. The flow's setup slack
    # ran up to 15.9 ps above the sign-off's on the 1.1 layout, so 36 ps in the flow keeps 20 at sign-off.
    export POST_DENSITY_FILL_TCL = $(flow_dir)/vt_recovery.tcl
    export VT_SETUP_GUARD ?= 36
    export VT_HOLD_FLOOR = $(HOLD_SLACK_MARGIN)

The final steps of the flow unset ``HOLD_SLACK_MARGIN``, so the hold floor
goes by a variable of its own. The trials gave these variables on the command
line of the finish steps (``do-6_1_fill``, ``do-6_report`` and ``do-gds``) at
four threads. The stage took 220 s in trial A and 169 s in trial B.

Results
-------

==================================  ========  ========  ========
Figure                              1.1       Trial A   Trial B
==================================  ========  ========  ========
LVT cells with timing               12,353    2,735     2,755
LVT decap and filler cells          7,392     0         0
area of all LVT cells, um2          2,244.1   419.2     421.8
flow setup SS, ps                   +31.27    +31.27    +31.27
flow hold FF, ps                    +4.89     +4.89     +4.89
flow reset bound of shift mode, ps  +73.7     +54.8     +54.8
cell leakage SS, uW                 193.7     133.6     133.8
cell leakage FF, uW                 10.34     7.41      7.43
cell leakage TT, uW                 16.64     10.31     10.33
total power TT, mW                  177.14    176.18    176.18
sign-off setup SS, ps               +35.6     +35.7     not run
sign-off register paths SS, ps      +53.8     +38.8     not run
sign-off macro pins SS, ps          +61.3     +36.9     not run
sign-off hold FF, ps                +12.4     +12.4     not run
sign-off setup SS in shift, ps      +77.8     +58.2     not run
==================================  ========  ========  ========

Cell leakage is that of the standard cells with timing. It leaves out the
macros (2.45 mW at every corner) and the decap and filler cells, which have
no Liberty view. The SS and FF figures are the final report's. The TT figures
come from ``report_power`` on the final database with the TT Liberty and the
final report's SPEF.

Of trial B's kept cells, 2,731 broke the setup guard and 24 the hold floor.
Full adders make up 1,196 of them. Trial B's own lines were::

    vt: guard 36.0 ps setup at SS, hold floor 15.0 ps at FF
    vt: before, worst setup SS 31.265 ps (1 endpoints under the guard), worst hold FF 4.890 ps (33 under the floor)
    vt: 12353 LVT cells with timing, 7392 decap, filler and tap cells
    vt: sequential swapped    129 kept     35
    vt: logic      swapped   7482 kept   2293
    vt: buffer     swapped   1987 kept    427
    vt: decap      swapped   3167 kept      0
    vt: filler     swapped   4225 kept      0
    vt: after, worst setup SS 31.265 ps, worst hold FF 4.890 ps, 8394 trials

The worst setup path at SS is still the scan input ``scan_in[8]`` into
``u_apb_regs.apb_prdata[21]``, which holds no LVT cell. At sign-off the
register paths lost 15 ps and the macro pins 24 ps, and every endpoint of
the functional mode stayed at +35.6 ps or more. Shift-mode setup at SS fell
from +77.8 to +58.2 ps on the recovery of rst_n at the request synchronizer
of ``u_config_crossing``. Trial A did not bound that path, which led to the
reset bound of trial B. The reset tree still turned RVT in trial B, as its
paths stayed at +54.8 ps in the flow, above the guard. The order of the
swaps changed with the bound, and trial B's layout differs from trial A's in
448 cells.

Each trial was checked in a session of its own on ``6_final.odb`` and the
final report's SPEF. Every setup endpoint at SS was at or above 36 ps or its
slack from before, and every hold endpoint at FF at or above 15 ps or its
slack from before, and there was no slew, capacitance or fanout violation.
Setup at FF was +219.6 ps and hold at SS +24.6 ps after either trial. The
DEF of trial B differs from release 1.1's only in the masters of 16,990
components, each an LVT cell turned RVT, and the GDS check counts 2,755 LVT
placements and no SLVT cell in the merged GDS.

Failing inputs
--------------

The stage was run on a scratch flow variant of the same layout. A missing
RCX rules file and an empty guard each stopped the density fill step with
make's exit status 2, and left no ``6_1_fill.odb``::

    vt: RCX_RULES names no file: '.../missing/rcx_patterns.rules'
    vt: VT_SETUP_GUARD must be a slack in ps of 0 or more, not ''

``timing_gap.py`` exited with 1 on a missing report, on a report with a line
that it could not read, and on a report cut short, where 29,903 endpoints
were timed on one side only.

Not checked
-----------

The sign-off command ran on trial A only. Trial B is checked by the flow's
timing. The stage bounds functional timing and the reset bound of shift
mode, not the rest of shift mode. The guard was measured on the 1.1 layout,
and the scan restitch of the next release changes the port paths that set
it, so the gap must be measured again on that layout. DRC and LVS of the
swapped layout were not run. The RVT and LVT cells share outline and pins,
and the DEF shows no other change.
