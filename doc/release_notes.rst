Latur-LME release notes
=======================

Latur-LME is released as a commit of the flat block ``lme``. A release is
signed off by its release run, one ``make signoff SIGNOFF_FLAGS=--release``
from a new clone of the release commit into an empty build folder, beside the
specification's locked files. The run must end in ``SIGNOFF PASS`` at the
release bars with every own check of the project passing. Its record check
compares the run's figures with ``runs/signoff.csv``, which the release's
record run writes with ``--record``.

Sign-off runs are numbered in the order they were made. The runs table
(Runs) numbers every flow run, and its row is given beside each sign-off run.
A run named by its number alone is that row of the runs table.
Slacks are at the stated corner with the sign-off extraction, 5% OCV and the
specification's uncertainty.

=======  ======================  ==========  ===================================  ===============================
Release  Commit                  RTL frozen  Release run                          Record run
=======  ======================  ==========  ===================================  ===============================
1.8      20be13f                 33a58c1     sign-off 29, row 68, 33 min          sign-off 28, row 67, 5df7aae
1.7      f0dc606                 a807ff1     sign-off 27, row 65, 20 min          sign-off 26, row 64, 8b55e42
1.6      edc494c                 4445d0b     sign-off 24, row 59, 51 min          sign-off 23, row 58, aaf123e
         (ECO on 1.5's layout)
1.5      d6184f3                 4445d0b     sign-off 22, row 56, 22 min          sign-off 21, row 55, a3d9079
1.4      4af4f41                 45f6a79     sign-off 18 and 19, row 46,          sign-off 16 and 17, rows 43, 44
                                             46 min
1.3      523be33                 45f6a79     sign-off 15, row 42, 21 min          sign-off 14, row 41, 2526bc1
1.2      e3e31ed                 c9b0146     sign-off 12, row 35, 47 min          sign-off 11, row 34, 26ede51
1.1      6a5a5e7                 c9b0146     sign-off 10, row 24, 52 min          none as a whole run (see 1.1)
1.0      58ced96                 c9911da     sign-off 9, row 12, 46 min           sign-off 6, row 9, 70281ae
=======  ======================  ==========  ===================================  ===============================

Each release was signed off under the die-area goal of its outline in the
specification's limits, and each release commit carries those limits:

===========  =====  ==================  ===================  ============
Releases     Rows   Die                 Die-area goal        Die area
===========  =====  ==================  ===================  ============
1.0 to 1.2   457    246.78 x 123.39 um  at most 30,451 um2   30,450.2 um2
1.3 to 1.8   453    244.62 x 122.31 um  at most 29,920 um2   29,919.5 um2
===========  =====  ==================  ===================  ============

Tags
----

The repository as delivered carries no tags, so each release is named by its
commit. These commands, run in a clone, tag every release:

.. code-block:: text

   git tag v1.0 58ced96
   git tag v1.1 6a5a5e7
   git tag v1.2 e3e31ed
   git tag v1.3 523be33
   git tag v1.4 4af4f41
   git tag v1.5 d6184f3
   git tag v1.6 edc494c
   git tag v1.7 f0dc606
   git tag v1.8 20be13f

An older release commit carries the limits that it was signed off under, so
it fails the lock and die-area checks of the present limits.

Release 1.8
-----------

Release 1.8 is commit 20be13f, a new all-layer layout of the block at the
speed grade of 1.7 with two faults of 1.7's RTL mended. The RTL is frozen at
33a58c1. The outline, pins, pin order, supply straps, feed points, port
budgets, modes and constraints are those of 1.7, and the sign-off's freeze
finds ports, pins, pin order and outline unchanged against 1.6. The
specification's locked files now hold the limits of ``lme`` and of the
16-column derivative ``lme_c16`` alone, so the bench and model are the
project's own.

- A ``tuser`` beat between frames that transferred on the edge on which a
  change of ``CTRL.ENABLE`` to 0 reached the core copy, or on the edge after
  it, opened no frame, and the rest of its frame was dropped. ``tready`` was
  registered from the copy of the cycle before, while the beat was
  classified with the copy of the cycle after its transfer. The pixel input
  now keeps the copy that set ``tready`` and carries it with every beat, and
  the frame opens with it, also after a closing frame. The bench's enable race
  (Latur-LME verification, Enable race) fails on 1.7's RTL at E and passes.
- ``rst_n`` cleared the ``pclk`` copy of the core state at once, and the copy
  fed D and enable pins of the APB block and of both handshakes, so those
  registers could take different values of it at one edge.
  ``lme_state_sync`` adds two ``pclk`` stages without the clear, and the
  access crossing's response register loses its reset, because the core
  clears the acknowledge from the third ``clk`` edge while the ``pclk`` side
  can still take the response of an acknowledge that it saw. The reset
  crossing entries of the sign-off configuration name their targets, with
  four stages for this copy, and the crossing check fails on 1.7's
  synthesized netlist and passes (runs record Release 1.8 faults).
- The requirements' solver loop, counted from a vertex's earliest state read,
  is not met and stands in ``signoff/pending`` (README, Open items).
- CI times the detail-routed database with extracted parasitics, setup at SS
  and hold at FF in both modes (``make routed-timing``), in place of the
  global-route estimate (runs record CI's flow test on the routed database).

Runs
~~~~

===================================  =================  ====================  ==================================================
Sign-off run                         Runs row           Commit                Outcome
===================================  =================  ====================  ==================================================
29 (release)                         68                 20be13f               ``SIGNOFF PASS lme: 30 passed`` at the release
                                                                              bars, freeze 4 of 4, lock 2 of 2, record 17 of 17,
                                                                              mutants 29 of 30, every own check passing, 33 min
28 (record)                          67                 5df7aae               ``SIGNOFF PASS lme: 29 passed``, freeze 4 of 4,
                                                                              goals 6 of 6, lock 3 of 3, 15 figures written to
                                                                              ``runs/signoff.csv``, every own check passing
none (make signoff stopped in its    67                 2bdfa33, ff660fa      ``make check-reset`` and ``check-reset-wide``
own checks, twice)                                                            failed on the accesses that the new window moved;
                                                                              the check was mended in ff660fa and 5df7aae
flow stopped in the clock tree       66                 c63bfe7               the capture registers' pattern matched the new
(twice)                                                                       carried copy
===================================  =================  ====================  ==================================================

Figures
~~~~~~~

From the record runs, sign-off run 28 for 1.8 and run 26 for 1.7:

====================================  ======================  ======================
Figure                                1.7                     1.8
====================================  ======================  ======================
Setup at SS, register paths           +38.4 ps                +37.6 ps
Setup at SS, input ports              +44.7 ps                +41.5 ps
Setup at SS, output ports             +77.5 ps                +84.3 ps
Setup at SS, into the memories        +43.6 ps                +42.0 ps
Hold at FF, func and shift            +8.3 ps and +8.4 ps     +12.3 ps and +12.3 ps
Scan shift setup at SS                +4.39 ns                +4.37 ns
Window bus                            +389.4 ps, one cell     +396.5 ps, one cell
Column adder tree                     +38.8 ps                +39.1 ps
Cross-column minimum                  +40.2 ps                +38.5 ps
Solver loop stages                    +39.8 ps                +39.3 ps
Standard cells at TT                  46.51 mW                47.45 mW
Block at TT                           181.72 mW               182.52 mW
Static drop, VDD and VSS              2.28% and 2.42%         2.29% and 2.42%
Cells, RVT, LVT and SLVT              114,293, 6,739, 0       114,653, 6,519, 0
Cell area with the spares             10,034.5 um2            10,096.7 um2
Hold buffers                          942                     833
Synthesized cells                     51,124                  51,069
Registers of the RTL                  14,161                  14,207
Hand-off views, error against flat    2.38 ps, models 0.56    3.60 ps, models 0.95
====================================  ======================  ======================

The carried copy adds 44 registers with reset to the pixel input and drops
the 44 of the pending copy, and the core-state copy two flops. With the
drop scaled as for 1.7, it is at most 2.49% on VDD and 2.63% on VSS.

CI on the release commit 20be13f, a clean clone with an empty ``HOME`` beside
the locked files, passed its seven tests in 22 min 43 s, 13 min 37 s of it
in the sign-off step (7 min 8 s on 1.7's release commit). The cause of the
longer sign-off step was not measured.

Open items
~~~~~~~~~~

``signoff/pending`` holds the solver loop under the project's own key
``check-memory``. The other open items of 1.7 stay (README, Open items).

Release 1.7
-----------

Release 1.7 is commit f0dc606, a new all-layer layout of the block at a faster
speed grade, ``clk`` at 800 ps (1.25 GHz) at SS with hold at FF, 25 ps of
setup and 10 ps of hold uncertainty and 5% OCV (specification, Clocks, resets
and crossings). One instance gives 99.7 frames/s at 1920x1080, where 1.15 GHz
gave 91.8. The function is that of release 1.6: the poor-match rule is in the
RTL, its flag loaded behind the block result's clock gate like every other
pipeline enable, and the RTL is frozen at a807ff1 with no other change. The
layout is a drop-in for the ISP top: the outline, pins, pin order, supply
straps, feed points, the port budgets in ps, the modes and the scan chains are
those of 1.6. ``pclk`` and scan shift stay at 100 MHz.

The specification's locked files now hold the bench and model of 1.6 with
the poor-match frames, taken into ``tb/`` and ``model/`` in a807ff1, and no
longer hold the ECO's limits. The ECO configuration of 1.6 (``lme_eco``,
``eco/``, its make rules and CI test) retired, and 1.6 stays buildable from
edc494c. The sign-off's ``[frozen]`` table compares ports, pins, pin order
and outline with ``signoff/lme_1_6_outline.def``, the header, die, rows, 19
macros and 313 pins of 1.6's final DEF written by ``scripts/outline_def.py``
(``make outline-def``). The macros are in it because the freeze refuses a
start without cells.

Runs
~~~~

===================================  =================  ====================  ==================================================
Sign-off run                         Runs row           Commit                Outcome
===================================  =================  ====================  ==================================================
27 (release)                         65                 f0dc606               ``SIGNOFF PASS lme: 30 passed`` at the release
                                                                              bars, freeze 4 of 4, lock 3 of 3, record 17 of 17,
                                                                              every own check passing, 20 min
26 (record)                          64                 8b55e42               ``SIGNOFF PASS lme: 29 passed``, freeze 4 of 4,
                                                                              goals 6 of 6, lock 3 of 3, 15 figures written to
                                                                              ``runs/signoff.csv``, every own check passing,
                                                                              17 min
25                                   63                 16f67ee               every check passing but the record, which held
                                                                              1.6's figures
partial runs (slack, power, size)    60 to 62           6b726f1, fdc99ea      the trial at 800 ps, the 30 ps setting and a Vt
                                                                              guard of 23 ps (runs record Trial at 800 ps)
===================================  =================  ====================  ==================================================

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` from a new
clone of the release commit beside the specification's locked files into an
empty build folder (``runs/release_runs.rst``). It rebuilt the layout of the
record run byte for byte. On a checkout of 1.6 (edc494c) beside the same
locked files, ``signoff lock`` fails on the three files that 1.6 patched
(``3 of 11 locked files are missing or changed: model/lme_model_pkg.sv,
tb/lme_tb.sv, tb/lme_tb_pkg.sv``).

Closure at 800 ps
~~~~~~~~~~~~~~~~~

The trial took 1.6's RTL with the rule through synthesis, placement, the
clock tree and global routing at full size and timed each stage at SS by path
class with ``make trial-report``. With the flow settings of 1.6 every class
met +23 ps at global routing, and sign-off gave +22.9 ps on the register
paths. The flow lost 5.4 ps of its global-route slack in detailed routing,
so setup is now repaired with 30 ps in hand instead of 20. Every class then
met +33.5 ps at global routing, sign-off gave +38.4 ps, and the layout took
fewer LVT cells (6,739 against 7,108) and less power. No path needed an RTL
change, so the list of RTL changes is empty and the 150 um2 allowed for them
is unused. Utilization after the floorplan rose from 65.96% to 66.24%,
within half a point of 66%, because synthesis at 800 ps chose larger cells
(about 78 um2).

The memory clock advance stays 70 ps: the paths into the macros' inputs keep
+43.6 ps at SS, and hold there needs one buffer (specification, Window read
path). The clock tree reaches the registers in 335.5 to 370.9 ps (mean 360.0
ps, skew 35.4 ps) and the macros 60 to 75 ps ahead of their readers (``make
check-clocks``). The Vt stage's guard was measured again with ``make
timing-gap``: the flow is at most 2.15 ps optimistic under 200 ps at
sign-off, so 23 ps would keep the target. A finish stage at 23 ps saved
0.03 mW of standard-cell power for 13 to 16 ps of margin, so the stage keeps
36 ps. Hold is repaired where it arises, as since 1.5: the memories'
advance, the capture registers' 10 ps advance and repair of the ends that
miss alone. The 942 hold buffers (1,012 in 1.6) serve mostly the pixel
inputs (471 buffers on 130 ends).

The sign-off's power check runs the workload at the constraints' period,
and its static drop adds the specification's macro figures, which name no
clock, to the macros' own Liberty power at that period. Drop is linear in
the currents, so with the macro figures scaled by 1.25/1.15 it is at most
the sign-off's drop times 1.087: 2.48% on VDD and 2.63% on VSS, under the
limit of 3% (specification, Power, clock tree and test).

Figures
~~~~~~~

From the record runs, sign-off run 26 for 1.7 and run 23 for 1.6:

====================================  ======================  ======================
Figure                                1.6, at 869 ps          1.7, at 800 ps
====================================  ======================  ======================
Setup at SS, register paths           +37.4 ps                +38.4 ps
Setup at SS, input ports              +43.3 ps                +44.7 ps
Setup at SS, output ports             +98.9 ps                +77.5 ps
Setup at SS, into the memories        +39.8 ps                +43.6 ps
Hold at FF, func and shift            +11.7 ps                +8.3 ps and +8.4 ps
Scan shift setup at SS                +4.39 ns                +4.39 ns
Window bus                            +461.1 ps, one cell     +389.4 ps, one cell
Column adder tree                     +39.6 ps                +38.8 ps
Cross-column minimum                  +42.3 ps                +40.2 ps
Solver loop, 10 cycles                +41.0 ps                +39.8 ps
Standard cells at TT                  43.23 mW                46.51 mW
Block at TT                           170.40 mW               181.72 mW
Static drop, VDD and VSS              2.13% and 2.26%         2.28% and 2.42%
Cells, RVT, LVT and SLVT              115,455, 4,996, 0       114,293, 6,739, 0
LVT area and leakage at TT            648.0 um2, 0.0034 mW    1,022.1 um2, 0.0049 mW
Cell area with the spares             10,005.6 um2            10,034.5 um2
Hold buffers                          1,012                   942
Synthesized cells                     50,753 (patched RTL)    51,124
Hand-off views, error against flat    1.86 ps, models 0.87    2.38 ps, models 0.56
====================================  ======================  ======================

Changes
~~~~~~~

=================================================  ==============================================
Change                                             Gain and cost
=================================================  ==============================================
Bench and model of 1.6 taken from the locked       the rule and its frames without a patch; the
files, the rule in the RTL, the ECO retired        lock check compares 11 files
``clk`` at 800 ps from one constraints variable    the grade; the reset and crossing bounds
that the one-period bounds follow                  follow it
Setup repaired with 30 ps in hand                  +38.4 ps at sign-off against +22.9, 0.57 mW
                                                   less, 369 fewer LVT cells
Freeze of 1.6's ports, pins, pin order and         the drop-in checked by the sign-off
outline
``make global-route``, ``make trial-report``,      stage timing by path class and the Vt guard
``make timing-gap``                                on each layout
``.ci/run`` stops when ``FLOW_HOME`` is unset      a message that names it, instead of a failed
                                                   platform set-up
=================================================  ==============================================

``.ci/run`` with ``FLOW_HOME`` unset printed ``ci: FLOW_HOME is not set; it
must name the folder of the layout flow's Makefile`` and exited with 1. CI on
113c421, the commit that retired the ECO, passed its seven tests in 12 min
3 s, and CI on the release commit f0dc606, a clean clone with an empty
``HOME`` beside the locked files, passed them in 12 min 40 s. A first CI run of that change failed ``make check-spares``, because the
specification's island table still held 1.5's unit islands (up to 6.7 um
off), and the table written again from that layout went into the change.

Open items
~~~~~~~~~~

Release 1.7 has no ``signoff/pending``. The items of 1.6 that were about the
ECO (M1 outside the freeze, the flop renames of ``make equiv-eco`` and the
DRC windows of the changed area) went with it. New in 1.7: the freeze takes
port directions from a Verilog netlist, where a bus has one direction, so
one bus bit of the other direction would not be seen, and its cell and net
figures are counted against the partial start and compare nothing. The
other open items of 1.6 stay (README, Open items).

Release 1.6
-----------

The files and make rules of the ECO named in this section are those of commit
edc494c, and release 1.7 retired them. Release 1.6 is commit edc494c. It adds
the poor-match rule to the routed and filled layout of release 1.5 as a
metal-only ECO: a block whose best SAD is 4,096 or more gets confidence 0 and
keeps its vector (specification of release 1.6, Ranking and confidence, and
Poor-match ECO). The checkout's RTL stays that of 1.5, frozen at 4445d0b, and
``make final`` rebuilds 1.5's ``synth.v``, ``final.def``, ``final.v`` and
final database byte for byte. The change to the
RTL, the model, the bench and the reset list is ``eco/poor_match.patch``,
applied to a copy under the build folder, from which the ECO's configuration
``signoff/lme_eco.toml`` takes its design and synthesized netlist. The
specification's locked files hold ``signoff/lme_eco.limits.toml`` again, equal
to ``lme``'s limits, taken in 5a343c5. ``make signoff`` builds 1.5's layout
and the ECO on it and runs the views, the own checks and the sign-off of both
configurations.

Runs
~~~~

===================================  =================  ====================  ==================================================
Sign-off run                         Runs row           Commit                Outcome
===================================  =================  ====================  ==================================================
24 (release)                         59                 edc494c               ``SIGNOFF PASS lme: 29 passed`` and
                                                                              ``SIGNOFF PASS lme_eco: 30 passed`` at the release
                                                                              bars, lock 2 of 2, record 17 of 17 for each, every
                                                                              own check passing, 51 min
23 (record)                          58                 aaf123e               ``SIGNOFF PASS lme: 28 passed`` and
                                                                              ``SIGNOFF PASS lme_eco: 29 passed``, lock 2 of 2,
                                                                              15 figures of each written to
                                                                              ``runs/signoff.csv``, every own check passing,
                                                                              34 min
partial runs of ``lme_eco``          57                 7ab42cd               freeze, slack, routing, decks, timing and power
                                                                              checks on the ECO's layout, all passing but the
                                                                              freeze of M1 (see Masks)
===================================  =================  ====================  ==================================================

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` from a new
clone of the release commit beside the specification's locked files into an
empty build folder (``runs/release_runs.rst``). It rebuilt the layouts of the
record run, 1.5's and the ECO's, byte for byte.

The ECO
~~~~~~~

Eight cells of island x3y4, the nearest to the ``best_sad`` registers
(4.43 um), were taken: two NAND2 and an OR2 form the OR of
``best_sad[15:12]`` from the registers' QN, an INV gives ``block_done``, an
AO22 selects the new value or the held one, a spare scan flop holds the flag,
an INV gives it back to the AO22, and an AND2 gates the keep term of 1.5's
eight confidence gates (``_021392_``) with the flag's inverse. The flop keeps
its clock, scan enable and chain place, so its QN also drives the next scan
input. The list is ``eco/spares_taken.txt``, and the island table shows it.

The 16 nets whose pins changed, seven of them new, were routed in a scratch
session from 1.5's DEF in which every other net was held as special wiring,
on M2 to M4 alone: 92 um of wire and 203 vias, with no violation. Every
touched net of 1.5 used only M2 to M4 and V1 to V3, so each was rerouted
whole. The ECO's database took the wiring net by net, and the flow's report,
netlist and GDS steps ran on it (runs record Poor-match ECO of release 1.6:
layout).

Masks
~~~~~

Six masks changed: V1, M2, V2, M3, V3 and M4, inside a box of 9.1 x 17.0 um
around the island. ``make eco-masks`` compares every layer of the two GDS
files and found the base layers, M1, and V4 to M9 unchanged. The sign-off's
freeze counts the M1 enclosure of each new V1 via as a change of M1 (16
changes, one on each rerouted net), so ``signoff/lme_eco.toml`` freezes V4
to V9 and M5 to M9 with ports, pins, pin order, outline, clock tree,
placement and base layers, and the GDS comparison holds M1.

Changes
~~~~~~~

=================================================  ==============================================
Change                                             Gain and cost
=================================================  ==============================================
Poor-match rule as a patch of the RTL, model,      the function of 1.6 beside 1.5's checkout;
bench and reset list (6ecac28), with two frames    the blocks from 4,096 fail on 1.5's RTL and
of blocks of best SAD 4,095 to 32,768 in the       netlist, and 4,095 fails only on a copy with
extremes run                                       threshold 4,095. Cost: 39,218 bench cycles
                                                   (3.0%)
The ECO's layout stages (7ab42cd): connections by  eight spares used, no cell added, 16 nets
query, a scratch route with the other nets held,   rerouted on M2 to M4, six masks changed
the wiring copied into the routed database
``make eco-timing``, ``make eco-masks`` and        setup and hold before and after through the
``make eco-picture``                               tapped nets, every mask compared, the changed
                                                   area drawn
``make check-spares`` with the list of taken       the taken cells held to their use and the flop
spares, and ``check-spares-eco-faults``            to its chain place, every other spare to the
                                                   1.5 rules; fails with the list emptied or short
``make equiv-eco`` and ``equiv-eco-fault``         the ECO's netlist proved equal to the patched
                                                   RTL in 11 s, the spare flop renamed to the
                                                   flag's register in the tool's copy; the copy
                                                   with the AO22's select swapped is not proved
``make check-poor-match-1-5``                      the three cases of the poor-match blocks on
                                                   every sign-off
Second configuration in ``make signoff`` and CI    both configurations signed off in one run; CI
                                                   counts eight tests
=================================================  ==============================================

Figures
~~~~~~~

Both columns come from the record run, sign-off run 23, with the own checks
on its layouts. Placed cells and cell area count the logic and the spares.

==================================  ======================  ======================
Figure                              1.5, sign-off 23        1.6 ECO, sign-off 23
==================================  ======================  ======================
Synthesized cells                   50,351                  50,753 (patched RTL)
Placed cells                        57,453                  57,453
Spare cells taken                   none                    8 of 1,140
``cell_area_um2``                   10,005.6                10,005.6
Wire length, um                     422,165                 422,213
Nets rerouted                       n/a                     16
Setup at SS, ps                     +38.6                   +37.4
Register paths at SS, ps            +38.6                   +37.4
Input ports at SS, ps               +43.1                   +43.3
Output ports at SS, ps              +99.1                   +98.9
Into the memories at SS, ps         +39.8                   +39.8
Into the confidence bits at SS, ps  +55.0                   +54.4
Scan shift setup at SS, ns          +4.39                   +4.39
Hold at FF, ps                      +11.7                   +11.7
Hold buffers                        1,012                   1,012
Power at TT, total, mW              170.40                  170.40
Standard cells at TT, mW            43.23                   43.23
IR drop, VDD and VSS                2.13%, 2.26%            2.13%, 2.26%
RVT, LVT, SLVT cells                115,455, 4,996, 0       115,455, 4,996, 0
Coverage, lines and branches        99.7%, 99.4%            99.7%, 99.4%
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Cross-column minimum, ps            +42.3                   +42.3
Running-best compare, ps            +43.7                   +43.1
Hand-off port error, model error    1.86 ps, 0.87 ps        1.86 ps, 0.87 ps
==================================  ======================  ======================

The worst setup path at SS runs from ``best_second[0]`` through the block
difference's adder to ``block_difference[14]`` in both layouts. It touches no
tapped net and lost 1.2 ps in two adder cells and a hold buffer beside the
new wiring. The running-best compare, which the ``best_sad`` nets feed, lost
0.6 ps. The ECO's power at TT equals 1.5's to 0.01 mW, and the power split
is 1.5's: clock network 9.14 mW, sequential 21.84 mW and combinational
12.25 mW. CI on the release commit edc494c, a clean clone with an empty
``HOME`` beside the specification's locked files, passed all eight tests in
19 min 23 s.

Known weaknesses
~~~~~~~~~~~~~~~~

- The sign-off's freeze cannot hold M1 in a metal-only change that adds V1
  vias, so M1 rests on the GDS comparison.
- ``make equiv-eco`` proves the ECO only with the spare flop renamed to the
  flag's register in its copy of the netlist. On the copy with the AO22's
  select swapped the equivalence tool ends with no answer (exit 2), not with
  a named difference, so the fault target shows a refused proof. The
  sign-off's equiv and rtl checks prove the ECO's netlist without a setting.
- The enable of ``poor_match`` is not visible at the ports: a copy that loads
  the flag in every cycle passes the bench, and a mutant of that enable would
  survive. Only the two new frames hold blocks that the rule changes.
- The sign-off's DRC deck checks 65 of 325 windows. In the record and
  release runs three of them cover most of the changed area, but not the
  island's strip and the confidence gates' column. Two runs of the drc check
  alone with seeds 2 and 3, outside ``make signoff``, covered the rest and
  passed (runs record Poor-match ECO of release 1.6: layout).
- ``make check-spares`` reads connectivity, so what a taken cell computes is
  left to the equivalence checks.
- Release 1.5's weaknesses hold: survivors 15 and 111, the rtl check's 32
  compare points on random cycles, the channel islands' reach, and the older
  weaknesses of the bench, the reset checks, hold repair, the hand-off files
  and the macros.

Release 1.5
-----------

Release 1.5 is commit d6184f3. It is a new layout of the block
on the 453-row outline of 1.3, with the edge rule of release 1.4 in the RTL
and islands of spare cells over the standard-cell area, so that a fix after
tape-out can be made in the metal layers alone. The RTL is frozen at 4445d0b,
where the rule moved from 1.4's patch into ``lme_best``, the reference model
and the extremes run (specification, Floorplan, and Ranking and confidence).
The ECO configuration of 1.4, its locked limits, the patch flow and the ECO's
CI test left the project at bafa540, since the specification's locked files
hold ``signoff/lme.limits.toml`` alone, and commit 4af4f41 keeps them.
``make signoff`` runs the one configuration ``signoff/lme.toml`` again, whose
goals now hold release 1.5's targets beside the locked goals: setup slack at
least 20 ps, hold slack at least 0 and cell area, spares included, at most
10,284.6 um2.

Runs
~~~~

===================================  =================  ====================  ==================================================
Sign-off run                         Runs row           Commit                Outcome
===================================  =================  ====================  ==================================================
22 (release)                         56                 d6184f3               ``SIGNOFF PASS lme: 29 passed`` at the release
                                                                              bars, lock 2 of 2, record 17 of 17, every own
                                                                              check passing, 22 min
21 (record)                          55                 a3d9079               ``SIGNOFF PASS lme: 28 passed``, lock 2 of 2,
                                                                              goals 5 of 5, 15 figures written to
                                                                              ``runs/signoff.csv``
20                                   54                 760e455               ``SIGNOFF PASS lme: 28 passed``, on a layout
                                                                              without the Vt stage
===================================  =================  ====================  ==================================================

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` from a new
clone of the release commit beside the specification's locked files into an
empty build folder. The record run, sign-off run 21, is the layout of
a3d9079 with the project's own checks on it. Commit fe0808b, which set the
Vt guard back to 36 ps, also dropped the Vt stage's hook from the flow
settings by mistake, so the layouts of runs 47 to 54, sign-off run 20 among
them, kept 12,004 LVT cells with timing. Commit a3d9079 restored the stage,
and since 3755cb4 ``make check-vt`` fails a layout whose LVT cells are not on
the stage's list of kept cells. Runs 50 to 53 settled the hold repair (Hold
buffers of release 1.5). The spare check and its damaged copies are recorded
in Spare-cell check, on the first layout with spare islands (55 islands on an
8 x 5 grid, where the farthest logic cell stood 29.484 um from an island).

Changes
~~~~~~~

=================================================  ==============================================
Change                                             Gain and cost
=================================================  ==============================================
Edge rule in the RTL of ``lme_best``, the model    the function of 1.4 without a patch or a
and the extremes run, and a new RTL freeze on      second configuration, 50,351 synthesized
1.3's outline (4445d0b)                            cells, 65.96% after the floorplan on 453 rows
60 spare islands of 19 RVT cells, FIRM and         a fix after tape-out in M2 to M7 and V1 alone,
dont_touch: a 9 x 5 grid, the far ends of ten      every logic cell within 28.62 um of an island.
channels between macros and five control units     Cost: 1,140 cells, 137.3 um2 (1.392% of the
(d8ce508, 6a94ca7)                                 logic cells), 120 more flops in the chains
                                                   (1,188 or 1,189 a chain) and 0.168 mW of
                                                   clock power at TT
Grid of 9 x 5 points at 26.94 and 24.03 um in      4 um of the 30 um reach kept for the snap to
place of 8 x 5                                     free sites: the farthest logic cell 29.484 um
                                                   from an island on 8 x 5 (817588e), 28.62 um
                                                   in the record run. Cost: 5 islands, 11.4 um2
Scan stitching after the global placement with     the unit islands stand where the units end,
the pins, in place of the first one without        and the spare flops are stitched with the
them, after the islands are placed, and a          others. The first order put the APB island at
buffer beside every scan pin                       the south edge, far from its registers
Hold repair mends only the ends that miss          hold buffers 2,108 to 1,012 (run 50 against
(760e455)                                          the record run), sign-off hold +11.7 ps
Vt guard of 36 ps again, in place of 22 ps         register-path and input-port setup margin of
(fe0808b), with the Vt stage's hook restored       1.1 and 1.2 kept, 4,996 LVT cells left. Cost:
(a3d9079) and ``make check-vt`` holding every      0.030 mW at TT on the layout of 1.3
LVT cell to the stage's list (3755cb4)
Goals of setup slack at least 20 ps, hold slack    the sign-off itself fails a layout below the
at least 0 and cell area at most 10,284.6 um2      release's timing and area targets
(3badb6e)
``make check-spares``,                             islands, mix, tie nets, spare flops, area and
``make check-spares-faults`` and                   reach held to the specification, in CI after
``make spare-table``                               the route and in ``make signoff``, seen to
                                                   fail on a copy without ch0 and one without
                                                   ``spare_x2y2_xor0``
``make power-split``                               standard-cell power by clock network,
                                                   sequential and combinational cells with the
                                                   spares named apart, failing at 44.85 mW
ECO configuration, patch flow and the ECO's CI     one configuration and one layout, and CI keeps
test removed (bafa540, bb6ad74)                    seven tests, with ``make check-spares`` in
                                                   place of the ECO's sign-off test
``make picture`` draws the README's picture from   the islands show in magenta
1.5's layout
=================================================  ==============================================

Figures
~~~~~~~

The 1.4 column gives the ECO configuration's record run, sign-off run 17,
whose figures its release run repeated, with the power split of run 40 on the
same routed wires of 1.3, since the 14 cells of the ECO draw 3.5 nW. The 1.5
column gives the record run, sign-off run 21, with the project's checks on
its layout: the setup groups from its timing table at SS, the known-risk
paths and hold buffers from ``make risk-report``, the power split from
``make power-split`` and the view errors from ``make views``. Placed cells
and cell area count the logic and the spares.

==================================  ======================  ======================
Figure                              1.4 ECO, sign-off 17    1.5, sign-off 21
==================================  ======================  ======================
Synthesized cells                   50,351 (patched RTL)    50,351
Placed cells                        57,823                  57,453
Spare cells, area                   none                    1,140, 137.3 um2
``cell_area_um2``                   9,957.3                 10,005.6
Die area, um2                       29,919.5                29,919.5
Utilization, routed                 68.2%                   68.4%
Wire length, um                     417,503                 422,165
Setup at SS, ps                     +24.6                   +38.6
Register paths at SS, ps            +24.6                   +38.6
Input ports at SS, ps               +31.1                   +43.1
Output ports at SS, ps              +70.4                   +99.1
Into the memories at SS, ps         +36.7                   +39.8
Scan shift setup at SS, ns          +4.43                   +4.39
Hold at FF, ps                      +12.7                   +11.7
Hold buffers                        1,705                   1,012
Power at TT, total, mW              169.74                  170.40
Standard cells at TT, mW            42.629                  43.23
Clock network, mW                   8.447 (run 40)          9.14
Sequential cells, mW                21.615 (run 40)         21.84
Spare flops among them, mW          none                    0.168
Combinational cells, mW             12.567 (run 40)         12.25
Spare gates and ties among them     none                    under 0.001 mW
IR drop, VDD and VSS                2.12%, 2.24%            2.13%, 2.26%
RVT, LVT, SLVT cells                118,103, 4,077, 0       115,455, 4,996, 0
Scan chain length, flops            1,178 or 1,179          1,188 or 1,189
Farthest logic cell from an island  n/a                     28.62 um
Coverage, lines and branches        99.7%, 99.4%            99.7%, 99.4%
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Window bus, ps                      +440.5                  +461.1
Column adder tree, ps               +24.6                   +39.6
Cross-column minimum, ps            +31.2                   +42.3
Solver loop, ps                     +27.6                   +41.0
Hand-off port error, model error    1.39 ps, 0.99 ps        1.86 ps, 0.87 ps
==================================  ======================  ======================

The setup margin grew with the Vt guard of 36 ps, by 14.0 ps on the register
paths and 12.0 ps on the input ports against 1.4, and the standard cells draw
0.60 mW more at TT, of which 0.168 mW in the spare flops' clock pins. The
worst hold path runs from ``scan_in[8]`` to a scan input in the solver at
+11.7 ps. ``make equiv`` proved ``final.v`` equal to the RTL in 12 s, and
every own check passed on the layout of the record run. CI on the release
commit d6184f3, a clean clone with an empty ``HOME`` beside the
specification's locked files, passed all seven tests in 12 min 6 s.

Known weaknesses
~~~~~~~~~~~~~~~~

- No metal-only fix has been made with the spares. The mix follows the late
  fixes that the specification lists, and the reach and area were measured,
  but no fix has been routed to an island and signed off.
- ``make check-spares`` reads connectivity, masters, placement status and
  positions. It does not time the spare flops, check that the tie nets are
  routed, or check an island's shape beyond its centre.
- Each channel island on this floorplan stands about 11 um from a grid
  island that moved into the same channel off a macro, so the ten channel
  islands (190 cells, 22.9 um2) add little reach. Without ch0 the reach still
  holds. They stay, because the specification places one at the far end of
  every channel longer than 30 um.
- Sign-off survivors 15 and 111 survive the draw of 1.5 again. Neither
  changes an output port while ``scan_en`` is low, so the bench has no test
  for them, and ``make check-memory`` and ``make check-reset`` catch them.
- The sign-off's rtl check rests 32 of 44,895 compare points on random
  cycles, not on a proof. ``make equiv`` proves the whole netlist.
- Release 1.3's weaknesses of the bench, the memory probes, the core reset
  check on the RTL alone, hold repair with plain buffers, the flow's own
  bounds on the reset and scan inputs, the hand-off files, the macro abstract
  and the macros' typical views still hold.

Release 1.4
-----------

Release 1.4 is commit 4af4f41. It added one functional change to release
1.3 as an ECO on 1.3's routed and filled database: a block whose best vector
has a component on the edge of the search range (``dx`` or ``dy`` at -24 or
+23) gets confidence 0 and keeps its vector, because its true minimum can lie
outside the window (specification, Ranking and confidence). The RTL, bench,
model and scripts of 1.3 were unchanged in its checkout, and ``make final``
rebuilt 1.3's layout byte for byte. The change was held as the patch
``eco/edge_confidence.patch``, which ``make eco-source`` applied to a copy
under the build folder, and the layout change was ``eco/layout.tcl``
(specification of release 1.4, Edge-confidence ECO). The ECO had its own
sign-off configuration, ``signoff/lme_eco.toml``, under locked limits equal
to ``lme``'s, with a ``[frozen]`` table on 1.3's final layout and the ECO's
goals. Release 1.5 took the rule into the RTL, and these files left the
project.

Runs
~~~~

========================  =========  =======  ==================================================
Sign-off run              Runs row   Commit   Outcome
========================  =========  =======  ==================================================
18 and 19 (release)       46         4af4f41  ``SIGNOFF PASS lme: 29 passed`` and ``SIGNOFF PASS
                                              lme_eco: 30 passed``, release true, lock 2 of 2
                                              in each, frozen 6 of 6, record 17 of 17 in each,
                                              every own check passing, 46 min
none (attempt)            45         2eccfa2  stopped in ``make check-floorplan``, which still
                                              read the feed points from ``signoff/lme.toml``
17 (record, ``lme_eco``)  44         ce7d5bd  ``SIGNOFF PASS lme_eco: 29 passed``, lock 2 of 2,
                                              frozen 6 of 6, goals 5 of 5, 15 figures written
                                              to ``runs/signoff.csv``, 11 min 27 s
16 (record, ``lme``)      43         2785ed9  ``SIGNOFF PASS lme: 28 passed``, lock 2 of 2,
                                              figures equal to 1.3's record, so
                                              ``runs/signoff.csv`` did not change, 12 min 39 s
========================  =========  =======  ==================================================

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` from a new
clone of the release commit beside the specification's locked files, so its
lock checks compared the locked limits, unlike 1.3's release run. It rebuilt
the working build's ``synth.v`` and ``final.def`` of 1.3 and the ECO's
``synth.v``, ``final.def`` and ``final.v`` byte for byte, and its figures lie
within the record of runs 43 and 44 (Run 45 and Run 46 in
``runs/release_runs.rst``). The records are Edge-confidence ECO of release 1.4: function
(``runs/eco_1_4_function.rst``), Edge-confidence ECO of release 1.4: layout
(``runs/eco_1_4_layout.rst``) and Mutation survivors of release 1.3
(``runs/survivors_1_4.rst``).

Changes
~~~~~~~

=================================================  ==============================================
Change                                             Gain and cost
=================================================  ==============================================
Edge rule in ``lme_best`` (patch of 6 lines) and   the extremes run fails on 1.3's RTL and
the model, and the extremes run gains weight-255   routed netlist at frame 2, vertex (0, 0), and
frames at -23 and +22 and a frame with one edge    passes on the ECO's RTL and netlists; twelve
component in each corner block                     faults made by hand in the edge logic each
                                                   fail it; extremes run 1.73 to 2.96 s
Layout ECO: 14 RVT cells (8 XOR2, 2 XNOR2, 2       frozen ports, pins, pin order, outline, clock
AND5, 1 NOR2, 1 AND2) on freed fill sites, the     tree and placement unchanged; 27 fill cells
edge term joined to the shared placeholder clear   removed and put back; 28 nets rerouted, router
of the eight confidence bits                       DRC 0; setup and hold unchanged
No bench test for survivors 15 and 111             neither changes an output port with
                                                   ``scan_en`` low; ``make check-memory`` and
                                                   ``make check-reset`` catch them
``make signoff`` on both configurations, the       the ECO's four-state, memory, core reset,
project's checks on the patched copy and the       netlist bench, scan, Vt, clock, window-depth
ECO's layout, CI on both configurations            checks and ``make equiv-eco`` pass
=================================================  ==============================================

Figures
~~~~~~~

Run 43 (sign-off 16) gave 1.3's figures again, and the ECO's are from run 44
(sign-off 17). The setup groups come from each run's timing table at SS, the
known-risk paths and hold buffers from ``make risk-report``, and the view
errors from ``make views`` and ``make eco-views``.

==================================  ======================  ======================
Figure                              1.3, sign-off 16        1.4 ECO, sign-off 17
==================================  ======================  ======================
Cells added, nets rerouted          n/a                     14, 28
Synthesized cells                   50,685                  50,351 (patched RTL)
``cell_area_um2``                   9,955.2                 9,957.3
Die area, um2                       29,919.5                29,919.5
Wire length, um                     417,382                 417,503
Setup at SS, ps                     +24.6                   +24.6
Register paths at SS, ps            +24.6                   +24.6
Input ports at SS, ps               +29.6                   +31.1
Output ports at SS, ps              +71.9                   +70.4
Into the memories at SS, ps         +36.7                   +36.7
Confidence flops at SS, ps          +40.1                   +40.1
Hold at FF, ps                      +12.7                   +12.7
Hold buffers                        1,705                   1,705
Power at TT, total, mW              169.74                  169.74
Standard cells at TT, mW            42.629                  42.629
IR drop, VDD and VSS                2.12%, 2.24%            2.12%, 2.24%
RVT, LVT, SLVT cells                118,089, 4,077, 0       118,103, 4,077, 0
Coverage, lines and branches        99.7%, 99.4%            99.7%, 99.4%
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Window bus, ps                      +440.5                  +440.5
Column adder tree, ps               +24.6                   +24.6
Cross-column minimum, ps            +31.3                   +31.2
Solver loop, ps                     +27.6                   +27.6
Hand-off port error, model error    1.29 ps, 0.99 ps        1.39 ps, 0.99 ps
==================================  ======================  ======================

The 14 cells draw 3.5 nW at TT in the workload, too little to move the
standard cells' power. Input and output port slacks moved by up to 1.5 ps
because the sign-off's port-budget helper picked another reference register
for ``clk`` in the ECO's layout (``u_median.sort_x[7][1]`` in place of
``u_match_array.g_column[3].u_column.difference[16]``). No path through the
new cells is among the worst of any group.

CI on the release commit, ``.ci/run`` with an empty ``HOME`` on a clean
clone of 4af4f41 beside the locked files, passed its seven tests in 18 min
10 s, with both configurations' lock checks comparing.

Known weaknesses
~~~~~~~~~~~~~~~~

- The ECO's layout needs 1.3's final database, which CI does not build.
  CI runs the ECO configuration's lock, design, bench, coverage and mutants,
  and ``make signoff`` carries the rest.
- The rtl check of the ECO rests 32 of 44,861 compare points in the best
  tracker's merge tree on random cycles. The equiv check and ``make
  equiv-eco`` prove the whole netlist.
- The mutation draw put no fault in the edge logic. Twelve faults made by
  hand were each caught by the extremes run (``runs/eco_1_4_function.rst``).

Release 1.3
-----------

Release 1.3 is commit 523be33. It removes the core reset from
the datapath registers that no read after a reset can see, and is laid out
on an outline of 453 rows derived at its RTL freeze (45f6a79).

Runs
~~~~

==============  =========  =======  ==================================================
Sign-off run    Runs row   Commit   Outcome
==============  =========  =======  ==================================================
15 (release)    42         523be33  ``SIGNOFF PASS lme: 28 passed; not applicable:
                                    lock, frozen, antenna, rebuilt, levels, faults``,
                                    record 17 of 17, 21 min
14 (record)     41         2526bc1  ``SIGNOFF PASS lme: 28 passed``, lock 3 of 3, 15
                                    figures written to ``runs/signoff.csv``, 22 min
13              38         0c1307d  28 checks passed, record failed on cell area,
                                    synthesized cells and wire length, 48 min
==============  =========  =======  ==================================================

The release run rebuilt the record run's layout byte for byte (``synth.v``
and ``final.def``), every figure equals run 41's, and every own check passed
with run 41's results. Sign-off run 13 was the first layout of the frozen RTL. Its
three record misses were figures that fell below 1.2's record, and they stood
in ``signoff/pending`` until commit 2526bc1 removed them for the record run.
Runs 39 and 40 compared the Vt guards of 36 and 22 ps on one routed layout
with the sign-off's timing and power groups only. The records are Clean
rebuilds and the release run (Run 41, Run 42), Datapath resets of release 1.3
and Vt guard of release 1.3.

