Hold buffers of sign-off run 6
==============================

The routed layout that sign-off run 6 passed, that of commit 70281ae,
carries 6,270 hold buffers: 4,803 ``BUFx2_ASAP7_75t_R`` and 1,467
``BUFx4_ASAP7_75t_R``, 500 um2 in all, or 4.7% of the 10,676 um2 of cells.
The flow's hold repair names them ``hold<N>``. Its logs of the run count
4,990 inserted after the clock tree and 1,280 after global routing, and the
same 6,270 stand in ``final.def`` and ``final.v``. The placed layout has
none. Nearly three quarters of them serve scan-shift paths between
neighbouring flops.

The figures come from the FF session of ``make risk-report`` (see Known-risk
paths of sign-off run 6, Method) on the layout and the extraction of run 6.
The layout was not changed, and the release run (sign-off run 9, commit
58ced96) printed the same counts from its own ``make risk-report``. The cause of
most of them, scan links between flops on different clock-gate branches, also
sets the design's worst hold margin, a scan link without a buffer at +12.8 ps
at FF. Stitching the chains along the clock-gate branches removes most of
these buffers, but the trial below moved the headline margins onto scan input
paths and made them thinner, so release 1.0 keeps its stitching.

Buffers by origin
-----------------

Every buffer, inverter and delay cell of the netlist is counted by the
instance name that the step which made it gives:

====================  ==================================================  =======  =========  ===========
Origin                Instance names                                      Buffers  Inverters  Delay cells
====================  ==================================================  =======  =========  ===========
Synthesis             ``_<N>_``                                           0        11,469     0
Placement repair      ``load_slew<N>``                                    10       0          0
Timing repair         ``rebuffer<N>``, ``remap<N>``                       1,600    700        0
Clock trees           ``clkbuf_*``                                        983      0          0
Hold repair           ``hold<N>``                                         6,270    0          0
Port buffers          ``input<N>``, ``output<N>``, ``port_buffer_<N>``,   307      0          0
                      ``scan_in_buffer_<N>``
Scan-enable tree      ``scan_en_tree_*``                                  749      0          0
====================  ==================================================  =======  =========  ===========

No cell is of another origin. None of the 123 buffers of the synthesized
netlist is left. The kit's delay cells (``HB*``) match the flow's don't-use
pattern ``*xp*_ASAP7*``, so hold repair used plain buffers. The timing
repair counts include 533 buffers and inverters inside the two reset
synchronizers, which drive the synchronous resets.

Paths served
------------

Each hold buffer is assigned to the endpoint behind it, through buffers and
logic, with the least hold slack at FF, and to the start of that endpoint's
worst hold path. A path counts as scan data when it ends at a scan input
(``SI``) and starts at a register, as a scan port when it starts at
``scan_in[*]``, and as a stream port when it starts at another input port.

=====================  ======================  =======  =========  =============  ==========
Path served            Unit of the endpoint    Buffers  Endpoints  Capture after  Worst hold
                                                                   launch
=====================  ======================  =======  =========  =============  ==========
Scan data              ``u_match_array``       2,360    2,099      +28.5 ps       +14.5 ps
Scan data              ``u_vtx_out``           1,026    1,023      +29.5 ps       +15.2 ps
Scan data              ``u_best``              487      383        +27.9 ps       +18.1 ps
Scan data              ``u_vec_buf``           287      254        +27.7 ps       +14.3 ps
Scan data              ``u_solver``            267      244        +28.2 ps       +17.7 ps
Scan data              ``u_pix_in``            78       60         +28.7 ps       +17.1 ps
Scan data              ``u_median``            68       57         +27.7 ps       +17.2 ps
Scan data              ``u_config_crossing``   41       36         +27.2 ps       +15.2 ps
Scan data              five other units        32       32
Scan port              ``u_match_array``,      29       11         +30.5 to       +13.7 ps
                       ``u_pix_in``,                               +35.5 ps
                       ``u_solver``
Macro input            ``u_block_mem``         250      119        +27.5 ps       +21.5 ps
Macro input            ``u_state_mem``         193      95         +33.8 ps       +21.2 ps
Macro input            ``u_term_mem``          165      115        +21.6 ps       +15.7 ps
Macro input            ``u_vec_buf``           142      52         +28.1 ps       +22.4 ps
Macro input            ``u_window_mem``        62       38         +25.5 ps       +19.6 ps
Register data          ``u_best``              232      199        +31.1 ps       +24.2 ps
Register data          ``u_solver``            34       34         +32.8 ps       +23.2 ps
Register data          ``u_vec_buf``           30       30         +32.0 ps       +29.0 ps
Register data          ``u_match_array``       29       29         +35.4 ps       +23.2 ps
Register data          five other units        8        7
Stream port            ``u_pix_in``            443      128        +34.3 ps       +32.7 ps
Stream port            ``u_vtx_out``           7        3          +28.0 ps       +43.0 ps
=====================  ======================  =======  =========  =============  ==========

