Vt guard of release 1.3
=======================

The Vt recovery stage turns LVT cells back to RVT after routing wherever
setup at SS keeps ``VT_SETUP_GUARD`` in the flow's timing (see
``vt_recovery.rst``). Releases 1.1 and 1.2 used 36 ps, the sign-off target of
20 ps plus the 15.9 ps by which the flow was optimistic on 1.1's port paths.
On the 453-row layout of 1.3 the flow is at most 1.41 ps optimistic under
200 ps at sign-off (``reset_removal.rst``, Sign-off run 13), so a guard of
22 ps keeps the target. This record compares the two guards on one routed
layout.

Runs
----

Both runs start from one ``5_route.odb``, built by ``make final`` of commit
af1fda2 at eight threads. A second ``make final`` in a copy of the build
folder rebuilt the same ``5_route.odb`` byte for byte, and its finish stage
ran with ``VT_SETUP_GUARD=22`` on make's command line. Each layout was then
judged by ``signoff run signoff/lme.toml --only timing,power -j 4`` with an
``--out`` folder of its own.

- Run 39: guard 36 ps, the layout of sign-off run 13 built again. Every
  timing and power figure equals run 13's.
- Run 40: guard 22 ps, the same routed wires.

The stage's own lines give the swaps:

.. code-block:: text

   vt: guard 36.0 ps setup at SS, hold floor 15.0 ps at FF
   vt: after, worst setup SS 36.026 ps, worst hold FF 13.760 ps, 12459 trials
   vt: 4886 kept cells listed in .../vt_recovery.rpt

   vt: guard 22.0 ps setup at SS, hold floor 15.0 ps at FF
   vt: after, worst setup SS 22.008 ps, worst hold FF 13.760 ps, 10984 trials
   vt: 4077 kept cells listed in .../vt_recovery.rpt

Results
-------

Setup is the worst slack at SS in functional mode, grouped from the sign-off
table of each run (``timing/func/SS/sta.tsv``): input ports are paths that
start at a port, output ports are the output checks, memories are paths into
a macro pin, and register paths are the rest. Power is the sign-off's split
at TT on its workload.

==================================  ==============  ==============  ========
Figure                              Guard 36 ps     Guard 22 ps     Change
                                    (run 39)        (run 40)
==================================  ==============  ==============  ========
LVT cells kept (with timing)        4,886           4,077           -809
Setup at SS, register paths, ps     +38.4           +24.6           -13.8
Setup at SS, input ports, ps        +49.5           +29.6           -19.9
Setup at SS, output ports, ps       +84.6           +71.9           -12.8
Setup at SS, into the memories, ps  +41.6           +36.7           -5.0
Recovery at SS, ps                  +419.3          +419.3          0
Shift mode at SS (recovery), ps     +50.3           +50.3           0
Hold at FF, both modes, ps          +12.7           +12.7           0
Standard cells at TT, mW            42.659          42.629          -0.030
Clock, mW                           8.447           8.447           0.000
Sequential, mW                      21.619          21.615          -0.004
Combinational, mW                   12.593          12.567          -0.026
Leakage, all cells and macros, mW   2.4598          2.4594          -0.0005
Total at TT, mW                     169.775         169.745         -0.030
==================================  ==============  ==============  ========

The 809 further swaps save 0.030 mW (0.07%) of the standard cells' power at
TT, almost all of it in internal and switching power of the combinational
cells, since the RVT cells have smaller input pins. Leakage at TT is too
small for its change to matter. Every functional group keeps more than
20 ps at sign-off, the nearest being the register paths at +24.6 ps, 2.6 ps
above the flow's +22.0 ps. Hold does not move, because the stage swaps only
where hold at FF keeps its floor.

Decision
--------

Both conditions for the lower guard hold: the standard cells' power at TT
falls and every functional group keeps +20 ps at sign-off. The guard of
release 1.3 is therefore 22 ps, the sign-off target of 20 ps and the 1.41 ps
of measured optimism rounded up to whole ps. ``flow/config.mk`` sets it and
the specification derives it (Clock tree and test). The cost is the setup
margin above the target, which falls from 18.4 to 4.6 ps on the register
paths.

Not run
-------

Only the timing and power groups of the sign-off ran on the two layouts. The
layout checks, DRC and LVS of run 40 were left to the record run of the
release, which builds the same layout from the committed setting. The known-
risk stages were not timed on run 40. The gap was measured on the guard-36
layout and is taken to hold after the swaps, since no wire moves.
