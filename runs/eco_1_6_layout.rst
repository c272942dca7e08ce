Poor-match ECO of release 1.6: layout
=====================================

The ECO takes eight spare cells of island x3y4 in release 1.5's routed and
filled database (specification, Poor-match ECO) and rewires them in the metal
layers alone. ``make eco`` runs three stages on the outputs of ``make final``,
which rebuilds release 1.5's ``final.def``, ``final.v`` and ``6_final.odb``
byte for byte:

- ``eco/route.tcl``, a scratch session from 1.5's ``final.def``: the
  connections of ``eco/edits.tcl``, every other net turned into special
  wiring, and the touched nets routed on M2 to M4,
- ``eco/layout.tcl`` on 1.5's ``6_final.odb``: the same connections, the
  scratch session's wiring copied net by net, and a check that no cell was
  added, removed, moved, flipped, resized or released,
- the flow's report, netlist, DEF and GDS steps on that database, as a flow
  variant of its own, and the extraction of its parasitics.

The figures below are from the build of commit 7ab42cd and its checks
(``make eco``, ``make eco-timing``, ``make eco-masks``,
``make check-spares`` with the list, and sign-off runs with ``--only`` on the
ECO's configuration), and the record run repeated them (Runs, row 58). The
scratch route is repeatable: a second run wrote the same wiring file.

Spares and nets
---------------

Island x3y4 stands 4.43 um from the centre of the four ``best_sad`` registers,
the nearest of the 60. The keep term of 1.5 is ``_021392_``, the one net on
which all eight confidence gates give 0 when it is low (seven OA21 B pins and
three A pins of bit 3's OA33). ``make check-spares`` on the ECO's database
names each taken cell:

.. code-block:: text

   taken: spare_x3y4_nand0 (1.6) drives spare_x3y4_or0/A on eco_sad_high, from A _002792_, B _002791_
   taken: spare_x3y4_nand1 (1.6) drives spare_x3y4_or0/B on eco_sad_low, from A _002790_, B _002789_
   taken: spare_x3y4_or0 (1.6) drives spare_x3y4_ao0/A1 on eco_poor_sad, from A eco_sad_high, B eco_sad_low
   taken: spare_x3y4_inv1 (1.6) drives spare_x3y4_ao0/A2 on eco_block_done, from A _014097_
   taken: spare_x3y4_ao0 (1.6) drives spare_x3y4_flop0/D on eco_poor_next, from A1 eco_poor_sad, A2 eco_block_done, B1 eco_poor_match, B2 _014097_
   taken: spare_x3y4_flop0 (1.6) drives u_best.merge_offset\[0\]$_SDFFE_PP0P_/SI, spare_x3y4_inv0/A, spare_x3y4_and0/B on scan_chain_7_718, from D eco_poor_next
   taken: spare_x3y4_inv0 (1.6) drives spare_x3y4_ao0/B1 on eco_poor_match, from A scan_chain_7_718
   taken: spare_x3y4_and0 (1.6) drives _063167_/B, _063165_/B, _063163_/B, _063161_/B, _063159_/A3, _063159_/A2 and 4 more on eco_confidence_keep, from A _021392_, B scan_chain_7_718

Sixteen nets were routed afresh, seven of them new. The layers are those of
each net's wiring in 1.5's DEF and in the ECO's, metal where a segment or
patch lies and the cut layer of each via:

=======================  ==============================  ==============  ==============
Net                      Role                            1.5             ECO
=======================  ==============================  ==============  ==============
``_002792_``             QN of ``best_sad[15]``          M2 to M4        M2 to M4
``_002791_``             QN of ``best_sad[14]``          M2 to M4        M2 to M4
``_002790_``             QN of ``best_sad[13]``          M2, M3          M2 to M4
``_002789_``             QN of ``best_sad[12]``          M2, M3          M2 to M4
``_014097_``             QN of ``block_done``            M2              M2 to M4
``_021392_``             keep term                       M2, M3          M2 to M4
``scan_chain_7_718``     QN of the spare flop, scan      M2 to M4        M2 to M4
                         link
``spare_x3y4_hi``        island's high tie               M2, M3          M2 to M4
``spare_x3y4_lo``        island's low tie                M2, M3          M2 to M4
seven ``eco_*`` nets     new                             none            M2 to M4
=======================  ==============================  ==============  ==============

Every touched net used M2 to M4 and V1 to V3 alone in 1.5, so the ECO
rerouted each of them whole. ``block_done``'s buffered inverse
``net4068`` runs up to M7 and was left alone: the inverter takes the
register's own QN net. The router wrote 92 um of wire (3 um on M2, 47 on M3,
41 on M4) and 203 vias in 6.5 s, with no violation. The ``best_sad`` nets
and the confidence gates lie within 17 um of the island, and
``_014097_`` reaches it from ``block_done`` 16 um to the south.

Masks
-----

``make eco-masks`` compares every layer of the two GDS files and allows V1 to
V3 and M2 to M4 to differ. Six masks changed, all inside a box of 9.1 x
17.0 um around the island:

.. code-block:: text

   masks: M2 20/0                CHANGED, 280 shapes, 0.3150 um2 in (91.399 101.898) to (100.481 109.584)
   masks: V1 21/0                CHANGED, 65 shapes, 0.0211 um2 in (92.466 102.168) to (100.476 109.584)
   masks: V2 25/0                CHANGED, 93 shapes, 0.0301 um2 in (91.404 92.790) to (100.458 109.584)
   masks: M3 30/0                CHANGED, 232 shapes, 0.9162 um2 in (91.404 92.785) to (100.458 109.760)
   masks: V3 35/0                CHANGED, 76 shapes, 0.0328 um2 in (91.404 93.264) to (100.458 109.752)
   masks: M4 40/0                CHANGED, 118 shapes, 1.0829 um2 in (91.393 93.264) to (100.469 109.752)
   masks: 6 layers changed: M2 V1 V2 M3 V3 M4
   masks: PASS, only V1 V2 V3 M2 M3 M4 may change

M1 and every layer from V4 up are unchanged in the GDS, as are the base
layers. ``make eco-masks-fault`` runs the comparison with M4 not allowed and
sees it fail. The sign-off's freeze, in a run with M1 among its layers,
passed every item but M1:

.. code-block:: text

   fail layer/M1: 16 changes: _002789_ (VIA12 new at 93.177 106.029), _002790_ (VIA12 new at 94.311 109.431), ...

Each of the 16 is a V1 via of a rerouted net, whose M1 enclosure the freeze
counts as M1. The enclosures lie on the cells' M1 pins, so the M1 mask does
not change. ``signoff/lme_eco.toml`` therefore holds V4 to V9 and M5 to M9,
and the GDS comparison holds M1. With those layers the freeze passed 18 of 18
items, with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 16.

Timing
------

``make eco-timing`` times 1.5's and the ECO's routed netlists with parasitics
extracted as for the hand-off views, a session for each mode and corner. The
tapped nets' paths are those through the QN pins that drive the added loads,
into the spare flop's D, and into the confidence bits, which the keep term
feeds. Setup at SS in ``func``, in ps:

=================================  =======  =======
Paths                              1.5      ECO
=================================  =======  =======
``clk`` group                      +38.6    +37.4
``pclk`` group                     +4541.9  +4541.9
From the inputs                    +43.1    +43.3
To the outputs                     +99.1    +98.9
Through ``best_sad[12]`` QN        +169.7   +143.0
Through ``best_sad[13]`` QN        +173.6   +154.0
Through ``best_sad[14]`` QN        +257.3   +238.4
Through ``best_sad[15]`` QN        +303.3   +287.8
Through ``block_done`` QN          +435.2   +390.7
Through the spare flop's QN        +725.6   +540.3
Into the spare flop's D            none     +526.1
Into the confidence bits           +55.0    +54.4
=================================  =======  =======

Hold at FF stays at +11.7 ps for ``clk`` in both modes. Through the tapped
nets it is at least +17.2 ps before and +21.4 ps after, and +35.9 ps into the
spare flop's D, so neither setup nor hold needed a repair. The ``clk``
group's worst path, from ``best_second[0]`` through the block difference's
adder to ``block_difference[14]``, touches no tapped net. It lost 1.2 ps in
two adder cells and a hold buffer beside the new wiring (``_064022_``, 0.7 ps).
The sign-off on the ECO's layout gave setup +37.4 ps and hold +11.7 ps at
every corner and mode.

Picture
-------

``make eco-picture`` draws the changed area from both GDS files: wiring on M2
to M4 and V1 to V3 that the ECO added in red and removed in blue, the rest in
grey, the taken spares in magenta and the registers that the ECO taps in
orange.

.. image:: ../doc/images/eco_1_6.png
   :width: 450
   :alt: changed area of the poor-match ECO

DRC of the changed area
-----------------------

The sign-off's DRC deck checks 65 of the die's 325 windows, drawn by the
run's seed. In the record run three windows held shapes of the changed box
(x 91.4 to 100.5 um, y 92.8 to 109.8 um): x 87.5 to 98.4 um from y 80.3 to
108.3 um, and two east of x 97.2 um up to y 98.1 um, which left the island's
strip and the confidence gates' column uncovered. Two more runs of the drc
check alone on the ECO's layout, ``signoff run signoff/lme_eco.toml --only
drc --seed 2`` and ``--seed 3`` with outputs of their own, passed, and their
windows cover the rest: x 87.5 to 98.4 um from y 91.0 to 116.2 um (seed 2)
and x 97.2 to 102.2 um from y 91.6 to 116.8 um (seed 3).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 857 s
   PASS  drc          3 of 3 items passed, 785 s

Not checked
-----------

The scratch session holds other nets by converting their wiring to special
boxes. The conversion was judged by the result, a freeze that found no
change from V4 up and a GDS comparison that found none on M1, M5 and above.
The windows were read off the deck's window files by their M3 shapes, and
the extra seeds ran outside ``make signoff``, so the release run's DRC keeps
the default windows.
