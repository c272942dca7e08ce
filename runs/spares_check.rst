Spare-cell check
================

The layout holds 55 spare islands of 19 cells each: 40 on an 8 x 5 grid over
the core, 10 at the far ends of the channels between macros and 5 at the
control units (specification, Spare cells). ``make check-spares`` reads the
island and mix tables of that section and checks the routed database against
them, with a ``pass:`` or ``FAIL:`` line for each item. It takes the reach of
30 um, the area share of 2% and the 12 scan chains from the specification's
text, and from make variables only where the text does not state them. The
chain list is the one that the stitching wrote in the same flow run.

The database is ``build/lme/flow/results/asap7/lme/base/6_final.odb`` with
``build/lme/scan_chains.txt`` of the same run, built from commit 817588e
(the flow inputs of d8ce508). The routed database of that run,
``5_route.odb``, gives the same lines. The island table of the specification
was written from the final database by ``make spare-table``, which gives the
same table from either database.

Passing run
-----------

Every item passed. Each island holds its 19 cells, all RVT, FIRM and
dont_touch, and the 1,760 spare inputs sit on their own island's tie nets.
Each of the 110 spare flops is clocked from ``clk``, takes ``scan_en``
through its buffer tree, and sits in one of the 12 chains, which hold 1,187
or 1,188 flops. Some spare flops reach the next scan input through buffers or
an inverter, which the check follows. The key lines read:

.. code-block:: text

   pass: every island holds the mix of 19 cells, by count and master
   pass: every spare input is on its island's tie net by the mix (1760 inputs)
   pass: spare flop clocks trace to port clk (110 flops)
   pass: 12 chains balanced within one flop (1187 to 1188 flops)
   pass: spare area 125.9 um2 is 1.271% of 9901.8 um2 of logic cells (56606 cells), at most 2%
   spares: farthest logic cell u_vec_buf.u_bank0.u_macro_57, 29.484 um from island ch4
   pass: every logic cell lies within 30 um of an island (0 beyond, worst 29.484 um)
   spares: PASS

The farthest logic cell, a tie cell of a vector-buffer macro, lies 0.516 um
inside the reach. A search over every island for every cell gives the same
cell and distance.

Failing runs
------------

``make check-spares-faults`` writes two copies of the final database and
runs the check on each. It passes only when the check fails with the item
expected. The first copy lacks channel island ch0 (its 19 cells and its two
tie nets), and the second lacks ``spare_x2y2_xor0``. In the first, the island
count fails, and so does the chain list, which still names the two flops of
ch0. The scan input of ``spare_ch1_flop0`` floats as well, because it
followed a flop of ch0 in its chain. The reach item passes, because the cells
near ch0 have another island within 30 um.

.. code-block:: text

   FAIL: the layout holds the specification's 55 islands (54 found) (1 problem)
       missing from the layout: ch0
   FAIL: spare flop scan inputs are driven (1 problem)
       spare_ch1_flop0/SI is floating
   FAIL: every spare flop is in a chain, and every listed spare flop in the layout (2 problems)
       spare_ch0_flop0 of chain 4 is not in the layout
       spare_ch0_flop1 of chain 7 is not in the layout
   spares: FAIL, 3 checks failed

   FAIL: every island holds the mix of 19 cells, by count and master (1 problem)
       x2y2 has 0 xor, the mix gives 1
   spares: FAIL, 1 checks failed

An earlier layout, built from the tree of 3badb6e with a first form of the
spare hook, placed the islands after the global placement that ignores the
pins, before the unit registers had settled. Against this table it fails on
the centres of the five unit islands alone (apb at 146.529, 9.855 um against
77.463, 118.395 um), and its other items pass.

=======================  =======  ===========  ==========  ======  ===========  ====================  =======
Database                 Islands  Spare cells  Spare area  Share   Worst reach  Failed items          Verdict
=======================  =======  ===========  ==========  ======  ===========  ====================  =======
``6_final.odb``          55       1,045        125.9 um2   1.271%  29.484 um    none                  PASS
``5_route.odb``          55       1,045        125.9 um2   1.271%  29.484 um    none                  PASS
without ch0              54       1,026        123.6 um2   1.248%  29.484 um    island count, scan    FAIL
                                                                                input, chain list
without x2y2's XOR       55       1,044        125.7 um2   1.270%  29.484 um    mix                   FAIL
earlier layout (3badb6e  55       1,045        125.9 um2   1.272%  29.484 um    unit island centres   FAIL
with the hook)
=======================  =======  ===========  ==========  ======  ===========  ====================  =======

``make check-spares`` took 0.5 to 0.6 s, ``make check-spares-faults`` 1.5 s
with both copies, and ``make spare-table`` 0.4 s.

Taken spares
------------

