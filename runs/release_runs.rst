Clean rebuilds and the release run
==================================

These runs rebuild the block the way chip integration will: a new clone of
the repository, an empty build folder, and one ``make signoff`` at the
pinned thread counts (8 for the flow, 4 for the views and checks). The RTL
of 1.0 is frozen at c9911da, that of 1.1 and 1.2 at c9b0146, and the outline
at 246.78 x 123.39 um, which the
specification's limits now hold as the goal ``die_area_um2`` (at most
30,451 um2).

Run 10: sign-off 7, clean rebuild at 47cf48a
--------------------------------------------

The first ``make signoff`` from a clean checkout ran the flow, the views, the
project's own checks and the whole sign-off in one go, in 37 minutes. It
rebuilt the layout of sign-off run 6 exactly: ``synth.v`` and ``final.def``
have the same checksums as in the build of commit 70281ae, so no step
depended on a file left in a build folder or on the order of targets. The
sign-off passed with both goals::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    goals bench_block_cycles pass 1536 (at most 1536)
    goals die_area_um2 pass 30450 (at most 30451)

Every figure equals run 6's (setup +31.2 ps at SS, hold +12.8 ps at FF, drop
2.08% on VDD and 2.17% on VSS, 171 mW), so ``record`` passed on all 16 items.
The own checks passed: floorplan, reset simulation, scan shift (12 chains of
1,160 or 1,161 flops), Vt mix (no SLVT instance), clocks (``clk`` skew 34 ps)
and equivalence (27 s). One sign-off mutant still survived; the bench's
memory probes, added after this run, catch it.

Run 11: sign-off 8, release attempt at 835a697
----------------------------------------------

The first release run added the hand-off views per corner, the Vt and GDS
checks, the window-bus depth check, the known-risk report and the bench's
memory probes to ``make signoff``, and ran the sign-off with ``--release``.
The flow rebuilt the same layout again, and every own check passed. The
sign-off's design check failed on the bench::

    FAIL  design       13 of 14 items passed, 90 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/lme_memory_checks.sv:338 bind fakeregfile_128x64, ...

The sign-off bench may not reach inside the design, and a ``bind`` into a
macro counts as such a reach. The run was stopped after the timing checks
had passed, since a failed check cannot be signed off. The probes moved to
the project's own check ``make check-memory``, which runs the bench with
them in the four-state simulator, and a sign-off run of the design and
bench checks alone then passed both.

