Runs
====

Each row is one run of the flow on the full design, in order. A placement
row is timed with ideal clocks and parasitics estimated from placement, a
routed row by the sign-off command or, where it says so, by the flow's final
report. Records of the runs that decided something are beside this table,
and ``signoff.csv`` holds the figures that sign-off compares.

=====  ===========================  =======  =======  ======  ======  ========  ===  ======  ==========
Run    Stage reached                Commit   WNS      TNS     Hold    Overflow  DRC  Cells   Cell area
=====  ===========================  =======  =======  ======  ======  ========  ===  ======  ==========
1      synthesis                    b9fda0a  -17 e    n/a     n/a     n/a       n/a  56,063  8,310
2      routed, GDS (flow report)    b9fda0a  +21.5    0       +9.4    0         0    60,503  n/a
3      placement                    c9911da  -65      -154    n/a     n/a       n/a  67,172  n/a
4      routed, sign-off 1           c9911da  +38.5    0       -105 s  0         0    68,507  10,710
5      routed, sign-off 2           3d0dec8  +38.5    0       +10.6   0         0    68,507  10,710
6      routed, sign-off 3           d0e5b88  +29.9    0       +11.3   0         0    n/a     10,713
7      routed, sign-off 4           d4cfdad  +17.7    0       +8.2    0         0    n/a     10,654
8      routed, sign-off 5           50654e3  +32.4    0       +6.0    0         0    67,957  10,681
9      routed, sign-off 6, PASS     70281ae  +31.2    0       +12.8   0         0    67,976  10,676
10     clean rebuild, sign-off 7,   47cf48a  +31.2    0       +12.8   0         0    67,976  10,676
       PASS
11     release attempt, sign-off    835a697  +31.2    0       +12.8   0         0    67,976  10,676
       8, design check failed
12     release, sign-off 9, PASS    58ced96  +31.2    0       +12.8   0         0    67,976  10,676
13     restitching trial, slack     58ced96  +26.4    0       +7.0    0         0    n/a     n/a
       and electrical only          + trial
14     routed, timing, layout and   b9b35c9  +33.1    0       +1.9    0         0    n/a     n/a
       decks (1.1), die too large
15     routed, flow report (trial)  b9b35c9  n/a      n/a     n/a     0         0    n/a     n/a
16     routed, flow report (trial)  b9b35c9  n/a      n/a     n/a     0         0    n/a     n/a
17     routed, timing (trial)       b9b35c9  +32.7    0       +4.5    0         0    n/a     n/a
18     routed, timing               b9b35c9  +22.2    0       +3.7    0         0    n/a     n/a
19     routed, timing               b9b35c9  +33.5    0       +8.8    0         0    n/a     n/a
20     routed, timing               f33f76d  +10.6    0       +13.2   0         0    n/a     n/a
21     routed, timing               c5d5a74  +50.4    0       +11.3   0         0    n/a     n/a
22     routed, timing, layout and   c9b0146  -88.0 s  n/a     +13.0   0         0    70,837  11,010
       decks
23     routed, timing               f72cda1  +35.6    0       +12.4   0         0    n/a     n/a
24     release 1.1, sign-off 10,    6a5a5e7  +35.6    0       +12.4   0         0    71,012  11,028
       PASS
25     routed, flow report, 1.1     241dc64  +31.3    0       +4.9    n/a       n/a  71,031  11,028
       stitching, four threads
26     routed, flow report,         b3f5998  +40.4    0       +12.3   n/a       n/a  65,294  10,509
       stitching by gate, trial 1
27     routed, flow report,         c81264c  +37.5    0       +11.5   n/a       n/a  65,655  10,560
       stitching by gate, trial 2
28     Vt stage on 1.1's layout,    4d3208b  +35.7    0       +12.4   0         0    n/a     n/a
       timing
29     routed, risk report, clock   241dc64  +15.9    0       +12.9   n/a       n/a  n/a     n/a
       targets 80 and 20 ps         + trial
30     routed, timing, memory       4ee7abb  +37.2    0       +13.6   0         0    81,681  11,905
       views in every stage         + trial
31     routed, risk report, pin     4ee7abb  +34.3    0       +14.3   n/a       n/a  64,596  10,492
       latencies 70 and 10 ps       + trial
