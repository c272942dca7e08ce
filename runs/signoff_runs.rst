Whole sign-off runs
===================

Six whole runs of the sign-off command were made on routed layouts, each
about 20 to 30 minutes on this machine. Each found a few faults that the
flow's own reports do not show, and each fix went into the next layout.

Run 1 (layout of c9911da)
-------------------------

The routed netlist could not be read: ``scan_en_tree_1_0`` named both a
buffer of the scan-enable tree and its output net, and the lockup latch had
the same clash. Every check that reads the netlist (equiv, rtl, structure,
crossings, parasitics of those nets) failed on it. The bench was not yet in
the design file. Timing of the functional mode passed at every corner.
Shift-mode hold failed on 50 handshake payload captures::

    fail hold/shift/SS: -0.10508 ns (at least 0), u_config_crossing.request_data[15]$_SDFF_PP0_/QN
    to u_config_crossing.destination_request[15]$_SDFF_PP0_/D; 50 of 29518 endpoints miss

The shift constraints timed these as synchronous paths between the two
clock trees. They now carry the same bounded exception as in function,
with the reason that the capture flops load from their scan inputs while
shifting.

Run 2 (layout of 3d0dec8)
-------------------------

24 checks passed. The netlist names were fixed and slack passed in both
modes at every corner (setup +38.5 ps at SS, hold +10.6 ps at FF). New
misses:

- structure: the lockup latch and the unread byte-address bits
  ``apb_paddr[1:0]`` were not listed. Both are now listed with reasons.
- crossings: the mixed scan chain ended on a pclk flop that drove
  ``scan_out[9]`` directly, a crossing in function. The chain now starts
  with its pclk flops.
- ir: the first feed points lay on the other rail's straps.
- mutants: 25 of 30 caught (83%).

Run 3 (layout of d0e5b88)
-------------------------

26 checks passed. New misses:

- electrical: ``scan_in[9]`` drove the first flop of its chain with no
  buffer. The stitch now puts a held buffer behind every scan input.
- ir: 7.1% on VDD and 20.9% on VSS against 3%, worst at
  ``u_block_mem.u_bank1.u_macro`` (30.1, 16.08)::

      fail drop/VDD: 7.094 % (at most 3), 49.7 mV at u_block_mem.u_bank1.u_macro (30.1, 16.08)
      fail drop/VSS: 20.897 % (at most 3), 146 mV at u_block_mem.u_bank1.u_macro (30.1, 16.08)

The drop was studied with the grid solver on the routed database, with a
uniform activity (129 mW) and the same feed points. It gave 8.0% on VDD and
9.0% on VSS, so the difference between the rails in the sign-off run is not
explained. Setting the resistance of a layer group to nearly zero showed
where the drop lies:

==================================  ======  ======
Layers taken as ideal               VDD     VSS
==================================  ======  ======
none                                8.0%    9.0%
M8, M9 and their vias               3.2%    3.0%
M6 to M9                            1.8%    1.4%
M5 to M9                            0.9%    0.5%
==================================  ======  ======

Most of the drop is in the M8 and M9 mesh between the feed points, which
was 1.6 um wide at a 21.6 um pitch. Since M8 and M9 carry no signal, the
next layout widens those straps to the layer's 2.0 um maximum at a 5.4 um
pitch. The sign-off power of 171 mW includes each fake macro's Liberty
power on top of the power that the specification gives it (8.5 mW in place
of 2.0 mW for each window macro), so the macros in the south-west weigh
more than the specification intends.

Run 4 (layout of d4cfdad)
-------------------------

26 checks passed. The bench's four new directed checks took the mutation
check to 29 of 30 over all modules and 20 of 20 in control logic. The
drop was unchanged (same grid), and ``electrical`` still found
``scan_in[9]`` without a buffer: repair had removed the new buffer once it
was released after global placement. The scan input buffers are now held
through the whole flow. ``record`` failed because setup slack moved from
+38.5 ps to +17.7 ps with the new layout, more than 2% of the period.

Run 5 (layout of 50654e3)
-------------------------

The M8 and M9 straps were widened to 2.0 um at a 6.0 um pitch, and the
feed points moved under 16 um bumps of each rail (42 um by 61 um), three
points on each strap under a bump. The drop passed on both rails::

    pass drop/VDD: 2.5923 % (at most 3), 18.1 mV at u_block_mem.u_bank1.u_macro (30.1, 16.08)
    pass drop/VSS: 2.5634 % (at most 3), 17.9 mV at u_block_mem.u_bank1.u_macro (30.1, 16.08)

Of the 171 mW, 127 mW is macro power, most of it the window macros read
every cycle. ``electrical`` now found ``rst_n`` and ``s_axis_pix_tvalid``
without a port buffer: the flow's port buffers had been rebuilt into logic
by repair after the clock tree. A hook after detailed placement now buffers
every data port that lacks a buffer and holds the buffers and their port
nets. The M5 and M6 straps were also doubled (0.216 and 0.544 um), which a
grid study with uniform activity put at 2.9% against 3.9%, to keep margin
on the drop.

=========================  ==========  ==========
Figure                     Run 4       Run 5
=========================  ==========  ==========
IR drop VDD                7.1%        2.59%
IR drop VSS                20.9%       2.56%
setup slack, func SS       +17.7 ps    +32.4 ps
hold slack, func FF        +8.2 ps     +6.0 ps
mutants, all modules       29 of 30    29 of 30
lines and branches         99.7%       99.7%, 99.5%
=========================  ==========  ==========

Run 6 (layout of 70281ae)
-------------------------

The port buffers held and the drop fell further with the doubled M5 and M6
straps. Every check passed::

    SIGNOFF PASS lme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========  ==========
Figure                      Run 5       Run 6
==========================  ==========  ==========
IR drop VDD                 2.59%       2.08%
IR drop VSS                 2.56%       2.17%
setup slack, func SS        +32.4 ps    +31.2 ps
hold slack, FF              +6.0 ps     +12.8 ps
port buffers missing        2           0
placed cells                67,957      67,976
==========================  ==========  ==========

The run was made with ``--record``, so ``runs/signoff.csv`` holds its
figures and ``record`` was not compared in it. The worst setup path at SS
runs from ``scan_in[9]`` to a scan input in function mode, at +31.2 ps,
and the worst hold path lies inside a matching column, at +12.8 ps at FF.
The project's own checks passed on the same layout: floorplan and scan
targets, the scan shift through all 12 chains, the Vt mix (no SLVT among
135,457 instances), the clock report (clk skew 34 ps, macros within 19 ps
of their readers) and the hand-off views in three corners.