Changes
~~~~~~~

========  ==========================================  ==============================================
Runs      Change                                      Gain and cost
========  ==========================================  ==============================================
36 to 38  12,285 datapath register bits lose the      synthesized cells 57,928 to 50,704, cell area
          core reset and 161 clock gates drop it      10,491.8 to 9,955.2 um2, standard cells at TT
          from their enables, where no read after a   44.85 to 42.66 mW (run 38). Cost: 379 more
          reset sees them before a write              hold buffers (1,326 to 1,705), 6.8 ps more
          (specification, Clocks, resets and          clock skew (30.1 to 36.9 ps), and setup at SS
          crossings)                                  into the memories +45.7 to +41.6 ps while
                                                      input ports went +34.3 to +49.5 ps
36, 38    Outline of 453 rows, 244.62 x 122.31 um,    die 30,450.2 to 29,919.5 um2, wire length
          derived at the freeze for 66% after the     444,637 to 417,382 um, 66.05% after the
          floorplan                                   floorplan, 68.2% routed (68.8%)
39, 40    Vt guard of 22 ps in place of 36 ps,        809 more LVT cells back to RVT (4,077 left),
          because the flow is at most 1.41 ps         standard cells at TT 42.659 to 42.629 mW.
          optimistic against sign-off on this         Cost: setup at SS +38.4 to +24.6 ps on
          layout                                      register paths, +49.5 to +29.6 ps on input
                                                      ports
