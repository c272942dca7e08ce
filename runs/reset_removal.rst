Datapath resets of release 1.3
==============================

Release 1.2 gives every register outside the synchronizers a synchronous reset
and every clock gate's enable the core reset. Release 1.3 removes the reset
from the datapath registers that are written before any read after a core
reset can see them, by the rule in the specification (Clocks, resets and
crossings). This record gives the measurement on 1.2 that came first, the
classification, and the figures of the new RTL freeze beside 1.2's.

Measurement on 1.2
------------------

``scripts/reset_cost.py`` (``make reset-cost``) reads a synthesized netlist and
the slow-corner Liberty. It follows the core reset from the synchronizer
through its inverter tree to every cell that reads it, and asks of each cell
what its output becomes with the reset inactive. A cell that then reduces to
one of its inputs, or to that input's inverse, is reset logic that can go (an
inverse is counted net of an ``INVx1``). A cell in which the reset merges into
a function that stays, as in the operands' ``AO32x1``, costs nothing. Each such
cell is charged to the registers that it reaches through ``D`` or to the clock
gates whose enable it drives. It is removed only where every register that it
serves loses its reset, or every gate it serves loses its reset term. Power
comes from the sign-off's instance table of the layout.

The list of registers that lose their reset, by their 1.2 names, is
``runs/reset_removal_1_2.list``. The run on 1.2's synthesized netlist (commit
e3e31ed, 57,897 instances, 14,140 registers) with the power table of sign-off
run 12 gave:

.. code-block:: text

   reset tree: 99 inverters and buffers for 8626 loads, of which 4985 remain
   reset cells in front of D: 4373 cells, 303.48 um2
   expected saving: 3641 cells, 259.00 um2, 1.323 mW at the power table's corner

By unit (registers with a synchronous reset, registers that lose it, reset
cells that go with them, their area and their power at TT on the sign-off
workload):

=================  =========  ==========  =======  =====  ========  =====
Unit               Registers  Sync reset  Dropped  Cells  um2       mW
=================  =========  ==========  =======  =====  ========  =====
``u_match_array``  9,023      9,023       8,633    2,608  188.27    1.301
``u_solver``       1,390      1,390       1,126    663    43.57     0.001
``u_pix_in``       256        256         133      131    11.46     0.011
``u_best``         1,259      1,222       1,019    109    7.04      0.009
``u_median``       414        414         163      51     4.46      0.000
``u_vec_buf``      378        378         154      46     2.19      0.000
``u_vtx_out``      1,161      1,161       1,056    32     1.92      0.000
``u_state_mem``    1          1           1        1      0.09      0.000
other units        258        249         0        0      0.00      0.000
Total              14,140     14,094      12,285   3,641  259.00    1.323
=================  =========  ==========  =======  =====  ========  =====

The matching columns hold most of it: their ``difference``, ``partial_sum`` and
``row_pair`` stages take an ``AND2`` or ``NOR2`` a bit in front of ``D``. The
operands and the FIFO entries save little, because their reset merges into the
select logic or is shared by all entries. The enables of the gates that lose their
term share one ``OR2`` an enable net in the netlist, so they add little.
The reset tree keeps 4,985 of its 8,626 loads. The full table by register group
is ``runs/reset_cost_1_2.txt``, written by the same command.

Expected saving: 3,641 cells, 259.0 um2 of cell area and 1.32 mW of the
standard cells' power at TT, all from the combinational share (the reset never
toggles in the workload, so the saving is the switching of the removed cells
on the data paths). Part two's cell-area target is therefore 10,491.8 - 0.8 x
259.0 = 10,284.6 um2.

Hold on pure copies
~~~~~~~~~~~~~~~~~~~

A register whose ``D`` becomes another register's output, a macro output or a
port once the reset cell goes is a pure copy, and its hold path loses that
cell. There are 1,378 of them (the same command writes them, with the cell
that goes). Their hold slacks in sign-off run 12 at FF:

===================================  =====  ========  =========  =========
Removed cell                         Paths  Below 25  Below 27   Below 30
===================================  =====  ========  =========  =========
``NOR2x1`` (an inverter stays)       732    12        34         75
``AND2x2``                           646    1         2          2
===================================  =====  ========  =========  =========

With the flow's hold margin of 15 ps, a path gains a buffer where its slack
less the removed delay falls under 15 ps. An ``AND2x2`` takes about 10 ps at
FF, and a ``NOR2x1`` replaced by an inverter a few ps, so 1 to 13 new hold
buffers are expected, most on the vector buffer's queue and the solver's
mean and median copies. The block-row copies (512) have 132 ps or more, and
the pixel capture registers (130) 23.8 ps or more.

The list was measured again after the design review kept the solver's
``middle_newest`` (finding RR-A5), and the figures above are from that list.

Classification
--------------