32     routed, flow report, memory  4ee7abb  +36.0    0       n/a     n/a       n/a  69,306  11,165
       views in the tree stage      + trial
33     routed, flow report, memory  4ee7abb  +36.0    0       n/a     n/a       n/a  78,996  11,636
       views, no pin latencies      + trial
34     routed, sign-off 11 with     26ede51  +34.3    0       +14.3   0         0    64,596  10,492
       record, PASS
35     release 1.2, sign-off 12,    e3e31ed  +34.3    0       +14.3   0         0    64,596  10,492
       PASS
36     synthesis and floorplan,     45f6a79  n/a      n/a     n/a     n/a       n/a  50,704  8,258 e
       1.3 freeze, outline derived
37     placement (1.3), stopped in  0c1307d  n/a      n/a     n/a     n/a       n/a  n/a     n/a
       scan stitching               + trial
38     routed, sign-off 13 (1.3),   0c1307d  +38.4    0       +12.7   0         0    57,809  9,955
       record failed
39     routed, timing and power,    af1fda2  +38.4    0       +12.7   n/a       n/a  n/a     n/a
       Vt guard 36 ps
40     routed, timing and power,    af1fda2  +24.6    0       +12.7   n/a       n/a  n/a     n/a
       Vt guard 22 ps               + trial
41     routed, sign-off 14 with     2526bc1  +24.6    0       +12.7   0         0    57,809  9,955
       record (1.3), PASS
42     release 1.3, sign-off 15,    523be33  +24.6    0       +12.7   0         0    57,809  9,955
       PASS
43     routed (1.3), sign-off 16    2785ed9  +24.6    0       +12.7   0         0    57,809  9,955
       with record, PASS
44     ECO of 1.4 on run 43's       ce7d5bd  +24.6    0       +12.7   0         0    57,823  9,957
       layout, sign-off 17 with
       record (lme_eco), PASS
45     release attempt (1.4),       2eccfa2  n/a      n/a     n/a     n/a       n/a  n/a     n/a
       check-floorplan failed
46     release 1.4, sign-off 18     4af4f41  +24.6    0       +12.7   0         0    57,823  9,957
       (lme) and 19 (lme_eco),
       PASS
47     routed (flow report), spare  3badb6e  +33.0    0       +14.4   0         0    n/a     n/a
       islands on the first         + trial
       global placement
48     routed, timing and power,    d8ce508  +38.2    0       +12.8   n/a       n/a  n/a     n/a
       55 islands
49     routed (flow report), 60     6a94ca7  +31.9    0       +11.5   0         0    n/a     n/a
       islands
50     routed (flow report), scan   4c1ebef  +43.4    0       +12.1   0         0    n/a     n/a
       output buffers, 2,108 hold
       buffers
51     routed (flow report), hold   4c1ebef  +30.6    0       +10.6   0         0    n/a     n/a
       margin 12 ps                 + trial
52     routed (flow report), hold   4c1ebef  +38.9    0       +9.1    0         0    n/a     n/a
       margin 10 ps                 + trial
53     routed, timing and power,    760e455  +38.1    0       +11.9   n/a       n/a  n/a     n/a
       hold repair of missed ends
54     routed (1.5), sign-off 20,   760e455  +38.1    0       +11.9   0         0    57,453  10,006
       record run, PASS, without
       the Vt stage
55     routed (1.5), sign-off 21,   a3d9079  +38.6    0       +11.7   0         0    57,453  10,006
       record run, PASS
56     release 1.5, sign-off 22,    d6184f3  +38.6    0       +11.7   0         0    57,453  10,006
       PASS
57     ECO of 1.6 on run 56's       7ab42cd  +37.4    0       +11.7   0         0    57,453  10,006
       layout, freeze, timing,
       routing and decks only
58     routed (1.5) and ECO (1.6),  aaf123e  +38.6,   0       +11.7   0         0    57,453  10,006
       sign-off 23 with record      (both)   +37.4
       (lme and lme_eco), PASS
59     release 1.6, sign-off 24     edc494c  +38.6,   0       +11.7   0         0    57,453  10,006
       (lme and lme_eco), PASS               +37.4
60     routed at 800 ps (trial,     6b726f1  +22.9    0       +11.5   0         n/a  58,009  n/a
       20 ps of setup in hand),
       slack, power, size only