Release 1.6 takes eight cells of island x3y4 in a metal-only ECO, listed
with their connections in ``eco/spares_taken.txt``. Given that list in
``SPARES_TAKEN``, ``make check-spares`` holds a taken gate to having no
input on a tie net and an output that drives a load, and a taken flop to a
D input off the tie, its clock and scan enable, and the scan input and scan
link of its place in the chain list, with more loads allowed on its QN. The
other spares keep the rules of release 1.5, and a used spare that the list
does not name fails. Without a list the check adds an item that no spare is
taken, and the final database of release 1.5 passes it (1,020 gates and
flops, ties aside).

The check was first run on a test copy of release 1.5's final database with
the eight cells rewired as the list describes and the B pins of the seven
confidence OA21 gates moved from ``_021392_`` to the AND2's output (net
names of the copy, ``eco_ao0_y`` and the like). It passed and named each
taken cell:

.. code-block:: text

   taken: spare_x3y4_ao0 (1.6) drives spare_x3y4_flop0/D on eco_ao0_y, from A1 eco_or0_y, A2 eco_inv1_y, B1 eco_inv0_y, B2 _014097_
   taken: spare_x3y4_flop0 (1.6) drives u_best.merge_offset\[0\]$_SDFFE_PP0P_/SI, spare_x3y4_inv0/A, spare_x3y4_and0/B on scan_chain_7_718, from D eco_ao0_y
   pass: every taken spare is used, inputs on logic and a gate's output loaded (8 cells)
   pass: taken spare flops keep their chain places (1 flop)
   pass: every spare off the taken list is unused (1012 cells)
   spares: PASS

``make check-spares-eco-faults`` runs the check on the ECO's database with
the list, which must pass, and then with two copies of the list, which must
fail. The first keeps only the comments and the second lacks its last
entry, ``spare_x3y4_and0``. On the test copy both failed as expected in
1.4 s for the three runs:

.. code-block:: text

   FAIL: no spare taken, every spare unused (1020 cells) (8 problems)
       spare_x3y4_nand0 is used (A on _002792_, B on _002791_, Y drives eco_nand0_y)
   spare faults: taken_none fails as expected
   FAIL: every spare off the taken list is unused (1013 cells) (1 problem)
       spare_x3y4_and0 is used (A on _021392_, B on scan_chain_7_718, Y drives eco_and0_y)
   spare faults: taken_short fails as expected

========================  ==============  =================================  =======
Database                  Taken list      Failed items                       Verdict
========================  ==============  =================================  =======
release 1.5               none            none                               PASS
release 1.5               the list        taken spares used                  FAIL
ECO test copy             the list        none                               PASS
ECO test copy             none            island table, tie inputs, flop     FAIL
                                          outputs, gate outputs, no spare
                                          taken
ECO test copy             without and0    island table, tie inputs, gate     FAIL
                                          outputs, unused spares
ECO test copy, AND2       the list        taken spares used                  FAIL
output left open
ECO test copy, flop's     the list        chain places                       FAIL
scan link moved
========================  ==============  =================================  =======

On the ECO's own database (``build/eco/final.odb`` of the ECO's layout
stage) the check passed with the list, and ``make check-spares-eco-faults``
failed on both copies of the list as expected:

.. code-block:: text

   taken: spare_x3y4_ao0 (1.6) drives spare_x3y4_flop0/D on eco_poor_next, from A1 eco_poor_sad, A2 eco_block_done, B1 eco_poor_match, B2 _014097_
   taken: spare_x3y4_and0 (1.6) drives _063167_/B, _063165_/B, _063163_/B, _063161_/B, _063159_/A3, _063159_/A2 and 4 more on eco_confidence_keep, from A _021392_, B scan_chain_7_718
   pass: every taken spare is used, inputs on logic and a gate's output loaded (8 cells)
   pass: taken spare flops keep their chain places (1 flop)
   pass: every spare off the taken list is unused (1012 cells)
   spares: PASS
   spare faults: taken_none fails as expected
   spare faults: taken_short fails as expected

On the two damaged copies of release 1.5's final database the check gave
the same lines as its form of release 1.5, with the item that no spare is
taken passing as well. ``make check-scan``
on the test copy's netlist shifted 256 bits through each of the 12 chains
without error. With the flop's scan link moved it failed on chain 7, with
195 of 256 bits wrong.

Not checked
-----------

The check reads connectivity, masters, placement status and positions only.
It does not time the spare flops, check that the tie nets are routed, or
check the shape of an island beyond its centre. A spare flop's scan input
must be driven by a cell other than a tie cell, and the order of the chains
is left to ``make check-scan``.

It reads whether a taken cell is connected, not what it computes, which is left to the
equivalence check. A taken flop's scan link may pass through inverters, so
an inverter added on the link passes this check and fails only in the scan
shift.