38        Every scan chain ends on a register that    nine chain ends swapped in from up to 39.8 um
          keeps its reset, so that a chain end        away, one long shift hop in each of two chains
          holds a known value after a core reset
          (specification, Power, clock tree and
          test)
38, 41    Core reset check, ``make check-reset``,     catches sign-off survivor 111 and 1.2's
          the core reset in 13 states with the        survivor 115, 1 min 27 s of CI
          unreset registers loaded with zeros,
          ones, random values and X
41        Four-state bench on the synthesized         all 12 runs pass on the 1.3 synthesized
          netlist, ``make check-netlist-bench``       netlist
========  ==========================================  ==============================================

The reset measurement on 1.2 expected 3,641 cells, 259.0 um2 and 1.32 mW at
TT of reset logic to go. Synthesis at the freeze removed 7,224 cells and
552.3 um2, twice the expectation, because the difference stage maps afresh
once no reset merges into it. The cell-area target of 1.3 is 10,491.8 - 0.8
x 259.0 = 10,284.6 um2.

Figures
~~~~~~~

The first columns set the record run of 1.3 beside the release run of 1.2,
as Clean rebuilds and the release run gives them for Run 41. The setup groups
and the power split of 1.3 are from run 40, the guard of 22 ps on the same
routed wires, and those of 1.2 from sign-off run 12's timing table
(Datapath resets of release 1.3). The known-risk paths are from ``make
risk-report`` in run 41.