61     routed at 800 ps (30 ps in   fdc99ea  +38.4    0       +8.3    0         n/a  57,769  n/a
       hand), slack, power, size
62     run 61 with a Vt guard of    fdc99ea  +25.0    0       +8.4    0         n/a  57,769  n/a
       23 ps, slack, power, size             + guard
63     routed (1.7), sign-off 25,   16f67ee  +38.4    0       +8.3    0         0    57,769  10,035
       failed the record only
64     routed (1.7), sign-off 26    8b55e42  +38.4    0       +8.3    0         0    57,769  10,035
       with record, PASS
65     release 1.7, sign-off 27,    f0dc606  +38.4    0       +8.3    0         0    57,769  10,035
       PASS
66     clock tree stopped twice     c63bfe7  n/a      n/a     n/a     n/a       n/a  n/a     n/a
       (1.8): 175, then 130
       capture registers
67     routed (1.8), sign-off 28    5df7aae  +37.6    0       +12.3   0         0    57,832  10,097
       with record, PASS
68     release 1.8, sign-off 29,    20be13f  +37.6    0       +12.3   0         0    57,832  10,097
       PASS
=====  ===========================  =======  =======  ======  ======  ========  ===  ======  ==========

Runs 47 to 54 were laid out without the Vt recovery stage, whose hook line
commit fe0808b dropped from the flow settings, so they kept every LVT cell
that the repairs chose. Commit a3d9079 put the stage back.

WNS and TNS are setup slack in ps at SS, hold the worst hold slack in ps at
FF over both modes; ``e`` marks the synthesis estimate and ``s`` a shift-mode
figure. Cells are synthesized (run 1), placed without taps and fill (runs 2
and 3) or placed as sign-off counts them. Cell area excludes the 9,738 um2
of macros. Overflow is that of global routing. Each routed run reached GDS.

Records
-------

- ``trial_netlist.rst``: runs 1 to 3, the first synthesis, the first full
  layout and the placed critical paths.
- ``reset_removal.rst``: runs 36 to 38, the datapath resets of release 1.3,
  the measurement on 1.2, the outline of the freeze and the first sign-off
  run on it, with ``reset_read_points.rst``, ``reset_cost_1_2.txt`` and
  ``signoff_run13_excerpt.txt``.
- ``signoff_runs.rst``: runs 4 to 9, the whole sign-off runs, their misses
  and the fixes that followed, with the IR-drop study.
- ``signoff_run6_excerpt.txt``: the verdict lines and selected items of the
  first passing run.
- ``release_runs.rst``: runs 10 to 12, the clean rebuild, the first release
  attempt and the release run of 1.0, run 24, the release run of 1.1, and
  run 35, the release run of 1.2, run 41, the record run of 1.3, run 42, its
  release run, runs 45 and 46 of 1.4, and run 56, the release run of 1.5.
- ``signoff_release_excerpt.txt``, ``signoff_release_1_1_excerpt.txt`` and
  ``signoff_release_1_2_excerpt.txt`` and
  ``signoff_release_1_3_excerpt.txt``: the verdict lines and selected items
  of the release runs of 1.0, 1.1 and 1.2.
- ``known_risk.rst``: the specification's known-risk paths, the functional
  headlines and the window-bus gate depth.
- ``hold_buffers.rst``: the hold buffers of the signed-off layout, what
  they serve, and the restitching trial (run 13).
- ``vt_mix.rst``: the Vt mix by flavour and unit, and the GDS check.
- ``views.rst``: the hand-off views and their check.
- ``release_1_1_runs.rst``: runs 14 to 23, the layouts of release 1.1 and
  the fixes that each decided.
- ``area_power_1_1.rst``: area and power of run 24 by unit and origin,
  its hold buffers, scan links and Vt, the baseline of the recovery.
- ``release_1_2_runs.rst``: runs 25 to 34, the area and power recovery of
  release 1.2, its clock targets and the record run.
- ``scan_stitching.rst``: two layouts with the chains stitched by clock
  group, against the 1.1 stitching, all three at four threads.
- ``vt_guard_1_3.rst``: runs 39 and 40, the Vt guard of 36 and 22 ps on
  the layout of release 1.3, and the decision for 22 ps.
