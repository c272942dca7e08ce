Runs
====

Each row is one run of the flow on the full design, in order. Slacks are at
SS with the functional constraints, in ps. A placement row is timed with
ideal clocks and parasitics estimated from placement, a routed row by the
flow's final report. Records of the runs that decided something are beside
this table.

=====  ========================  ==========  ======  =======  ======  ========  ===  =========  =========================
Run    Stage reached             Commit      WNS     TNS      Hold    Overflow  DRC  Cells      Area (um2, cells+macros)
=====  ========================  ==========  ======  =======  ======  ========  ===  =========  =========================
1      synthesis                 b9fda0a     -17     n/a      n/a     n/a       n/a  56,063     18,048
2      routed, GDS               b9fda0a     +21.5   0        +9.4    0         0    60,503     see record
3      placement                 c9911da     -65     -154     n/a     n/a       n/a  see below
=====  ========================  ==========  ======  =======  ======  ========  ===  =========  =========================

Records
-------

- ``trial_netlist.rst``: runs 1 to 3, the first synthesis, the first full
  layout and the placed critical paths.