==================================  ======================  ======================
Figure                              1.2, run 35 (sign-off   1.3, run 41 (sign-off
                                    12)                     14)
==================================  ======================  ======================
Synthesized cells                   57,909                  50,685
Placed cells                        64,596                  57,809
``cell_area_um2``                   10,491.8                9,955.2
Die area, um2                       30,450.2                29,919.5
Wire length, um                     444,637                 417,382
Setup at SS, ps                     +34.3                   +24.6
Hold at FF, ps                      +14.3                   +12.7
Hold buffers                        1,326                   1,705
Clock skew, port skew at SS, ps     30.1, 19.7              36.9, 23.5
Power at TT, total, mW              171.75                  169.74
Standard cells at TT, mW            44.85                   42.63
IR drop, VDD and VSS                2.08%, 2.18%            2.12%, 2.24%
LVT cells                           3,310                   4,077
Coverage, lines and branches        99.7%, 99.5%            99.7%, 99.4%
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Register paths at SS, ps            +37.5                   +24.6 (run 40)
Input ports at SS, ps               +34.3                   +29.6 (run 40)
Output ports at SS, ps              +87.1                   +71.9 (run 40)
Into the memories at SS, ps         +45.7                   +36.7 (run 40)
Shift mode at SS, ps                +52.9                   +50.3 (run 40)
Clock power, mW                     8.991                   8.447 (run 40)
Sequential power, mW                21.472                  21.615 (run 40)
Combinational power, mW             14.387                  12.567 (run 40)
Window bus, ps                      +438.9                  +440.5
Column adder tree, ps               +39.7                   +24.6
Cross-column minimum, ps            +42.0                   +31.3
Solver loop, ps                     +39.9                   +27.6
==================================  ======================  ======================