Every register of 1.2 outside the synchronizers was classified from its RTL
read points and the valid or state that qualifies each read, as the
specification's rule asks. ``runs/reset_read_points.rst`` gives the table for
every register and every clock gate. The 12,285 register bits that lose their
reset are those of the specification's table, and
``tests/reset/unreset_registers.txt`` names them for the core reset check.
Four banks that are written before any use keep their resets, because a stale
value is masked only by a register without reset or is loaded into a kept
register (the columns' ``accumulator``, the solver's ``middle_newest``,
``middle_previous`` and ``held_state``). 161 clock gates lose the reset term:
134 on the matching side, 19 in the median, divider and vertex output, and 8
in the solver.

Synthesis at the freeze
-----------------------

The RTL frozen at 45f6a79 synthesizes to 50,704 cells (57,928 at 1.2) and
8,257.8 um2 of standard cells (8,810.1 um2), with the register count unchanged
at 14,160. In that netlist the 12,285 bits above are flops without reset and
every other register keeps one (``make reset-cost`` on the new netlist reports
no listed register with a reset and none unlisted without one).

=====================  =======  =======  =========  ========
Figure                 1.2      1.3      Change     Expected
=====================  =======  =======  =========  ========
Cells                  57,928   50,704   -7,224     -3,641
Standard-cell um2      8,810.1  8,257.8  -552.3     -259.0
=====================  =======  =======  =========  ========

The saving is 2.1 times the expected one in area and 2.0 times in cells, so
there is no shortfall to explain. The expectation counts only the cells that
reduce to one of their inputs without the reset. Synthesis also maps the
difference stage afresh once no reset merges into it (1,496 fewer ``AO33``
cells and 1,614 more ``XOR2``), collapses the enable muxes that had to give the
reset priority, and needs fewer inverters on the reset tree:

======  ======  =========
Cell    Count   um2
======  ======  =========
AO33    -1,496  -218.1
AND2    -1,655  -144.9
NOR2    -1,524  -133.3
OAI22   -684    -99.7
INV     -1,809  -79.9
OR2     -892    -78.0
XOR2    +1,614  +258.9
XNOR2   +247    +39.7
======  ======  =========

Tests
-----

On the RTL frozen at 45f6a79:

==================================  ============================================  ============
Check                               Run                                           Result
==================================  ============================================  ============
Locked bench, RTL and both          sign-off run 13 (bench and gate-level         pass
netlists, Verilator                 simulation, 24 of 24 gate-level items)
Locked bench with memory probes,    ``make check-memory`` in ``make signoff``     pass
RTL, four-state
Locked bench, synthesized and       ``make check-netlist-bench``, runs of their   pass
routed netlists, four-state         own (Latur-LME verification, section Netlist
                                    runs)
X check                             ``make check-xprop``, unchanged, in ``make    pass
                                    signoff``
Core reset check                    ``make check-reset`` in ``make signoff``      pass
Core reset check with the median's  ``make check-reset`` with both lists          fails in all
sort and confidence registers                                                     four runs
loaded
==================================  ============================================  ============

The core reset check gained its test of the registers that keep their reset
after sign-off run 13, which named the accumulate gate's reset term as a
surviving mutant. It passes on the frozen RTL and fails on that mutant and on
1.2's survivor 115 (Latur-LME verification, section Core reset check).

Outline
-------

With ``DIE_ROWS`` unset, the floorplan script sized the die for the netlist of
45f6a79 at 453 rows, 244.62 x 122.31 um (run 36). After the floorplan, with
the scan flops, taps and end caps in place, cells and macros fill 66.05% of
the core, and the flow now holds 453 rows. The outline check fails on 1.2's
floorplan, which has 457 rows and 66.76% (both items fail):

.. code-block:: text

   pass: die of 453.00 rows against the specification's 453
   pass: utilization 66.05% after the floorplan (57448 cells, 9504.8 um2, macros 9737.7 um2) within half a point of 66%
   FAIL: die of 457.00 rows against the specification's 453
   FAIL: utilization 66.76% after the floorplan (64760 cells, 10059.5 um2, macros 9737.7 um2) within half a point of 66%

The macro, pin and grid scripts place everything from the die and the data
flow, so they needed no change. The sign-off's supply feed points are now
derived from the placed grid by ``scripts/feed_points.py`` (``make
feed-points``): 16 um bumps in rows 61 um apart about the die's middle and in
columns 21 um apart about its centre, alternating VDD and VSS, each feeding
its rail's M9 straps under it at three points 6 um apart. That gives 102
points on VDD and 108 on VSS on the new die. ``make check-floorplan`` fails
when the configuration does not hold the derived points, as it did on 1.2's
layout, whose hand-placed points stood 0.2 um off the derived rows.

Placed timing at SS, from the flow's report after detailed placement (ideal
clocks, parasitics estimated from placement, scan flops and clock gates in
place, 5% OCV and the specification's uncertainty): worst slack -20.3 ps, total
-27.0 ps, against the limit of -43 ps.