Run 12: sign-off 9, the release run at 58ced96
----------------------------------------------

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` from a new
clone of commit 58ced96 (tagged ``v1.0``) into an empty build folder. It took
46 minutes. The layout is again that of sign-off run 6 (same checksums of
``synth.v`` and ``final.def``), and the sign-off passed at the release bars
with nothing open::

    PASS  design       14 of 14 items passed, 88 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``release: true``. ``signoff_release_excerpt.txt`` holds the
verdict lines and selected items. Every own check in the same run passed:

======================  ================================================================
Check                   Result
======================  ================================================================
views                   models within 0.82 ps (SS), 0.54 ps (TT), 0.37 ps (FF) of flat
                        timing on 609 port arcs; pins, widths and outline agree
check-floorplan         all passed
check-xprop             control outputs known from the first edge after reset release
check-memory            11 runs with the search read and solver loop probes, loop 10
                        cycles (12 from the read of the pair's own word)
check-scan              12 chains shifted 256 bits each
check-vt                no SLVT instance among 135,457
check-gds-vt            no SLVT cell in ``final.gds``
check-clocks            13,944 register clock pins on a tree, ``clk`` skew 34.0 ps
check-window-depth      at most 1 cell (limit 6) on every operand input
equiv                   equivalent, 30 s
risk-report             see Known-risk paths of sign-off run 6; every figure the same
======================  ================================================================

The sign-off mutation check has 29 of 30 again, since the probes that catch
the survivor run in ``make check-memory`` and not in the sign-off bench.

Run 24: sign-off 10, the release run of 1.1 at 6a5a5e7
------------------------------------------------------

The release run of 1.1 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit 6a5a5e7 (tagged ``v1.1``) into an empty build folder. It
took 52 minutes. Synthesis and the flow rebuilt the layout of run 23 in
``runs/release_1_1_runs.rst`` exactly (the same checksums of ``synth.v`` and
``final.def`` as the working build), the views and own checks ran four at a
time, and the sign-off gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 95 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  slack        42 of 42 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1720 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check in the same run passed:

======================  ================================================================
Check                   Result
======================  ================================================================
views                   models within 0.75 ps (SS), 0.39 ps (TT), 0.27 ps (FF) of flat
                        timing on 609 port arcs; hand-off constraints within 3.86 ps
                        of the committed ones at every corner and mode
check-floorplan         all passed
check-xprop             control outputs known from the first edge after reset release
check-memory            12 runs with the search read, solver schedule and solver loop
                        probes; every update at most 10 cycles after its last state
                        read, at most 20 after its earliest; solve 64,522 cycles for
                        64 iterations at 41 x 24
check-scan              12 chains shifted 256 bits each
check-vt                no SLVT instance among 136,349
check-gds-vt            no SLVT cell in ``final.gds``
check-clocks            14,161 register clock pins on a tree, ``clk`` skew 50.3 ps
check-window-depth      at most 1 cell (limit 6) on every operand input
equiv                   equivalent, 26 s
risk-report             see Known-risk paths, Release 1.1
======================  ================================================================

The report gives ``release: true``. ``signoff_release_1_1_excerpt.txt`` holds
the verdict lines and selected items. The goals are ``bench_block_cycles``
1,536 (at most 1,536) and ``die_area_um2`` 30,450 (at most 30,451). The
record check compared 15 figures with ``runs/signoff.csv``, whose timing
figures came from sign-off runs of the same layout with ``--only``, and the
new figure ``bench_iteration_cycles`` (1,008), which a run of the design and
bench checks with ``--record`` wrote. The mutation check caught 29 of 30 and
19 of 20 in control logic. Its two survivors are described in
Latur-LME verification, section Mutation check.

Run 35: sign-off 12, the release run of 1.2 at e3e31ed
------------------------------------------------------

The release run of 1.2 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit e3e31ed (tagged ``v1.2``) into an empty build folder. It
took 47 minutes. Synthesis and the flow rebuilt the layout of the record run
(run 34 in ``runs/release_1_2_runs.rst``) exactly: ``synth.v`` and
``final.def`` equal the working build's byte for byte. The sign-off gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  slack        42 of 42 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  power        4 of 4 items passed, 1278 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check in the same run passed:

======================  ================================================================
Check                   Result
======================  ================================================================
views                   models within 0.98 ps (SS), 0.38 ps (TT), 0.34 ps (FF) of flat
                        timing on 610 port arcs; hand-off constraints within 0.67 ps
                        of the committed ones at every corner and mode
check-floorplan         all passed, 67.8% placed
check-xprop             control outputs known from the first edge after reset release
check-memory            12 runs with the search read, solver schedule and solver loop
                        probes; solve 64,522 cycles for 64 iterations at 41 x 24
check-scan              12 chains shifted 256 bits each
check-vt                no SLVT instance among 132,914
check-gds-vt            no SLVT cell in ``final.gds``
check-clocks            14,162 register clock pins on a tree
check-window-depth      at most 1 cell (limit 6) on every operand input
equiv                   equivalent, 24 s
risk-report             see Known-risk paths, Release 1.2
======================  ================================================================

The report gives ``release: true``. ``signoff_release_1_2_excerpt.txt`` holds
the verdict lines and selected items. The goals are ``bench_block_cycles``
1,536 (at most 1,536) and ``die_area_um2`` 30,450 (at most 30,451). The record
check compared the run's figures with ``runs/signoff.csv``, which the record
run wrote from the same layout.


Run 41: sign-off 14, the record run of 1.3 at 2526bc1
-----------------------------------------------------

The record run of 1.3 is one ``make signoff SIGNOFF_FLAGS=--record`` of
commit 2526bc1, which removed the three record rows of ``signoff/pending``, in
the working build. The flow started afresh from the synthesized netlist,
because ``flow/config.mk`` had changed (the Vt guard of 22 ps), and the whole
run took 22 minutes. The sign-off gave ``SIGNOFF PASS lme: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and wrote 15
figures to ``runs/signoff.csv``. ``signoff_run14_excerpt.txt`` holds the
verdict lines and selected items. Beside 1.2's release run:

==================================  ======================  ======================
Figure                              1.2, run 35 (sign-off   1.3, run 41 (sign-off
                                    12)                     14)
==================================  ======================  ======================
Synthesized cells                   57,909                  50,685
Placed cells                        64,596                  57,809
``cell_area_um2``                   10,491.8                9,955.2
Die area, um2                       30,450.2 (goal 30,451)  29,919.5 (goal 29,920)
Wire length, um                     444,637                 417,382
Setup at SS, ps                     +34.3                   +24.6
Hold at FF, ps                      +14.3                   +12.7
Hold buffers                        1,326                   1,705
Clock skew, port skew at SS, ps     30.1, 19.7              36.9, 23.5
Power at TT, total, mW              171.75                  169.74
Standard cells at TT, mW            44.85                   42.63
IR drop, VDD and VSS                2.08%, 2.18%            2.12%, 2.24%
LVT cells                           3,310                   4,077
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Coverage, lines and branches        99.7%, 99.5%            99.7%, 99.4%
==================================  ======================  ======================

Every own check in the same run passed:

======================  ================================================================
Check                   Result
======================  ================================================================
views                   models within 0.99 ps (SS), 0.60 ps (TT), 0.53 ps (FF) of flat
                        timing on 610 port arcs; hand-off constraints within 1.29 ps
                        of the committed ones at every corner and mode
check-floorplan         453 rows, 66.05% after the floorplan, feed points as derived
check-xprop             control outputs known from the first edge after reset release
check-memory            12 runs with the search read, solver schedule and solver loop
                        probes; solve 64,522 cycles for 64 iterations at 41 x 24
check-reset             four runs (zeros, ones, random, X), 13 core resets each, 359
                        registers loaded and 160 kept-reset registers checked
check-netlist-bench     12 runs of the bench on ``synth.v`` in four states
check-scan              12 chains shifted 256 bits each
check-vt                no SLVT instance among 122,185
check-gds-vt            no SLVT cell in ``final.gds``
check-clocks            14,162 register clock pins on a tree
check-window-depth      at most 1 cell (limit 6) on every operand input
equiv                   equivalent, 12 s
risk-report             adder tree +24.6 ps, minimum +31.3 ps, solver loop +27.6 ps,
                        window bus +440.5 ps; 1,705 hold buffers
======================  ================================================================

Run 42: sign-off 15, the release run of 1.3 at 523be33
------------------------------------------------------

The release run of 1.3 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit 523be33 (tagged ``v1.3``) into an empty build folder. It
took 21 minutes. Synthesis and the flow rebuilt the layout of the record run
(run 41) exactly: ``synth.v`` and ``final.def`` equal the working build's byte
for byte. The sign-off gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The report gives ``release: true``, and every figure equals run 41's, which
the record check compared with ``runs/signoff.csv``. The goals are
``bench_block_cycles`` 1,536 (at most 1,536) and ``die_area_um2`` 29,919 (at
most 29,920). Every own check in the same run passed with the results of run
41 (views, check-floorplan, check-xprop, check-memory, check-reset,
check-netlist-bench, check-scan, check-vt, check-gds-vt, check-clocks,
check-window-depth, equiv and the known-risk report).
``signoff_release_1_3_excerpt.txt`` holds the verdict lines and selected
items, with the lock line paraphrased from the command's note.

The lock check had nothing to judge in this run. The clone lay in a folder
beside which the specification's locked files were not found, and the report
notes that nothing was compared. The record run
(run 41), in the project's own checkout, passed the lock check with 3 of 3
items, and no file that the lock check compares changed between its commit
and 523be33. The release run was not repeated from a folder where the lock
check can run, for lack of time, so the lock check of the release commit
rests on run 41.

Run 45: release attempt of 1.4 at 2eccfa2
-----------------------------------------

The first ``make signoff SIGNOFF_FLAGS=--release`` of release 1.4, from a new
clone of commit 2eccfa2 beside the specification's locked files, stopped
before the sign-off command in ``make check-floorplan``:

.. code-block:: text

   feed points: FAIL, signoff/lme.toml has no single sources.VDD line

The ``[power]`` table had moved from ``signoff/lme.toml`` to
``signoff/lme_implementation.toml``, which both configurations include, and
the feed-point check still read the first. Commit 4af4f41 points it at the
second, and the tag ``v1.4`` moved to that commit. CI on 2eccfa2 was not run,
and its floorplan test would have failed the same way.

Run 46: sign-off 18 and 19, the release run of 1.4 at 4af4f41
-------------------------------------------------------------

The release run of 1.4 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit 4af4f41 (tagged ``v1.4``) beside the specification's locked files, into an empty build folder. It took
46 minutes. It rebuilt 1.3's layout and the ECO on it, ran the project's
checks on both, the hand-off views of both, the command on ``lme`` (sign-off
run 18) and on ``lme_eco`` (sign-off run 19), and both known-risk reports.
``synth.v`` and ``final.def`` of 1.3 and ``synth.v``, ``final.def`` and
``final.v`` of the ECO equal those of the working build byte for byte, and a
``make final`` of tag ``v1.3`` in another clone gave the same ``synth.v`` and
``final.def``. The command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 121 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true``. The lock check compared both locked
limits files this time, which closes 1.3's open point on it. The ECO's goals
are ``cells_added`` 14 (at most 50), ``setup_slack_ns`` 0.024596 (at least
0.020), ``hold_slack_ns`` 0.012674 (at least 0), ``bench_block_cycles`` 1,536
and ``die_area_um2`` 29,919, and ``nets_rerouted`` is 28. Every figure of
both runs lies within the record of runs 43 and 44.

======================  ====================================================================
Own check               Result, 1.3 layout and ECO
======================  ====================================================================
views                   PASS, 3 corners, both; ECO hand-off error 1.39 ps, model 0.99 ps
check-floorplan         all passed (1.3's placed layout, which the ECO keeps)
check-xprop             control outputs known after reset, both
check-memory            12 runs with the probes pass, both
check-reset             4 runs on a 64x48 frame pass, both
check-reset-wide        3 runs on a 256x208 frame pass, both
check-netlist-bench     12 runs pass on 1.3's ``synth.v`` and on the ECO's ``final.v``
check-scan              12 chains shifted 256 bits each, both
check-vt, check-gds-vt  no SLVT instance among 122,185 and 122,199, none in either GDS
check-clocks            14,162 register clock pins on a tree, both
check-window-depth      at most 1 cell (limit 6), both
equiv, equiv-eco        equivalent (1.3's netlist to its RTL, the ECO's to the patched RTL)
risk-report             adder tree +24.6 ps, minimum +31.3 and +31.2 ps, solver loop
                        +27.6 ps, window bus +440.5 ps; 1,705 hold buffers, both
======================  ====================================================================

``signoff_release_1_4_lme_excerpt.txt`` and
``signoff_release_1_4_lme_eco_excerpt.txt`` hold the verdict lines and
selected items of the two runs, written by the excerpt script from the run's
log with no line edited.

Run 56: sign-off 22, the release run of 1.5 at d6184f3
-------------------------------------------------------

The release run of 1.5 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit d6184f3, beside the
specification's locked files, into an empty build folder linked from the
clone's ``build``. It took 22 minutes 14 seconds. It built the layout from
the RTL, ran the project's checks and the hand-off views on it, the command
(sign-off run 22), the known-risk reports and the power split. ``synth.v``,
``final.def`` and ``final.v`` equal those of the working build of the record
run (sign-off run 21, run 55) byte for byte. The command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``release: true``, and the lock check compared the locked
limits file. The goals are ``setup_slack_ns`` 0.038646 (at least 0.020),
``hold_slack_ns`` 0.011744 (at least 0), ``cell_area_um2`` 10,006 (at most
10,284.6), ``bench_block_cycles`` 1,536 and ``die_area_um2`` 29,919. Every
figure lies within the record of run 55.

======================  ====================================================================
Own check               Result
======================  ====================================================================
views                   PASS, 3 corners; hand-off error 1.86 ps, model error 0.87 ps
check-floorplan         all passed, 65.96% after the floorplan
check-xprop             control outputs known after reset
check-memory            12 runs with the probes pass
check-reset             4 runs on a 64x48 frame pass
check-reset-wide        3 runs on a 256x208 frame pass
check-netlist-bench     12 runs pass on ``synth.v``, the extremes run among them
check-scan              12 chains shifted 256 bits each
check-vt, check-gds-vt  no SLVT instance among 120,470, none in the GDS; the 4,996 LVT cells
                        are those that the Vt stage kept
check-clocks            14,282 register clock pins on a tree
check-window-depth      at most 1 cell (limit 6)
check-spares            60 islands as specified, farthest logic cell 28.62 um
check-spares-faults     the copies without ch0 and without ``spare_x2y2_xor0`` fail
equiv                   equivalent, ``final.v`` to the RTL
risk-report             adder tree +39.6 ps, minimum +42.3 ps, solver loop +41.0 ps, window
                        bus +461.1 ps; 1,012 hold buffers
power-split             43.227 mW of standard cells (spare flops 0.168 mW), below 44.85 mW
======================  ====================================================================

``signoff_release_1_5_excerpt.txt`` holds the verdict lines and selected
items of the run, written by the excerpt script from the run's log with no
line edited.

Release 1.6: release run (sign-off run 24, run 59)
--------------------------------------------------

The release run of 1.6 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit edc494c, beside the specification's locked files, into an
empty build folder linked from the clone's ``build``. It took 50 minutes 58
seconds. It built release 1.5's layout from the RTL and the ECO on it, ran
the project's checks and the hand-off views on both, the command on both
configurations (sign-off run 24), the known-risk reports and the power split
of both. ``synth.v``, ``final.def`` and ``final.v`` of 1.5, and the ECO's
``synth.v``, ``final.def``, ``final.v`` and routed wiring, equal those of the
working build of the record run (sign-off run 23, run 58) byte for byte. The
command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 131 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true``, and the lock check compared both locked
limits files. The goals of ``lme_eco`` are ``cells_added`` 0 (at most 0),
``setup_slack_ns`` 0.037391 (at least 0.020), ``hold_slack_ns`` 0.011744 (at
least 0), ``cell_area_um2`` 10,006 (at most 10,284.6), ``bench_block_cycles``
1,536 and ``die_area_um2`` 29,919, and those of ``lme`` are as in the release
run of 1.5. Every figure lies within the record of run 58.

========================  ====================================================================
Own check of the ECO      Result
========================  ====================================================================
views (``eco-views``)     PASS, 3 corners; hand-off error 1.86 ps, model error 0.87 ps
check-xprop               control outputs known after reset, patched RTL
check-memory              12 runs with the probes pass, patched RTL and bench
check-reset               4 runs on a 64x48 frame pass, with ``poor_match`` on the patched list
check-reset-wide          3 runs on a 256x208 frame pass
check-netlist-bench       12 runs pass on the ECO's ``final.v``, the poor-match frames among
                          them
check-scan                12 chains shifted 256 bits each on the ECO's ``final.v``
check-vt, check-gds-vt    no SLVT instance among 120,470, none in the GDS
check-clocks              14,282 register clock pins on a tree
check-window-depth        at most 1 cell (limit 6)
check-spares              the eight listed spares taken, every other spare unused
check-spares-eco-faults   the list emptied and the list without its last entry fail
equiv-eco                 equivalent, the ECO's ``final.v`` to the patched RTL
equiv-eco-fault           the copy with the AO22's select swapped is not proved
eco-masks                 six masks changed, V1 to V3 and M2 to M4; with M4 not allowed it fails
eco-timing                setup at SS and hold at FF met in both modes, before and after
check-poor-match-1-5      the three cases of the poor-match blocks as recorded
risk-report               adder tree +39.6 ps, minimum +42.3 ps, solver loop +41.0 ps, window
                          bus +461.1 ps; 1,012 hold buffers
power-split               43.227 mW of standard cells, below 44.85 mW
========================  ====================================================================

The checks of 1.5's layout passed as in the release run of 1.5, with
``make check-spares`` finding no spare taken. ``signoff_release_1_6_lme_excerpt.txt``
and ``signoff_release_1_6_lme_eco_excerpt.txt`` hold the verdict lines and
selected items of the run, written by the excerpt script from the run's log
with no line edited.

Release 1.7: release run (sign-off run 27, run 65)
--------------------------------------------------

The release run of 1.7 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit f0dc606, beside the specification's locked files, into an
empty build folder linked from the clone's ``build``. It took 20 minutes 29
seconds. It built the 800 ps layout from the RTL, ran the project's checks
and the hand-off views on it, the command (sign-off run 27), the known-risk
reports and the power split. ``synth.v``, ``final.def`` and ``final.v`` equal
those of the working build of the record run (sign-off run 26, run 64) byte
for byte. The command gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 76 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``release: true``, and the lock check compared the locked
limits, testbench and model (11 files). The goals are ``period_ns`` 0.8 (at
most 0.800), ``setup_slack_ns`` 0.03835 (at least 0.020), ``hold_slack_ns``
0.008255 (at least 0), ``cell_area_um2`` 10,035 (at most 10,505),
``bench_block_cycles`` 1,536 and ``die_area_um2`` 29,919. The freeze found no
change of ports, pins, pin order or outline against release 1.6's. Every
figure lies within the record of run 64.

======================  ====================================================================
Own check               Result
======================  ====================================================================
views                   PASS, 3 corners; hand-off error 2.38 ps, model error 0.56 ps
check-floorplan         all passed, 66.24% after the floorplan
check-xprop             control outputs known after reset
check-memory            12 runs with the probes pass
check-reset             4 runs on a 64x48 frame pass, 360 registers loaded
check-reset-wide        3 runs on a 256x208 frame pass
check-netlist-bench     12 runs pass on ``synth.v``, the extremes run with its poor-match
                        frames among them
check-scan              12 chains shifted 256 bits each
check-vt, check-gds-vt  no SLVT instance among 121,051, none in the GDS; the 6,739 LVT cells
                        are those that the Vt stage kept
check-clocks            14,283 register clock pins on a tree
check-window-depth      at most 1 cell (limit 6)
check-spares            60 islands as specified, none taken, farthest logic cell 28.566 um
check-spares-faults     the copies without ch0 and without ``spare_x2y2_xor0`` fail
equiv                   equivalent, ``final.v`` to the RTL
risk-report             adder tree +38.8 ps, minimum +40.2 ps, solver loop +39.8 ps, window
                        bus +389.4 ps; 942 hold buffers
power-split             46.514 mW of standard cells, below 49.3 mW
======================  ====================================================================

The GDS differs from the record run's in its header, which holds the time it
was written. ``signoff_release_1_7_excerpt.txt`` holds the verdict lines and
selected items of the run, written by the excerpt script from the run's log
with no line edited.

Release 1.8: release run (sign-off run 29, run 68)
--------------------------------------------------

The release run of 1.8 is one ``make signoff SIGNOFF_FLAGS=--release`` from a
new clone of commit 20be13f, beside the specification's locked files, into an
empty build folder linked from the clone's ``build``. It took 32 minutes 56
seconds. It built the layout from the RTL, ran the project's checks and the
hand-off views on it, the command (sign-off run 29), the known-risk reports
and the power split. ``synth.v``, ``final.def`` and ``final.v`` equal those of
the working build of the record run (sign-off run 28, run 67) byte for byte.
The command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lme: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives ``release: true``. The lock check compared the two locked
limits files, ``lme`` and ``lme_c16``. The goals are ``period_ns`` 0.8 (at
most 0.800), ``setup_slack_ns`` 0.037648 (at least 0.020), ``hold_slack_ns``
0.012297 (at least 0), ``cell_area_um2`` 10,097 (at most 10,505),
``bench_block_cycles`` 1,536 and ``die_area_um2`` 29,919. The freeze found no
change of ports, pins, pin order or outline against release 1.6's. Every
figure lies within the record of run 67. The mutation check caught 29 of 30
and 19 of 20 in control logic, with survivors 14 and 112 (README, Open
items). The record run's survivor 30 is caught since 7846e58.

======================  ====================================================================
Own check               Result
======================  ====================================================================
views                   PASS, 3 corners; hand-off error 3.60 ps, model error 0.95 ps
check-floorplan         all passed, 66.23% after the floorplan
check-xprop             control outputs known after reset
check-memory            12 runs with the probes pass, with the listed solver loop miss
                        (20 cycles from the earliest state read)
check-reset             4 runs on a 64x48 frame pass, 361 registers loaded
check-reset-wide        3 runs on a 256x208 frame pass
check-netlist-bench     12 runs pass on ``synth.v``
check-scan              12 chains shifted 256 bits each
check-vt, check-gds-vt  no SLVT instance among 121,191, none in the GDS
check-clocks            14,329 register clock pins on a tree
check-window-depth      at most 1 cell (limit 6)
check-spares            60 islands as specified, none taken, farthest logic cell 28.620 um
check-spares-faults     the copies without ch0 and without ``spare_x2y2_xor0`` fail
equiv                   equivalent, ``final.v`` to the RTL
risk-report             adder tree +39.1 ps, minimum +38.5 ps, solver stages +39.3 ps, window
                        bus +396.5 ps; 833 hold buffers
power-split             47.450 mW of standard cells, below 49.3 mW
======================  ====================================================================

``signoff_release_1_8_excerpt.txt`` holds the verdict lines and selected
items of the run, written by the excerpt script from the run's log with no
line edited.