The hand-off views of run 41 keep their port slacks within 1.29 ps of the
committed constraints (0.67 ps in 1.2), and the timing models within 0.99 ps
of flat timing at SS (Hand-off views, Release 1.3). ``make check-vt`` counts
118,089 RVT and 4,077 LVT cells and no SLVT cell (Vt mix of the signed-off
layout, Release 1.3).

The Vt guard was set from the trade below (Vt guard of release 1.3). Both
runs were judged by ``signoff run`` with ``--only timing,power``.

==================================  ==============  ==============  ========
Figure                              Guard 36 ps     Guard 22 ps     Change
                                    (run 39)        (run 40)
==================================  ==============  ==============  ========
LVT cells kept (with timing)        4,886           4,077           -809
Setup at SS, register paths, ps     +38.4           +24.6           -13.8
Setup at SS, input ports, ps        +49.5           +29.6           -19.9
Setup at SS, output ports, ps       +84.6           +71.9           -12.8
Setup at SS, into the memories, ps  +41.6           +36.7           -5.0
Standard cells at TT, mW            42.659          42.629          -0.030
Total at TT, mW                     169.775         169.745         -0.030
==================================  ==============  ==============  ========

Known weaknesses
~~~~~~~~~~~~~~~~

- The lock check of the release run had nothing to compare. The clone lay in
  a folder beside which the specification's locked files are not found, and
  the report notes that nothing was compared. The record run (sign-off run
  14) passed the lock check with 3 of 3 items in the project's own checkout,
  and no file that the check compares changed between 2526bc1 and 523be33.
  The release run was not repeated from a folder where the lock check can
  run, so the lock check of the release commit rests on sign-off run 14.
