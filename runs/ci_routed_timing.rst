CI's flow test on the routed database
=====================================

Until now CI's flow test ran ``make route`` and then ``scripts/flow_gate.py``.
After a bare route there is no final report newer than the route, so the
gate took setup and hold from the flow's global-route metrics
(``5_1_grt.json``). So no CI test timed the detail-routed database.
``make routed-timing`` (``scripts/routed_timing.tcl``) now times it. First,
the layout tool writes the routed ``5_route.odb`` as DEF, since openroad
can't read its database (``tools/routed_timing.mk``). Next, openroad extracts
the parasitics from the routed wires with OpenRCX, using the platform's
``rcx_patterns.rules`` and the via resistances of ``setRC.tcl``, as
``scripts/views.tcl`` does. ASAP7's rules hold one model, which serves both
corners, as in the sign-off. Then come four openroad sessions, one for each
mode and corner: func and shift (``constraints/func.sdc`` and
``constraints/shift.sdc``), each at SS and at FF. Each session reads the SDC
from the project's root with ``clock_tree_built`` set and propagates the
clocks. It also uses OCV, recovery, removal and gating checks, and the
sequential Liberty without the clock gates' condition, all as the sign-off
does, and reads the SPEF again after the SDC. A session fails if any loaded
net lacks parasitics. Each session writes ``MODE_CORNER.json`` in
``build/lme/routed_timing``. The JSON holds the worst setup and hold slack
(every check of that side: setup, recovery and gating; hold, removal and
gating), the worst paths, and the timed database's name and file time. The
gate takes ``flow_setup_slack`` as the worse of func and shift at SS, and
``flow_hold_slack`` as the worse of the two at FF. It fails on negative slack
that ``signoff/pending`` doesn't list. It also fails, and never passes, when
a result is missing, older than the route, from an older database,
unparsable, of another mode or corner, or has no finite number. The
fallback to the global-route metrics is gone. The DRC, antenna and unrouted
items are as before. ``scripts/ci.sh`` runs ``make -j4 routed-timing`` after
``make route``, with ``ROUTED_THREADS`` threads for each session (2 by
default, so 8 in all, as the flow's 8). It runs the gate even when the
timing fails.

Runs
----

All runs are on commit 887de80 with these changes, in a clone at
``FLOW_THREADS=6``, pinned to six cores. The flow step was run as
``scripts/ci.sh`` runs it (its ``flow_step``, with ``FLOW_THREADS=6
ROUTED_THREADS=1``) from an empty ``build/lme``. Synthesis to detailed route
took 2 min 21 s. The routed timing took 1 min 50 s: 1 s for the DEF, 30 s
for the extraction (one thread) and 1 min 19 s for the four sessions side by
side, one thread each. At CI's 8 flow threads and 2 threads a session the
step should take about 4 to 7 minutes, so CI stays near 15 minutes. Those
settings were not timed here. ::

   make route
   make -j4 routed-timing ROUTED_THREADS=1
   python3 scripts/flow_gate.py build/lme/flow/logs/asap7/lme/base --routed-timing build/lme/routed_timing

.. code-block:: text

   routed: route.spef, 64515 nets, divider |
   routed: func SS every loaded net annotated from route.spef, 998 drivers without loads bare
   routed: func SS worst setup slack 42.961 ps (register end), u_match_array.g_column[21].u_column.difference[1]$_DFF_P_/QN -> u_match_array.g_column[21].u_column.partial_sum[8]$_DFF_P_/D
   routed: func FF worst hold slack 10.100 ps (register end), scan_in[11] -> u_vtx_out.out_beat[7]$_SDFF_PP0_/SI
   routed: shift SS worst setup slack 54.122 ps (register end), rst_n -> u_config_crossing.u_request_sync/stage2$_DFF_PN0_/RESETN
   routed: shift FF worst hold slack 10.100 ps (register end), scan_in[11] -> u_vtx_out.out_beat[7]$_SDFF_PP0_/SI
   flow_setup_slack: pass, 42.961 ps worst setup slack at SS, func and shift, routed and extracted
   flow_hold_slack: pass, 10.1 ps worst hold slack at FF, func and shift, routed and extracted
   flow gate: PASS

For the failing case, a small Tcl script in the layout tool (kept in
``/tmp/bad/weaken_path.tcl``, not committed) copied ``5_route.odb`` to
``/tmp/bad/5_route.odb``. In the copy, each of the 10 logic cells on the
worst func setup path (``difference[1]`` to ``partial_sum[8]``) got the
weakest RVT master of its function (INVx1 LVT to INVxp33 RVT, FAx1 and AND2x2
LVT to RVT). The wires were left as routed. The same target and gate were
then run on the copy::

   make -j4 routed-timing ROUTED_THREADS=1 ROUTED_DB=/tmp/bad/5_route.odb ROUTED_TIMING=/tmp/bad/routed_timing
   python3 scripts/flow_gate.py build/lme/flow/logs/asap7/lme/base --routed-timing /tmp/bad/routed_timing

.. code-block:: text

   routed: func SS worst setup slack -238.181 ps (register end), u_match_array.g_column[21].u_column.difference[1]$_DFF_P_/QN -> u_match_array.g_column[21].u_column.partial_sum[8]$_DFF_P_/D
   flow_drc: pass, 0 router DRC violations
   flow_setup_slack: FAIL, -238.181 ps worst setup slack at SS, func and shift, routed and extracted
       func SS: -238.181 ps, u_match_array.g_column[21].u_column.difference[1]$_DFF_P_/QN -> u_match_array.g_column[21].u_column.partial_sum[8]$_DFF_P_/D
       shift SS: +54.122 ps, rst_n -> u_config_crossing.u_request_sync/stage2$_DFF_PN0_/RESETN
       database /tmp/bad/5_route.odb
   flow_hold_slack: pass, 10.1 ps worst hold slack at FF, func and shift, routed and extracted
   flow gate: FAIL

The gate was also run on hand-made copies of the results. Each of these
failed: a missing result, an unparsable one, a string or NaN for a slack, a
result of another mode, a database file time older than the route, and
results left from before a newer route. A hold slack of -3.2 ps listed as
``flow_hold_slack`` in a pending file gave ``pending`` and a PASS. Unlisted,
it failed. An extraction kept with the divider ``/`` failed the session
(150 drivers partly annotated), and no result was written.

Slack in ps. The old gate read the global-route figures, which have no modes.
The last column is the sign-off of release 1.7 (run 27).

==================  ============  ============  ============  ============  ================
Figure              Old gate,     Routed        Bad copy      6_final,      Sign-off 1.7
                    global route  5_route.odb                 same target
==================  ============  ============  ============  ============  ================
Setup at SS, func   +29.898       +42.961       -238.181      +38.350       +38.35
Setup at SS, shift  (none)        +54.122 r     +54.122 r     +51.908 r     (not in excerpt)
Hold at FF, func    +10.913       +10.100       +10.100       +8.255        +8.255
Hold at FF, shift   (none)        +10.100       +10.100       +8.428        +8.428
Gate                PASS          PASS          FAIL          (not gated)   PASS
==================  ============  ============  ============  ============  ================

r: a recovery check, from ``rst_n`` to a synchronizer's reset. The sign-off
lists its shift setup of register data as +4,385.6 ps.

The same flow step was run at the later commit c63bfe7 (new RTL, with
``lme_state_sync``). As committed, its flow stops in the clock-tree step
before any timing: ``flow/clock_targets.tcl`` finds 175 pixel capture
registers where it expects 131. With the uncommitted fix to that file from
the main work tree, the step passed in 4 min 55 s from an empty build. Setup
at SS was +41.764 ps (func, ``m_axis_vtx_tready`` to
``u_vtx_out.fifo_count[1]``) and hold at FF +12.297 ps (func and shift,
``partial_sum[19]`` to ``row_pair[9]`` of column 12).

Against release 1.7
-------------------

The routed database's figures are above the sign-off's for 1.7. Setup at SS
is +42.96 ps against +38.35 ps (4.61 ps more). Hold at FF is +10.10 ps
against +8.26 ps in func (1.85 ps more) and +8.43 ps in shift (1.67 ps more).
The difference is the finish stage, not the method. ``make final`` in the
same clone swaps 8,838 LVT logic, buffer and register cells back to RVT with
the flow's 36 ps guard (``flow/vt_recovery.tcl``, after the route). The
same target on its ``6_final.odb`` gave +38.350, +8.255 and +8.428 ps, with
+23.338 ps of hold at SS and +207.962 ps of setup at FF. That is the
sign-off's figure at every place the excerpt shows, on the same worst paths.
So the 6-thread layout at HEAD times as 1.7's does. Detailed routing moved
setup from the global route's +29.9 ps to +43.0 ps and hold from +10.9 to
+10.1 ps.

Not checked
-----------

The whole ``make ci`` was not run. It uses 8 flow threads and a sign-off at
-j 4, more than this run's share of the machine. Only its flow step was run,
at 6 flow threads and 1 thread a session. CI's 2 threads a session were not
timed.

CI times ``5_route.odb``, as the requirement asks ("through detailed
routing"), not ``6_final``. So a change that breaks timing only through the
finish stage's Vt recovery still passes CI. On this layout that stage took
4.6 ps of setup and 1.8 ps of hold. ``make routed-timing
ROUTED_DB=$PWD/build/lme/flow/results/asap7/lme/base/6_final.odb
ROUTED_TIMING=...`` times it after ``make final``, which took 3 min 24 s
here.

Only setup at SS and hold at FF are gated. Hold at SS, setup at FF, the
typical corner, pulse width, the electrical limits and the clock checks are
not. The layouts were not compared byte for byte with 1.7's. The bad copy
is a timing fault only: its swapped cells keep the old wires, which may miss
the new pins, and it was not rerouted.
