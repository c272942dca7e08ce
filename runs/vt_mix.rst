Vt mix of the signed-off layout
===============================

The Vt mix was read from the signed-off layout of sign-off run 6 (commit
70281ae): the routed database ``6_final.odb`` of that build by ``make
check-vt``, and the merged ``final.gds`` that the sign-off read by ``make
check-gds-vt``. The layout holds no SLVT cell, and both checks passed.

Method
------

``check-vt`` takes the flavour of each instance from its cell's name
(``_R``, ``_L``, ``_SL``, ``_SRAM``) and its area from the cell's outline.
Each instance is counted in one group:

==================  =========================================================
Group               Instances
==================  =========================================================
``u_*``             named after the unit in the first part of the name
clock tree          ``clkbuf_*``, ``clkload_*`` and ``clkinv_*``
repair              hold, rebuffer, port, split and slew buffers of the flow
scan                the scan enable tree, scan input buffers and lockups
fill and tap        filler, decap and tap cells
other logic         gates that feed no register or macro of a unit
==================  =========================================================

Synthesis flattens the design, so its gates (``_NNNNNN_``) carry no unit.
Each of them is counted in the unit of the nearest register or macro that it
feeds, found by a search backwards from the units' cells through logic and
buffers. In this layout 42,088 of the 42,187 such gates were reached, and 99
remain as other logic.

``check-gds-vt`` reads the GDS with KLayout, lists every cell whose name ends
in a flavour suffix, and counts their placements under the top cell. It
fails on any SLVT cell in the file, placed or not, on a GDS without standard
cells, and on a file that it can't read.

Results
-------

The three readings agree:

=====================  ========  ========  ====  =======
Reading                RVT       LVT       SLVT  Macros
=====================  ========  ========  ====  =======
``final.def``          117,738   17,700    0     19
``6_final.odb``        117,738   17,700    0     19
``final.gds``          117,738   17,700    0     n/a
=====================  ========  ========  ====  =======

The DEF line is the former form of ``check-vt``, which read the DEF with the
platform's LEF files. Of ``check-vt``'s output on the database::

    vt: flavour   instances     area um2   share
    vt: RVT          117738      14897.1   55.9%
    vt: LVT           17700       2011.4    7.5%
    vt: SLVT              0          0.0    0.0%
    vt: macro            19       9737.7   36.5%
    vt: total        135457      26646.2
    vt: group                   RVT    RVT um2      LVT    LVT um2   SLVT SLVT um2  macro um2  total um2
    vt: clock tree              983      186.2        0        0.0      0      0.0        0.0      186.2
    vt: fill and tap          60522     5700.1     6940      532.7      0      0.0        0.0     6232.7
    vt: repair                 8472      679.2      669       57.0      0      0.0        0.0      736.2
    vt: scan                    762       70.6        0        0.0      0      0.0        0.0       70.6
    vt: u_best                 3854      697.9     1138      128.5      0      0.0        0.0      826.4
    vt: u_match_array         31793     5495.5     6705     1001.3      0      0.0        0.0     6496.8
    vt: u_median               1193      223.7      610       70.9      0      0.0        0.0      294.6
    vt: u_solver               4454      785.5     1366      169.8      0      0.0        0.0      955.3
    vt: u_vtx_out              1855      490.5      120       34.0      0      0.0        0.0      524.5
    vt: u_window_mem            626       28.1        5        0.3      0      0.0     2247.2     2275.7
    vt: PASS, no SLVT instance among 135457 in .../6_final.odb

and of ``check-gds-vt``'s::

    gds: RVT     92 cells,  117738 placements
    gds: LVT     80 cells,   17700 placements
    gds: SLVT     0 cells,       0 placements
    gds: PASS, no SLVT cell in .../final.gds (top lme)

LVT makes up 7.5% of all cell area, the macros' 36.5% included. Most of it
is in the matcher (1,001 of its 6,497 um2), the solver and the best-match
search (``u_best``). The clock tree is all RVT, and 669 of the 9,141 repair
buffers are LVT.

Release 1.3
-----------

On the record run of 1.3 (sign-off run 14, commit 2526bc1), with the Vt guard
of 22 ps, ``make check-vt`` read the routed database and ``make check-gds-vt``
the merged GDS:

=====================  ========  ========  ====  =======
Reading                RVT       LVT       SLVT  Macros
=====================  ========  ========  ====  =======
``6_final.odb``        118,089   4,077     0     19
``final.gds``          118,089   4,077     0     n/a
=====================  ========  ========  ====  =======

.. code-block:: text

    vt: RVT          118089      15756.5   60.6%
    vt: LVT            4077        520.4    2.0%
    vt: SLVT              0          0.0    0.0%
    vt: macro            19       9737.7   37.4%
    gds: PASS, no SLVT cell in build/lme/final.gds (top lme)

LVT is 2.0% of all cell area, the macros' 37.4% included. The 4,077 LVT cells
are those that the Vt stage keeps (``vt_guard_1_3.rst``). ``make check-vt``
also gives the mix by unit in ``build/checks/vt.log``.

Failing inputs
--------------