Capture after launch is the median, over the endpoints served, of the
capture clock's late arrival less the launch clock's early arrival (at a
port, less the data's arrival), before the common-path credit. Worst hold is
the least hold slack of those endpoints after repair.

=====================  =======  =======
Service                Buffers  Share
=====================  =======  =======
Scan data and ports    4,675    74.6%
Macro inputs           812      13.0%
Register data          333      5.3%
Stream ports           450      7.2%
=====================  =======  =======

Cause
-----

**Short scan paths across clock gates.** The chains are stitched by
placement, so a scan input takes the output of a neighbouring flop over a
short wire with no cell between them. Every register bank with an enable is
clocked through its own clock gate and the small tree below it, and
neighbours in a chain often hang on different gates. Of the 13,911 links of
the chains, 5,289 join flops whose clocks come through different gates, or
one through a gate and one from the root tree, and 4,100 of them carry hold
buffers. Of the 7,784 links between flops on one leaf net, 18 do:

==============================================  =====  ===================
Clocks of the two flops of a link               Links  With hold buffers
==============================================  =====  ===================
same leaf net                                   7,784  18
same gate or root, other leaf net               838    73
different gates, or a gate and the root         5,289  4,100
==============================================  =====  ===================

On the buffered scan paths the capture clock comes a median 28 ps after the
launch clock. With the 10 ps hold uncertainty and the flow's hold margin of
15 ps, one buffer was enough on most (4,646 buffers on 4,188 scan inputs).
The 1,026 in ``u_vtx_out`` sit on its skid FIFO, 16 entries of 66 flops,
each entry behind its own gate. These paths carry data only while shifting,
but their hold check counts in function mode as well, and the worst hold of
the design (+12.8 ps) is such a path without a buffer.

**Macro input hold.** The Liberty views of all four memory types hold every
input 50 ps after the clock edge, and the macros' clocks arrive a median 22
to 34 ps after the registers that drive their address, enable and data
pins. The 419 macro inputs took about two buffers each. The specification
states that the macros' 50 ps input hold is met by hold buffers.

**Port budgets.** The inputs have a minimum input delay of 0 from the mean
clock arrival at the registers, and the registers that capture the pixel
stream are clocked a median 34 ps after the data reaches their port. The
128 such registers in ``u_pix_in`` took 443 buffers, about 3.5 each. The
scan inputs are budgeted alike and took 29 buffers on the 11 first flops
that they reach.

**Register data.** The 333 buffers on functional data pins serve short paths
between registers, most of them into ``u_best``, where the capture clock
comes a median 31 to 35 ps after the launch clock.

Restitching trial (run 13)
--------------------------

One trial chained the flops behind each clock gate one after another, so that
a chain crosses between branches only from one group to the next, and ran the
flow to GDS in a build of its own from the release commit with only the
stitching script changed. Sign-off's timing and electrical checks alone were
then run on it:

==========================  ===============  ==============================
Figure                      Release layout   Restitched trial
==========================  ===============  ==============================
hold buffers                6,268            1,840
instances, fill included    135,457          132,217
worst setup, func SS        +31.2 ps         +26.4 ps (``scan_in[9]``)
worst hold, FF              +12.8 ps         +7.0 ps (``scan_in[6]`` to the
                                             first flop of its chain)
shift setup, SS             +4.36 ns         +4.37 ns
scan shift (check-scan)     pass             pass
==========================  ===============  ==============================

The buffers fell by 71%, but both headline margins moved onto scan input
port paths and became thinner, because the new order put other flops at the
heads of the chains. The trial was not adopted, and the stitching script is
the release's. Grouping by branch while keeping each chain's first flop near
its pin remains open.
Release 1.2 stitches the chains by clock gate with both ends of every chain
near the scan pins (``scan_stitching.rst``).

Not checked
-----------

The assignment uses the functional constraints at FF. A buffer that lies
ahead of several endpoints is counted once, at the endpoint with the least
slack. Shift-mode timing was not run for this record. Whether another chain
order or tree would need fewer buffers was not tried.