- ``vt_recovery.rst``: the Vt recovery stage, its guard band from the gap
  between the flow's timing and the sign-off's, and its trials on the
  layout of release 1.1.
- ``eco_1_4_function.rst``: the ECO's patch and its extremes run, which
  fails on 1.3's RTL and routed netlist and passes on the patched RTL.
- ``eco_1_4_layout.rst``: the ECO's layout script on 1.3's database (run
  44), where its gate goes, and its timing before and after.
- ``survivors_1_4.rst``: why sign-off survivors 15 and 111 get no bench
  test, and the project checks that catch them.
- ``signoff_run16_excerpt.txt`` and ``signoff_run17_excerpt.txt``: the
  verdict lines and selected items of the record runs of 1.4 (runs 43, 44).
- ``signoff_release_1_4_lme_excerpt.txt`` and
  ``signoff_release_1_4_lme_eco_excerpt.txt``: the release run of 1.4 (run
  46), recorded with run 45 in ``release_runs.rst``.
- ``spares_check.rst``: the spare check on the routed layout and its
  failures on a layout without a channel island and without one spare cell.
- ``signoff_run20_excerpt.txt``: the verdict lines and selected items of
  sign-off run 20 (run 54), on a layout without the Vt stage.
- ``signoff_run21_excerpt.txt``: the same for sign-off run 21 (run 55), the
  record run of 1.5 with the Vt stage back.
- ``signoff_release_1_5_excerpt.txt``: the release run of 1.5 (run 56),
  recorded in ``release_runs.rst``.
- ``hold_buffers_1_5.rst``: runs 50 to 53, the hold buffers of the first
  layouts of 1.5 and the repair of missed ends only.
- ``poor_match_1_5.rst``: the poor-match frames of the patched bench, which
  fail on 1.5's RTL and routed netlist from a best SAD of 4,096 and pass at
  4,095, and the copy with threshold 4,095 that fails at 4,095.
- ``eco_1_6_layout.rst``: the ECO of 1.6 on 1.5's layout (runs 57 and 58),
  the spares taken, the rerouted nets and their layers, the masks, the
  timing through the tapped nets and a picture of the changed area.
- ``equiv_eco.rst``: the equivalence of the ECO's routed netlist with the
  patched RTL, the pairing of the spare flop, and the swapped select.
- ``signoff_run23_lme_excerpt.txt`` and ``signoff_run23_lme_eco_excerpt.txt``:
  the record run of 1.6 (run 58).
- ``signoff_release_1_6_lme_excerpt.txt`` and
  ``signoff_release_1_6_lme_eco_excerpt.txt``: the release run of 1.6 (run
  59), recorded in ``release_runs.rst``.
- ``reset_check_1_3.rst``: the core reset check on a 256x208 frame and the
  memory port check of its four-state runs, with their failures on bad
  inputs and what they leave out.
- ``trial_1_7.rst``: the trial at 800 ps (runs 60 to 62), the worst setup by
  path class at placement, after the clock tree and at global routing, the
  setting that release 1.7 takes, the RTL frozen without a change and the Vt
  guard measured on the new layout.
- ``signoff_run26_excerpt.txt``: the record run of 1.7 (run 64), whose
  figures ``signoff.csv`` holds.
- ``signoff_release_1_8_excerpt.txt``: the release run of 1.8 (run 68),
  recorded in ``release_runs.rst``.
- ``signoff_release_1_7_excerpt.txt``: the release run of 1.7 (run 65),
  recorded in ``release_runs.rst``.
- ``faults_1_8.rst``: the two faults of 1.7's RTL mended for 1.8, the enable
  race that fails on the old RTL, the crossing check that fails on its
  netlist, and the clock-tree stops of run 66.
- ``ci_routed_timing.rst``: the flow gate's timing of the detail-routed
  database, on a routed layout and on a copy made to fail.
- ``signoff_run28_excerpt.txt``: the record run of 1.8 (run 67), whose
  figures ``signoff.csv`` holds.
- ``first_access_probe.rst`` and ``first_access_probe.patch``: two probes
  of the core reset check, which show that its rule for the access after a
  core reset fails on a reset between two ``pclk`` edges that the interface
  allows.
