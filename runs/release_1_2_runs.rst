Layout runs of release 1.2
==========================

Release 1.2 recovers area and power in the layout alone. The RTL is that of
1.1 (frozen at c9b0146), and the bench and the model are 1.1's locked copies.
Every run below starts from the same synthesized netlist, byte for byte the
one of release 1.1, and changes only the flow's scripts and settings. The
baseline is release 1.1 itself, recorded in ``area_power_1_1.rst``: 7,060 hold
buffers, 71,012 placed cells of 11,028.2 um2 and 45.6 mW of standard-cell
power at TT.

Three changes were made, each for a cause that the 1.1 record shows:

- The scan chains are stitched by clock gate, because three quarters of the
  hold buffers served scan links between flops on different clock-gate
  branches (``scan_stitching.rst``, runs 25 to 27).
- The memories are clocked ahead of the registers and the pixel capture
  registers a little ahead of the mean arrival, because the memories' 50 ps
  input hold and the stream inputs took 1,286 buffers (runs 29 to 34).
- LVT cells go back to RVT after routing where setup keeps its guard band,
  because the repairs leave LVT cells on paths that no longer need them
  (``vt_recovery.rst``, run 28).

Runs 25 to 27 and 29, 31 to 33 ran at four threads. Run 34, at eight, gave a
``final.def`` equal byte for byte to that of run 31, so the layout does not
depend on the thread count at these settings.

Clock targets
-------------

The first trial (run 29, 1.1's stitching, with the hook that sets pin
latencies ahead of the tree) asked for the memories 80 ps and the capture
registers 20 ps ahead. The known-risk report on an OpenROAD extraction of its
layout, which equals the sign-off's, gave:

=================================  =========  ========
Figure                             1.1        run 29
=================================  =========  ========
hold buffers                       7,060      6,448
on memory inputs                   853        41
on stream inputs (``u_pix_in``)    433        236
on scan links                      5,053      5,585
worst functional setup, SS         +53.8 ps   +32.9 ps
worst setup with ports, SS         +35.6 ps   +15.9 ps
capture registers from the mean    +7 ps      -31 to -10 ps at SS
=================================  =========  ========

The memory and stream buffers fell as intended. The tree became one level
deeper, its mean arrival rose by 18 ps, and hold buffers on the solver's
``mean_x`` inputs added 67 ps to a setup path there. The capture registers
came up to 31 ps ahead of the mean at SS, which is near the port-register skew
that sign-off allows (43.45 ps), so the capture advance was cut to 10 ps.

The kit's Liberty format has another way to ask for a memory's clock advance,
an insertion delay on its clock pin (``max_clock_tree_path``), which timing
ignores. A clock-tree trial on the placed 1.1 layout built the memories 55 to
80 ps ahead with it and left the registers' mean where it was. The layout tool
then treats the memories as hardened blocks and buffers the nets over them:

======  ====================================================  ======  ==========  ============
Run     Memory views with an insertion delay                  Cells   Cell area   Hold buffers
======  ====================================================  ======  ==========  ============
30      in every stage, eight threads                         81,681  11,905 um2  792
32      in the clock-tree stage alone, pin latencies as skew  69,306  11,165 um2  1,393
33      in the clock-tree stage alone, no pin latencies       78,996  11,636 um2  1,314
31      not used, pin latencies on the memories (70 ps) and   64,596  10,492 um2  1,324
        the capture registers (10 ps)
======  ====================================================  ======  ==========  ============

In run 30 the timing-driven placement added 15% of cell area (18,000
buffers, most behind full adders), and its placed utilization failed the
floorplan check (72.9%, within 6 points of 66%). In run 33 the repair after
the clock tree added 15,976 buffers. Run 30 still passed sign-off's timing
(setup +37.2 ps at SS, hold +13.6 ps at FF), but its area rules it out. Run 31's
settings were adopted, and run 34 is the same layout at eight threads.

Against the stitching alone (run 27, the flow's final report), the clock
targets cut hold buffers from 2,363 to 1,324 and cell area from 10,560 to
10,492 um2. The flow's worst setup at SS before the Vt stage went from +37.5 to
+40.9 ps and its worst hold at FF from +11.5 to +14.2 ps, so the change cost
no margin in the flow.

Scan stitching and the Vt stage
-------------------------------

The stitching by clock gate (run 27, ``scan_stitching.rst``) took the hold
buffers from 7,056 to 2,363 on 1.1's clock tree, because the chains now pass
from one gate's flops to another's at 216 places instead of 5,292. The chain
that holds the ``pclk`` registers carries them between two lockup latches and
starts on a ``clk`` flop, which removed 1.1's worst setup path
(``scan_in[8]`` into an APB register, +35.6 ps).

The Vt stage (run 28, ``vt_recovery.rst``) was first run on 1.1's routed
layout and timed by sign-off's timing checks alone: LVT cells with timing went
from 12,353 to 2,735 and every LVT decap and filler cell went to RVT, with
setup at SS +35.7 ps and hold at FF +12.4 ps. Its guard of 36 ps is the
sign-off target of 20 ps and the largest optimism of the flow's setup slack
against sign-off's on that layout, 15.9 ps on a port path. In run 34 it
swapped 8,153 of 11,463 LVT cells with timing and all 8,100 LVT decap and
filler cells, and kept 3,310 (listed with their reasons in the flow's
``vt_recovery.rpt``). The flow's worst setup went from +40.9 to +36.0 ps and
its worst hold stayed at +14.2 ps.

Record run
----------

Run 34 (commit 26ede51) was signed off by ``make signoff
SIGNOFF_FLAGS=--record`` in 40 minutes: sign-off run 11, ``SIGNOFF PASS``
with 28 checks passed and every own check passed, ``runs/signoff.csv``
renewed. The tables below set its figures beside release 1.1's (sign-off
run 10). The area and power tables were written by ``make recovery-report``
on each build, the slacks by ``make risk-report`` on the parasitics that the
sign-off extracted.