Layout and sign-off
-------------------

The first flow run stopped in global placement (run 37). Every scan chain now
ends on a register that keeps its reset (finding RR-A7), and chain 2 held only
registers without one, so the stitching found no end. A chain whose end has no
reset now swaps it with the nearest reset-keeping flop on the same clock,
which moved the ends of 9 chains by up to 39.8 um. The second run (run 38,
commit 0c1307d, eight threads) reached GDS in 7 min 56 s with the 1.2 flow:
chains by clock gate, the memory and capture clock targets, and the Vt stage
with its guard of 36 ps. ``make signoff`` on it is sign-off run 13 (48 min).
Every check passed except the record, whose three misses are the figures that
fell against 1.2's record (cell area, synthesized cells and wire length) and
stand in ``signoff/pending`` until 1.3 renews the record. The pending rows were
written after the run. ``runs/signoff_run13_excerpt.txt`` holds the verdict
lines.

=========================================  ============  ============
Figure (sign-off run 13 against run 12)    1.2           1.3
=========================================  ============  ============
Synthesized cells                          57,909        50,685
Placed cells                               64,596        57,809
``cell_area_um2``                          10,491.8      9,955.2
Die area, um2                              30,450.2      29,919.5
Utilization (routed, sign-off)             68.8%         68.2%
Power at TT, total, mW                     171.753       169.775
Standard cells, mW                         44.849        42.659
Clock, mW                                  8.991         8.447
Sequential, mW                             21.472        21.619
Combinational, mW                          14.387        12.593
Macros, mW                                 126.904       127.116
Hold buffers                               1,326         1,705
Register data                              654           998
Stream and other input ports               333           353
Scan links and scan inputs                 324           279
Memory inputs                              15            75
Setup at SS, register paths, ps            +37.5         +38.4
Setup at SS, input ports, ps               +34.3         +49.5
Setup at SS, output ports, ps              +87.1         +84.6
Setup at SS, into the memories, ps         +45.7         +41.6
Window bus, ps                             +438.9        +440.5
Column adder tree, ps                      +39.7         +38.4
Cross-column minimum, ps                   +42.0         +43.3
Solver loop, ps                            +39.9         +39.6
Shift mode at SS, ps                       +52.9         +50.3
Hold at FF, ps                             +14.3         +12.7
Clock skew, ps                             30.1          36.9
Port skew at SS, ps                        19.7          23.5
IR drop VDD, VSS                           2.08%, 2.18%  2.12%, 2.24%
Router DRC, DRC                            0, 0          0, 0
=========================================  ============  ============

Power and hold buffers are from ``make recovery-report`` and ``make
risk-report`` on the same build, the setup groups from the sign-off's timing
table at SS and the known-risk report. The standard cells take 2.19 mW less
at TT (combinational -1.79 mW, clock -0.54 mW, sequential +0.15 mW), against
1.32 mW expected. The worst hold path is ``u_pix_in.held_data[120]`` into a
window macro's write data at +12.7 ps.

Hold buffers rose by 379, against the 1 to 13 expected. The estimate covered
pure copies only. The reset cell sat at the end of every register path of the
banks that lost their reset, so the short paths between clock-gate branches
lost it too: register-data buffers went from 654 to 998, most of them in the
matching columns (412), the best tracker (266) and the solver (228). The
data-term memory's inputs took 74 of the 75 memory-input buffers. The total
stays under the limit of 2,000.

On this layout the Vt stage's guard was measured again with
``scripts/timing_gap.tcl`` and ``scripts/timing_gap.py`` against sign-off
run 13's table at SS. Under 200 ps at sign-off, the flow is pessimistic on
every register and macro endpoint (at most -1.00 and -0.46 ps) and at most
1.41 ps optimistic on a port path:

.. code-block:: text

   gap: 30072 endpoints, 5663 under 200.0 ps at sign-off
   gap: register    5291   -26.50    -6.32    -1.00  u_match_array.g_column[3].u_column.partial_sum[35]$_DFF_P_/D (180.3, 181.3)
   gap: port          91   -51.60   -41.80    +1.41  u_match_array.g_column[0].u_column.operand[14]$_DFF_P_/SI (131.2, 129.8)
   gap: macro        281   -30.68    -9.64    -0.46  u_median.confidence_sum[6]$_SDFF_PP0_/D (135.4, 135.8)
   gap: guard 22 ps, 20 ps and the most optimistic gap of +1.41 ps

A guard of 22 ps would therefore keep the sign-off's 20 ps on this layout.
The run kept 36 ps, which leaves more LVT cells than needed. The guard is
changed in closure, with a run of its own.

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

- The hold estimate of pure copies did not cover the other register paths
  that lost their reset cell.
- The record check fails until 1.3 renews ``runs/signoff.csv``.
- The specification's locked limits still hold 1.2's outline as the die-area
  goal (at most 30,451 um2), which the new die meets; they take the new
  outline before closure.