- The lock line of the release excerpt (``runs/signoff_release_1_3_excerpt.txt``)
  is a paraphrase of the command's note that nothing was compared, not a line
  that the command printed.
- The core reset check was widened after the release run, on the same RTL, and
  landed at 4db8827. Its four-state run now checks the enables, enabled
  addresses and write data of all 19 macros after each reset, and ``make
  check-reset-wide`` runs 256x208 frames with seeds 1 to 3 (Core reset check
  on a large frame). Neither was part of the release run of 1.3. The check
  runs on the RTL only, where an ``if`` or ``case`` on an unknown select takes
  one branch and can show a known value at a macro pin, and a stale read that
  reaches neither an output nor a macro pin is not found.
- The Vt guard of 22 ps gives up 13.8 ps of setup margin on the register paths
  and 19.9 ps on the input ports for 0.030 mW at TT (runs 39 and 40). The
  register paths keep 4.6 ps above the setup target of +20 ps. The flow's
  optimism that sets the guard was measured on the layout before the swaps
  and is taken to hold after them, since no wire moves. The layout checks,
  DRC and LVS of run 40 were left to the record run, and its known-risk
  stages were not timed.
- Two sign-off mutants survive. Survivor 15 holds a window macro's read
  enable high outside reset, as in 1.2, and ``make check-memory`` catches it.
  Survivor 111 (control) removes the core reset from the enable of a column's
  accumulate gate. The accumulator keeps its reset because its stale value is
  masked only by the unreset ``row_first``, but no output shows the
  difference, so the locked bench cannot catch it. ``make check-reset``
  catches it, and 1.2's survivor 115 (the median's frame-record gate) too.