========================================  ============  ============
Figure                                    1.1           1.2
========================================  ============  ============
hold buffers                              7,060         1,326
on scan links and scan inputs             5,085         324
on stream and other inputs                436           333
on memory inputs                          853           15
on register data                          686           654
placed cells (``placed_cells``)           71,012        64,596
cell area (``cell_area_um2``)             11,028.2 um2  10,491.8 um2
hold buffer area                          580.1 um2     112.3 um2
clock tree buffers                        1,137         1,332
timing repair buffers and inverters       3,754         2,520
LVT cells (timing, fill and decap)        19,745        3,310
utilization (sign-off)                    70.6%         68.8%
routed wire                               449,002 um    444,637 um
========================================  ============  ============

Power at TT on the sign-off workload, by the sign-off's components:

========================================  ========  ========  =========
Component                                 1.1 mW    1.2 mW    Change mW
========================================  ========  ========  =========
clock (tree buffers and clock gates)      8.409     8.991     +0.582
sequential (registers, lockups)           21.361    21.472    +0.111
combinational (other standard cells)      15.852    14.387    -1.465
standard cells (total less macros)        45.622    44.849    -0.773
macros                                    126.897   126.904   +0.007
total                                     172.518   171.753   -0.765
standard-cell leakage                     17.9 uW   10.5 uW   -7.4 uW
========================================  ========  ========  =========

By origin, the hold buffers went from 0.942 to 0.082 mW and the timing repair
from 2.227 to 1.725 mW, and the clock tree rose from 8.150 to 8.725 mW, the
cost of the memories' early branch and a tree 12 ps deeper on average. The Vt
stage saved 7.4 uW of standard-cell leakage at TT, of 2.46 mW of leakage in
all, nearly all of it the macros'. Decap cells fill the room that the buffers
left (5,079.6 to 5,606.4 um2, outside ``cell_area_um2``).

Slack at SS (setup) and FF (hold), sign-off parasitics, 5% OCV and the
specification's uncertainty:

==============================  ==========  ==========
Path group                      1.1         1.2
==============================  ==========  ==========
worst setup, function mode      +35.6 ps    +34.3 ps
register paths                  +53.8 ps    +37.5 ps
window bus                      +371.9 ps   +438.9 ps
column adder tree               +68.1 ps    +39.7 ps
cross-column minimum            +53.8 ps    +42.0 ps
solver loop                     +76.4 ps    +39.9 ps
paths into the memories         +61.3 ps    +45.7 ps
worst setup, shift mode         +77.8 ps    +52.9 ps
worst hold, both modes          +12.4 ps    +14.3 ps
clock skew                      52.9 ps     30.1 ps
port skew                       21.3 ps     19.7 ps
==============================  ==========  ==========

The worst function-mode setup path of 1.1 was ``scan_in[8]`` into an APB
register, and that of 1.2 is ``s_axis_pix_tvalid`` into ``u_pix_in.ready``.
The paths into the memories were timed in an OpenROAD session on an
extraction of the same layout with the sign-off's rules, since the
known-risk report does not list them; for 1.1 the figure is sign-off's.
Every functional path group keeps at least +34.3 ps at SS, above the 20 ps
that the release asks for. The register paths lost 12 to 37 ps because the Vt
stage gives back the slack above its guard, which is what it is for. The
window bus gained 67 ps because the memories are clocked earlier. Hold at FF
gained 1.9 ps.

Not checked
-----------

Power was measured by sign-off on the record run and on 1.1 only, so the
power of each change alone is not known; the table by origin attributes it.
The flow's optimism against sign-off was measured on 1.1's layout, not again
on 1.2's, where the worst flow slack of 36.0 ps is +34.3 ps at sign-off. The
capture registers' advance was tried at 20 and 10 ps only, and the memories'
at 80 and 70 ps.

The kit's hold-delay cells (``HB1xp67`` to ``HB4xp67``) stay barred by the
platform's don't-use pattern ``*xp*_ASAP7*``, which the flow keeps. Hold repair
uses plain buffers, which now take 112.3 um2 and 0.08 mW. No layout with the
delay cells was made, so whether they route DRC-clean and pass LVS here is not
known.
