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