- Hold buffers rose from 1,326 to 1,705, against the 1 to 13 that the
  measurement expected from pure copies. The reset cell had sat on every
  register path of the banks that lost their reset, and register-data buffers
  went from 654 to 998. Clock skew over the registers rose from 30.1 to
  36.9 ps. Neither was worked on further.
- Nine scan chains end on a reset-keeping flop swapped in from up to 39.8 um
  away, which leaves one long shift hop in each of the two chains concerned.
- Hold repair uses plain buffers. The kit's hold-delay cells (``HB1xp67`` to
  ``HB4xp67``) stay barred by the platform's don't-use pattern, and no layout
  was made with them, so whether they route DRC-clean and pass LVS here is
  not known.
- The flow repairs the reset inputs against shift mode's 500 ps and the scan
  inputs with 15 ps of extra hold in a step of its own, because it times the
  functional constraints only (Layout runs of release 1.1).
- The memory probes follow the specification's read schedule exactly, so a
  solver that makes the same reads in another order would fail them. The held
  cycles at 41 x 23 and 41 x 16 are not run in the bench (meshes of 23 and 16
  rows are), and the last iteration's updates are checked against the model
  but not by the loop probe, since they are not written.
- The hand-off SDC counts each port budget from the register picked with all
  three corners loaded, while the sign-off picks one per corner, so hand-off
  port slacks differ from the sign-off's by up to 1.29 ps. Only OpenSTA-based
  timers have read the files.
- The fakeregfile_128x64 abstract is read from a build copy whose supply bars
  start 0.096 um in from the signal pins, as the kit's fakeregfile_64x64
  abstract does, because the kit's copy left 2,670 M4 violations at its pins.
  Sign-off reads the same copy, and the macro has no layout of its own.
- Figures that rest on the macros are estimates, because the macros have
  typical timing views only. The drop analysis adds each macro's specified
  power to its Liberty power, so the drop figures are conservative.
- The bench checks ties at the built 24 columns only, and data-term, grid and
  vector-buffer words only through the vertex beats and the memory probes
  (Latur-LME verification).

Release 1.2
-----------

Release 1.2 is commit e3e31ed. It recovers area and power of
release 1.1 in the layout alone. The RTL is that of 1.1 (frozen at c9b0146),
``tb/`` and ``model/lme_model_pkg.sv`` equal the specification's locked copies
of 1.1, and every layout run starts from 1.1's synthesized netlist, byte for
byte.

Runs
~~~~

==============  =========  =======  ==================================================
Sign-off run    Runs row   Commit   Outcome
==============  =========  =======  ==================================================
12 (release)    35         e3e31ed  ``SIGNOFF PASS lme: 29 passed``, both goals, record
                                    17 of 17, 47 min
11 (record)     34         26ede51  ``SIGNOFF PASS`` with 28 checks, every own check
                                    passed, ``runs/signoff.csv`` renewed, 40 min
==============  =========  =======  ==================================================

The release run rebuilt the record run's layout byte for byte. Runs 25 to 33
were the layout trials (Layout runs of release 1.2, Scan chains by clock
group, Vt recovery on the routed layout). Run 34, at eight threads, gave a
``final.def`` equal to run 31's at four.

Changes
~~~~~~~

========  ==========================================  ==============================================
Runs      Change                                      Gain and cost
========  ==========================================  ==============================================
25 to 27  Scan chains stitched by clock gate, since   hold buffers 7,056 to 2,363 and cell area
          three quarters of 1.1's 7,060 hold buffers  11,028 to 10,560 um2 in the flow. Flow setup
          served scan links between flops on          +31.3 to +37.5 ps and hold +4.9 to +11.5 ps
          different gate branches
27, 34    The ``pclk`` registers sit inside chain 8   1.1's worst setup path (``scan_in[8]`` into an
          between two lockup latches, and every       APB register, +35.6 ps) is now a ``clk`` path
          chain starts and ends on a ``clk`` flop     at +156.6 ps in the flow (run 27). Cost: a
                                                      second lockup latch
29 to 34  Memories clocked 70 ps ahead of the         hold buffers 2,363 to 1,324 and cell area
          registers and pixel capture registers       10,560 to 10,492 um2, window bus +371.9 to
          10 ps ahead of the mean, because their      +438.9 ps. Cost: 195 clock tree buffers and
          input hold took 853 and 433 buffers         0.58 mW
28, 34    LVT cells back to RVT after routing where   LVT cells 19,745 to 3,310, standard-cell
          setup at SS keeps a 36 ps guard, decap      leakage 17.9 to 10.5 uW at TT. Cost: register
          and fill included                           paths +53.8 to +37.5 ps
========  ==========================================  ==============================================

Figures
~~~~~~~

Release 1.1 is sign-off run 10 and release 1.2 the record run, sign-off run
11, whose figures the release run repeated (Layout runs of release 1.2,
Record run).

========================================  ============  ============
Figure                                    1.1           1.2
========================================  ============  ============
Hold buffers                              7,060         1,326
Placed cells                              71,012        64,596
``cell_area_um2``                         11,028.2      10,491.8
LVT cells (timing, fill and decap)        19,745        3,310
Utilization (sign-off)                    70.6%         68.8%
Routed wire, um                           449,002       444,637
Standard cells at TT, mW                  45.622        44.849
Clock, sequential, combinational, mW      8.409,        8.991,
                                          21.361,       21.472,
                                          15.852        14.387
Total at TT, mW                           172.518       171.753
Worst setup at SS, function mode, ps      +35.6         +34.3
Register paths at SS, ps                  +53.8         +37.5
Window bus, ps                            +371.9        +438.9
Column adder tree, ps                     +68.1         +39.7
Cross-column minimum, ps                  +53.8         +42.0
Solver loop, ps                           +76.4         +39.9
Into the memories, ps                     +61.3         +45.7
Worst setup at SS, shift mode, ps         +77.8         +52.9
Worst hold at FF, both modes, ps          +12.4         +14.3
Clock skew, port skew, ps                 52.9, 21.3    30.1, 19.7
========================================  ============  ============

The hand-off constraints of the release run keep every port slack within
0.67 ps of the committed constraints, against 3.86 ps in 1.1 (Hand-off views,
Release 1.2). Power was measured by the sign-off on 1.1 and on the record run
only, so the power of each change alone is not known. The flow's optimism
against the sign-off was not measured again on 1.2's layout.

Release 1.1
-----------

Release 1.1 is commit 6a5a5e7. It changes the solver to the row
wavefront that the requirements ask for, settles how its loop is counted, and
makes the hand-off constraints stand alone. Its RTL is frozen at c9b0146 and
laid out on 1.0's outline of 457 rows, with 66.5% utilization after the
floorplan.

