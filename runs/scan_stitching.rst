Scan chains by clock group
==========================

The chains of release 1.1 are stitched by placement, in vertical strips, so
neighbours in a chain often hang on different clock gates. On the 1.1 script,
laid out again at four threads, 5,291 of the 14,127 links between two flops
join flops behind different gates, or a gate and a root, and 4,016 of them
carry hold buffers. The worst setup path of that layout is ``scan_in[8]`` into
``u_apb_regs.apb_prdata[21]``, the first flop of chain 8, a ``clk``-budgeted
input captured by a ``pclk`` register under the crossing bound.

Stitching
---------

``flow/scan_stitch.tcl`` groups the scan flops by the net on their clock pin,
which before the clock tree is a gate's output or the ``clk`` or ``pclk``
root. The ``clk`` groups are taken west to east by their median and fill the
chains in turn. Each chain ends in the western part of a group and the next
chain starts in the rest of it. The group split there is the one, of the next
64 that could end the chain, whose two parts both reach farthest south. The
chain runs north through the pieces on the side of its first piece and back
south through the others. Inside a piece the flops are taken in bands about
as tall as the flops are apart, in alternate directions. The 124 ``pclk``
flops (five groups) stay in chain 8 as one run between two lockup latches, so
that chain 8 starts and ends on ``clk`` flops. The script stops on a
falling-edge scan flop.

The first trial (commit b3f5998) chose as a chain's ends the two of its
pieces that reached farthest south, and split a group wherever it overflowed
a chain. Its split groups sat inside their chains, one at positions 128 to
475 of chain 4, and 9 of the 24 ends lay 36 to 52 um up. The second trial
(commit c81264c) splits groups only at chain boundaries, as above. On the
placement that the stitching sees, all 24 ends of the second trial lie within
44 um of the south edge (1.1 had ends up to 42 um up), and both ends of
chains 4 to 7 lie within 5 um of the scan pins' x range. Both trials cross between
groups 216 times in place of 5,292. Their scan links are longer, 43.7 and
44.2 mm in all by Manhattan distance in place of 19.1 mm, because a gate's
flops lie among those of other gates.

Results
-------

Every layout was built at four threads from this branch, the baseline with
the 1.1 script (commit 241dc64). The slacks are those of the flow's final
report. The port slacks come from a timing session on ``6_final.odb`` with the
final report's constraints and ``6_final.spef``. The links come from ``make
scan-links``.

====================================  ===================  ===================  ===================
Figure                                1.1 script           First trial          Second trial
====================================  ===================  ===================  ===================
hold buffers (``hold<N>``)            7,056                2,066                2,363
placed cells, without taps and fill   71,031               65,294               65,655
cell area, without macros and taps    11,028 um2           10,509 um2           10,560 um2
links on one leaf net                 7,771 (17 buffered)  11,891 (52)          12,047 (42)
links on one gate, other leaf nets    1,065 (111)          2,021 (153)          1,865 (150)
links across gates                    5,291 (4,016)        214 (101)            214 (97)
links through a lockup latch          1                    2                    2
scan inputs with hold buffers         11 (32 buffers)      10 (33)              12 (45)
worst setup, SS                       +31.3 ps             +40.4 ps             +37.5 ps
worst hold, FF                        +4.9 ps              +12.3 ps             +11.5 ps
worst setup at global routing         +24.6 ps             +37.1 ps             +37.3 ps
routed wire                           449,002 um           445,226 um           445,411 um
``make check-scan``                   pass                 pass                 pass
``make check-floorplan``              pass                 pass                 pass
====================================  ===================  ===================  ===================

The worst setup path of the second trial is a register path inside column 19
of the matching array, and its worst hold a scan link from column 19 to
column 18. ``scan_in[8]`` now reaches a ``clk`` flop, with +156.6 ps of setup.

=============  ===============  ===============  ===============
Port           1.1 script       First trial      Second trial
=============  ===============  ===============  ===============
setup,         +31.3 ps ([8])   +88.6 ps ([2])   +114.3 ps ([2])
``scan_in``
hold,          +4.9 ps ([6])    +24.1 ps ([1])   +29.7 ps ([11])
``scan_in``
setup,         +118.9 ps ([4])  +87.2 ps ([8])   +103.9 ps ([9])
``scan_out``
hold,          +35.3 ps ([7])   +39.7 ps ([7])   +39.1 ps ([4])
``scan_out``
=============  ===============  ===============  ===============

The table gives the worst port of each kind. Of the 47 port slacks that both
the baseline and the second trial time, 23 are lower in the trial, and
``scan_in[8]`` has a hold check only in the trials. The second trial's worst
``scan_out`` setup is 15.0 ps below the baseline's, and every other worst
port figure is above it. The second trial has 297 more hold buffers than the
first. Its scan links carry 15 fewer and its scan inputs 12 more, so the rest
serve functional paths. ``make equiv``
proved the routed netlist of each trial equal to the RTL.

Not checked
-----------

Sign-off was not run, so shift-mode timing and the sign-off parasitics are
not checked. The figures are of four-thread layouts, and releases are built
at eight threads. Repair gave ``scan_lockup_8_0`` its LVT twin in both
trials.
