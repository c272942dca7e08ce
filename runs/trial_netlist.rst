Trial netlist and first layouts
===============================

First synthesis (run 1, commit b9fda0a)
---------------------------------------

The full RTL at 24 columns synthesized to 56,063 cells, 13,512 of them
registers, and 18,048 um2 with the 9,738 um2 of macros. The matcher is about
44,000 of the cells (1,553 a column) and the tracker 4,950. Synthesis
estimated the clock missed by 17 ps after two RTL fixes made in this run's
session: the port gating of ``tready``, ``tvalid`` and ``pready`` hung on the
net of the reset synchronizer that also fans out to every register (-119 ps),
and the output FIFO's count waited for ``tready`` (-76 ps). The reset
synchronizer got a separate flop for the port gating, and the FIFO count now
selects between two precomputed values.

``COLUMNS`` stays at 24, the most that the specification allows. The placed
design of run 2 has 60,503 cells without taps and fill, and the routed one
about 68,500 (sign-off's placed_cells), both below the planned 80,000, so
neither 16 nor 12 columns comes nearer.

First full layout (run 2, commit b9fda0a)
-----------------------------------------

The floorplan script sized the die at 245.7 x 122.85 um from the netlist's
own areas (8,508 um2 of cells, 984 um2 allowed for the scan flops, 156 um2
of taps, 9,738 um2 of macros), smaller than the plan's first estimate of
274 x 137 um, which assumed 15,000 um2 of cells. The vector buffer therefore
moved to the north edge beside grid B.

The first routing left about 2,670 M4 violations at the pin edges of the
eight ``fakeregfile_128x64`` macros, whose supply bars in the kit's abstract
end 0.024 um from the signal pins. The technology set-up now starts those
bars 0.096 um in, as the ``fakeregfile_64x64`` abstract already does, in the
build's copy only, and sign-off reads that copy. Routing then converged to no
violation.

The flow's own final report gave setup +21.5 ps at SS and hold +9.4 ps at FF
after 4,153 hold buffers.

Placed timing (run 3, commit c9911da)
-------------------------------------

Placed timing at SS, with scan flops, clock gates, derates and uncertainty,
missed the bar of -43 ps (5% of the period) on 47 endpoints in run 2:

=========================================  ========  =========
Path                                       Run 2     Run 3
=========================================  ========  =========
solver blend multiply (6-bit slices)       -124 ps   met
column 4-to-1 row sum                      -92 ps    met
solver three-way mean                      -71 ps    met
output FIFO head select                    -52 ps    met
tracker third compare level                -47 ps    met
solver half sums of the new stage          n/a       -65 ps
worst slack, all paths                     -124 ps   -65 ps
endpoints below -43 ps                     47        2
total negative slack                       n/a       -154 ps
=========================================  ========  =========

The scan flops (SDFHx1, about 145 ps from clock to QN at these loads) cost
every stage some 50 ps against the synthesis estimate, which had taken the
plain flops. The fixes were made in the RTL. The column's last tree level
moved into the accumulator's three-input add. The solver multiplies by 3-bit
slices of the blend factor, sums the six products in two halves in a new
stage, forms the three-way mean's offset a stage early, and drives the grid
banks straight from its state registers, so the read-to-write loop stays at
10 cycles. The output FIFO reads its head through a one-hot select.

The run-3 placement still misses the bar on two endpoints, the sign bits of
the solver's low half sum (-65 ps and -63 ps). That is listed as open.
After the clock tree and repair the flow met setup with +34 ps (flow report).