Each check was run once on bad copies made outside the repository, and its
make target exited with an error each time. A copy of the database with one
``INVx1_ASAP7_75t_R`` swapped for the kit's ``INVx1_ASAP7_75t_SL``, and a
database that did not exist, gave::

    vt: SLVT instance _064196_ (INVx1_ASAP7_75t_SL)
    vt: FAIL, 1 SLVT instances in .../one_slvt.odb
    vt: FAIL, no file .../missing.odb

A copy of ``final.gds`` with the kit's ``INVx1_ASAP7_75t_SL`` placed once in
the top cell, a GDS with an empty top cell and a text file named ``.gds``
gave::

    gds: SLVT     1 cells,       1 placements
    gds: FAIL, 1 SLVT cells in .../one_slvt.gds: INVx1_ASAP7_75t_SL
    gds: FAIL, .../no_cells.gds holds no standard cell
    gds: FAIL, cannot read .../garbage.gds: Stream has unknown format: .../garbage.gds in Layout.read

Release 1.4
-----------

``make eco-checks`` in the release run of 1.4 (run 46) counted the ECO's
routed database and GDS:

.. code-block:: text

   vt: RVT          118103      15756.5   60.6%
   vt: LVT            4077        520.4    2.0%
   vt: SLVT              0          0.0    0.0%
   vt: macro            19       9737.7   37.4%
   vt: total        122199      26014.6
   gds: PASS, no SLVT cell in build/eco/final.gds (top lme)

The 14 cells of the ECO are RVT, so only the RVT count moved (118,089 in
1.3).

Release 1.5
-----------

The release run of 1.5 (run 56) counted the routed database and the GDS of
its layout, the layout of the record run:

.. code-block:: text

   vt: RVT          115455      15628.9   60.1%
   vt: LVT            4996        648.0    2.5%
   vt: SLVT              0          0.0    0.0%
   vt: macro            19       9737.7   37.4%
   vt: total        120470      26014.6
   vt: every LVT cell outside fill and taps is one of the 4996 that the Vt recovery kept
   gds: RVT     93 cells,  115455 placements
   gds: LVT     66 cells,    4996 placements
   gds: SLVT     0 cells,       0 placements
   gds: PASS, no SLVT cell in build/lme/final.gds (top lme)

The 4,996 LVT cells are those that the Vt stage kept at its guard of 36 ps,
against 4,077 at 22 ps in 1.3 and 1.4. The 1,140 spare cells are RVT. The
layouts of runs 47 to 54, laid out without the Vt stage, kept 12,004 LVT
cells with timing, and ``check-vt`` now fails such a layout.

Release 1.6
-----------

The ECO of 1.6 changes no cell, so ``make check-vt`` and ``make
check-gds-vt`` on its database and GDS (``build/eco/final.odb`` and
``final.gds``, in the ECO's checks of the record run, sign-off run 23) gave
the mix of 1.5 exactly:

.. code-block:: text

   vt: RVT          115455      15628.9   60.1%
   vt: LVT            4996        648.0    2.5%
   vt: SLVT              0          0.0    0.0%
   vt: PASS, no SLVT instance among 120470 in build/eco/final.odb
   gds: SLVT     0 cells,       0 placements
   gds: PASS, no SLVT cell in build/eco/final.gds (top lme)

Release 1.7
-----------

The record run of 1.7 (sign-off run 26, commit 8b55e42) counted the routed
database and the GDS of the 800 ps layout with ``make check-vt`` and ``make
check-gds-vt``:

.. code-block:: text

   vt: RVT          114293      15254.8   58.6%
   vt: LVT            6739       1022.1    3.9%
   vt: SLVT              0          0.0    0.0%
   vt: macro            19       9737.7   37.4%
   vt: total        121051      26014.6
   vt: every LVT cell outside fill and taps is one of the 6739 that the Vt recovery kept
   gds: RVT     94 cells,  114293 placements
   gds: LVT     74 cells,    6739 placements
   gds: SLVT     0 cells,       0 placements
   gds: PASS, no SLVT cell in build/lme/final.gds (top lme)

Beside 1.6, with the leakage and power of each flavour summed from the
sign-off's instance table at TT on its workload (1.6 from its release run,
sign-off run 24):

=============================  ============  ============
Figure                         1.6           1.7
=============================  ============  ============
LVT cells                      4,996         6,739
LVT area                       648.0 um2     1,022.1 um2
LVT leakage at TT              0.0034 mW     0.0049 mW
LVT power at TT                2.33 mW       3.73 mW
RVT cells                      115,455       114,293
RVT leakage at TT              0.0073 mW     0.0072 mW
SLVT cells, database and GDS   0             0
=============================  ============  ============

The LVT cells are those that the Vt stage kept at its guard of 36 ps. Most
stand in the matching columns (4,930, 770.1 um2), the solver (782) and the
best tracker (653), where the 800 ps paths are.

Not checked
-----------

The unit of a synthesis gate is inferred from connectivity, so a gate that
feeds two units is counted in whichever the search reaches first. The GDS
check reads cell names only: it does not look at the implant layers under
each cell.