Runs
~~~~

Sign-off run 10 (runs row 24) is the release run, 52 minutes, ``SIGNOFF PASS
lme: 29 passed`` with both goals and the record check at 17 of 17. Synthesis
and the flow rebuilt the layout of run 23 exactly. No whole record run was
made. The record check compared 15 figures with ``runs/signoff.csv``, whose
timing figures came from sign-off runs of the same layout with ``--only``, and
``bench_iteration_cycles`` (1,008), which a run of the design and bench checks
with ``--record`` wrote. Runs 14 to 23 are the layouts of 1.1, each timed with
``--only timing`` (Layout runs of release 1.1).

Changes
~~~~~~~

=============  ==========================================  ==============================================
Part           Change                                      Shown by
=============  ==========================================  ==============================================
Solver rate    The solver runs its iterations as a row     ``FIGURE iteration_cycles 1008`` in the
               wavefront with no drain, one slot a cycle,  sign-off bench, and
               1,008 cycles an iteration at 41 x 24,       ``FIGURE solve_cycles 64522`` at 64
               where 1.0 took 1,066 and serialized the     iterations in ``make check-memory``
               iterations (specification, Solver)
Solver holds   A pair is held before its first read while  schedule run at 41 x 24, 5 x 23, 4 x 16 and
               a write lands on its bank or a word that    3 x 2, and the memory probes (bank collision,
               it reads is still to be written             stale read)
Solver loop    The loop is counted from an update's last   memory probes on every update
               state read, at most 10 cycles, 13 from the  (``FIGURE solver_loop_cycles 10``)
               earliest read without holds
               (specification, Solver loop)
State memory   The state memory takes the write grid from  schedule run
               each update, since two iterations are in
               flight at each boundary
Hand-off SDC   Generated with named reference pins, in     ``make views``, views check within 5 ps
               place of files that sourced the sign-off
               installation
Bench          The APB master and random draws no longer   equal vertex and cycle counts in both
               depend on simulator ordering                simulators in every run
Outline        Fixed at 1.0's 457 rows, since the die      ``die_area_um2`` goal
               grew by one row from the cell area
Flow           20 ps setup margin, 15 ps more hold on      sign-off slack (runs 14 to 23)
               scan inputs, reset inputs bounded as in
               shift mode
=============  ==========================================  ==============================================

Figures
~~~~~~~

Release 1.0 is its release run, sign-off run 9, and release 1.1 sign-off run
10. Slacks of the known-risk paths and register paths are from ``make
risk-report`` (Known-risk paths, Release 1.1).

===========================  =================  =================
Figure                       1.0                1.1
===========================  =================  =================
Worst setup at SS            +31.2 ps           +35.6 ps
                             (``scan_in[9]``)   (``scan_in[8]``)
Register paths at SS, ps     +40.0              +53.8
Hold at FF, ps               +12.8              +12.4
Shift-mode setup at SS       +4.36 ns           +4.51 ns
Shift-mode recovery, ps      +111.8             +77.8
Window bus, ps               +366.4             +371.9
Column adder tree, ps        +40.8              +68.1
Cross-column minimum, ps     +62.3              +53.8
Solver loop, ps              +40.0              +76.4
Solver iteration, cycles     1,066              1,008
Synthesized cells            56,918             57,909
Placed cells                 67,976             71,012
``cell_area_um2``            10,676             11,028
Hold buffers                 6,270              7,060
RVT, LVT cells               117,738, 17,700    116,585, 19,745
Scan chain length, flops     1,160 or 1,161     1,178 or 1,179
Utilization, placed, routed  67.3%, 69.4%       67.8%, 70.6%
Port skew at SS, ps          12                 21.3
IR drop, VDD and VSS         2.08%, 2.17%       2.09%, 2.18%
Power at TT, mW              171.3              172.5
Mutants in control logic     20 of 20           19 of 20
===========================  =================  =================

The hand-off constraints of 1.1 stay within 3.86 ps of the committed ones at
every corner and mode (Hand-off views, Release 1.1). Mutant 115, which
removes the core reset from the median's frame-record gate, survived in 1.1
and 1.2, and no test caught it until the core reset check of 1.3.

Release 1.0
-----------

Release 1.0 is commit 58ced96, the first release. Its RTL is
frozen at c9911da, and its outline is 246.78 x 123.39 um (30,450 um2), core
244.62 x 121.23 um, with 67.3% utilization after placement.

Runs
~~~~

==============  =========  =======  ==================================================
Sign-off run    Runs row   Commit   Outcome
==============  =========  =======  ==================================================
9 (release)     12         58ced96  ``SIGNOFF PASS lme: 29 passed``, record 16 of 16,
                                    the layout of sign-off 6 again, 46 min
8               11         835a697  release attempt, the design check failed because
                                    the memory probes bound into a macro
7               10         47cf48a  clean rebuild, ``SIGNOFF PASS``, the layout of run
                                    6 exactly, 37 min
6 (record)      9          70281ae  ``SIGNOFF PASS lme: 28 passed`` with ``--record``
==============  =========  =======  ==================================================

After sign-off run 8 the memory probes moved to the project's own ``make
check-memory``, since the sign-off bench may not reach inside the design
(Clean rebuilds and the release run).

Changes
~~~~~~~

Sign-off runs 1 to 6 each found faults that the flow's reports did not show,
and each fix went into the next layout (Whole sign-off runs):

========  =======  ===============================================  ==============================================
Sign-off  Layout   Miss                                             Fix
========  =======  ===============================================  ==============================================
1         c9911da  routed netlist unreadable (a buffer and its      names fixed, and the handshake captures carry
                   net had one name), shift-mode hold               the bounded exception in shift mode too
                   -0.10508 ns on 50 handshake captures
2         3d0dec8  unlisted structure items, a chain ending on a    items listed with reasons, chains start with
                   ``pclk`` flop into ``scan_out[9]``, feed points  their ``pclk`` flops
                   on the wrong rail, mutants 25 of 30
3         d0e5b88  ``scan_in[9]`` without a buffer, IR drop 7.1%    a held buffer behind every scan input, M8 and
                   on VDD and 20.9% on VSS                          M9 straps widened
4         d4cfdad  the scan input buffer removed by repair, record  scan input buffers held through the flow
                   failed (setup +38.5 to +17.7 ps)
5         50654e3  ``rst_n`` and ``s_axis_pix_tvalid`` without a    port buffers added and held after detailed
                   port buffer                                      placement, M5 and M6 straps doubled
6         70281ae  none                                             (the signed-off layout)
========  =======  ===============================================  ==============================================

==========================  ==========  ==========  ==========
Figure                      Sign-off 4  Sign-off 5  Sign-off 6
==========================  ==========  ==========  ==========
IR drop VDD                 7.1%        2.59%       2.08%
IR drop VSS                 20.9%       2.56%       2.17%
Setup slack, func SS        +17.7 ps    +32.4 ps    +31.2 ps
Hold slack, FF              +8.2 ps     +6.0 ps     +12.8 ps
==========================  ==========  ==========  ==========

Figures
~~~~~~~

The release run gave setup +31.2 ps at SS (``scan_in[9]``), +40.0 ps on
register paths, hold +12.8 ps at FF, +4.36 ns of shift-mode setup and
+111.8 ps of ``rst_n`` recovery in shift mode. It synthesized 56,918 cells
and placed 67,976 with 10,676 um2 of cell area, 6,270 of them hold buffers.
Power at TT was 171.3 mW, of which 127 mW in macros, and the drop 2.08% on
VDD and 2.17% on VSS. Coverage reached 99.7% of lines and 99.5% of branches,
and the mutation check 29 of 30 and 20 of 20 in control logic. The hand-off
models stayed within 0.82 ps (SS), 0.54 ps (TT) and 0.37 ps (FF) of flat
timing.

At release the requirements' solver loop, counted "from a vertex's state
read", was met when counted from the last state read (10 cycles), and took 12
cycles from the read of the pair's own word. Three quarters of the hold
buffers served scan links between flops on different clock-gate branches. A
trial that restitched the chains by clock gate cut the hold buffers by 71% but
moved the worst setup and hold onto scan-input paths at +26.4 ps and +7.0 ps
(run 13, Hold buffers of sign-off run 6), so it was not adopted. The hand-off
SDC files sourced the sign-off installation, and the ``traffic`` and ``sizes``
runs took different courses in the two simulators. Release 1.1 settled the
loop count, the hand-off constraints and the simulator difference, and release
1.2 the scan-link hold buffers.