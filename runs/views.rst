Hand-off views
==============

``make views`` builds the views from the routed layout into
``build/lme/views``, and none of them is committed. The figures below are
from the views of the release run (see Clean rebuilds and the release run),
whose layout equals that of sign-off run 6.

Views
-----

=================================================  ========  ===================================================
File                                               Size      Content
=================================================  ========  ===================================================
``lme.gds``                                        82 MB     merged layout: 117,738 RVT and 17,700 LVT cells,
                                                             67,462 filler, decap and tap cells, wiring and
                                                             grid; the four memory types as empty cells, since
                                                             the kit has no layout for them; no metal fill
``lme.v``                                          9.0 MB    routed netlist without physical-only cells
``lme_physical.v``                                 16 MB     all 135,457 instances, with supply connections
``lme_func.sdc``, ``lme_shift.sdc``                7-15 kB   the constraints of the two modes, generated for
                                                             the routed netlist (see Hand-off constraints)
``lme.lef``                                        56 kB     outline 246.78 x 123.39 um, 311 signal pins on
                                                             their edges, ``VDD`` and ``VSS`` as their M8 and
                                                             M9 straps, obstructions on M1 to M7
``lme_ss.lib``, ``lme_tt.lib``, ``lme_ff.lib``     0.8 MB    timing models of mode ``func``, one corner a
                                                             session, without ``set_driving_cell``
``lme_ss.spef``, ``lme_tt.spef``, ``lme_ff.spef``  97 MB     parasitics, the same extraction for each corner
=================================================  ========  ===================================================

The kit's extraction rules hold one model, so the three SPEF files are one
extraction written three times. The layout tool's own extraction gave 10%
more total capacitance than the sign-off's (median 18% a net) with the same
rules and via resistances, and port slacks up to 19.7 ps apart, so the
parasitics are extracted by OpenROAD from ``final.def`` as the sign-off does.
On the layout of sign-off run 6 the SPEF bodies equal the sign-off's, and flat
timing with them gives the sign-off's slacks (+31.46 ps setup at SS, +12.85
ps hold at FF, in the layout tool under ``func.sdc``).

View check
----------

The last step of ``make views`` reads every view together. It fails on a pin
that one view lacks, a direction or bus width that differs, and a LEF outline
that differs from the DEF's die. It then compares each Liberty model with
flat timing of the routed netlist and its SPEF at the same corner, on every
timed port arc (input setup and hold, output maximum and minimum, on both
clocks), and fails on an error above 5 ps, half the hold uncertainty of
either clock::

    views: ss model against flat timing, 609 port arcs (9 untimed in both), worst error -0.82 ps at apb_prdata[25] max
    views: tt model against flat timing, 609 port arcs (9 untimed in both), worst error -0.54 ps at m_axis_vtx_tdata[58] max
    views: ff model against flat timing, 609 port arcs (9 untimed in both), worst error -0.37 ps at apb_prdata[25] max
    views: PASS, 3 corners

The models carry the block's 5% derate in their setup and hold values but not
in their clock-to-output delays, and no clock uncertainty. The bounds on
``rst_n``, ``presetn`` and ``scan_in[9]`` use ``set_max_delay
-ignore_clock_latency``, which a model cannot carry, so the check times those
with the latency counted on both sides.

Hand-off constraints
--------------------

``make views`` used to copy ``constraints/func.sdc`` and ``shift.sdc`` into
the views. Both source the sign-off installation's ``sdc.tcl`` and set every
port delay with ``{*}[at_mean_arrival clk]``, which resolves only at load
time, so a timer without that installation could not read the copies.

``scripts/handoff_sdc.tcl`` now writes them. It runs the committed
constraints in one OpenROAD session that holds the routed netlist, the views'
SPEF and the libraries of all three corners. Every constraint command is
recorded as it runs, with its objects named by ``get_ports``, ``get_pins``,
``get_clocks`` or ``get_lib_cells``, under the comments that stood above it.
The helper returns the register nearest the mean arrival at every corner, and
each port delay is written with ``-reference_pin`` on that register's clock
pin. The committed constraints are unchanged, and the flow and the sign-off
read them as before.

The OpenROAD sessions read the sequential libraries with the condition on the
clock gates' clock-to-output arcs dropped, as the sign-off and the known-risk
report do. With the kit's libraries no clock passed a gate in shift, so only
443 of the 13,808 ``clk`` registers had an arrival, and the helper picked
``u_median.row_high[1]`` and ``u_apb_reset_sync/hold1`` where the sign-off
had picked ``difference[116]`` of column 2 and ``request_data[23]``.

The check now times each mode at each corner twice in OpenROAD, a session
each: under the committed constraints with the helper, as the sign-off does,
and under the generated file in a session that fails if any file is sourced
or ``at_mean_arrival`` exists. It compares every port slack and the worst
setup and hold slack, and fails on a difference above 5 ps. The flat timing
for the model comparison now reads the generated ``lme_func.sdc`` with the
reference pins and driving cells removed, so only the committed sessions read
the helper. The model figures above did not change.

The figures below are from ``make -j2 views`` on a copy of release 1.0's
layout. Its two generators and 15 timing sessions took 21 minutes::

    views: lme_func.sdc counts clk from u_best.g_level[1].g_merge.held[4][34]$_SDFF_PP0_/CLK
    views: lme_func.sdc counts pclk from u_config_crossing.request_data[25]$_SDFF_PP0_/CLK
    views: ss func hand-off against committed constraints, 609 port arcs (9 untimed in both), worst error +2.07 ps at s_axis_pix_tvalid min
    views: ss func worst setup slack 33.13 ps, +1.93 ps from the committed constraints
    views: ss func worst hold slack 40.58 ps, +0.00 ps from the committed constraints
    views: ff func hand-off against committed constraints, 609 port arcs (9 untimed in both), worst error -0.62 ps at apb_prdata[10] max
    views: PASS, 3 corners

Port errors and worst slacks, in ps:

=====  ======  ================  ================  ===============  ===============  ==============
Mode   Corner  Worst port error  Setup, committed  Setup, hand-off  Hold, committed  Hold, hand-off
=====  ======  ================  ================  ===============  ===============  ==============
func   SS      +2.07             31.21             33.13            40.58            40.58
func   TT      -1.09             152.33            153.42           24.47            24.47
func   FF      -0.62             219.66            219.80           12.76            12.76
shift  SS      +2.07             111.76            113.68           40.58            40.58
shift  TT      +1.09             228.90            230.00           24.47            24.47
shift  FF      -0.62             293.61            293.76           12.76            12.76
=====  ======  ================  ================  ===============  ===============  ==============

The committed constraints reproduce the sign-off's own figures, +31.2 ps
setup at SS in ``func``, +12.8 ps hold at FF and +111.8 ps for ``rst_n`` in
``shift``. The sign-off times each corner alone and picks the register nearest
the mean at that corner. At SS that register's mean arrival is within 0.1 ps
of the hand-off pin's, but its late arrival is 1.92 ps later (352.39 against
350.47 ps on the path from ``scan_in[9]``) and its early arrival about 2 ps
earlier. The generated files are therefore about 2 ps optimistic at SS on both
setup and hold, and within 1.1 ps at TT and FF.

Release 1.1
~~~~~~~~~~~

The release run of 1.1 built the views of its own layout inside ``make
signoff``, four jobs at a time, and the check passed::

    views: ss model against flat timing, 609 port arcs (9 untimed in both), worst error -0.75 ps at m_axis_vtx_tdata[16] max
    views: tt model against flat timing, 609 port arcs (9 untimed in both), worst error -0.39 ps at apb_prdata[21] max
    views: ff model against flat timing, 609 port arcs (9 untimed in both), worst error -0.27 ps at m_axis_vtx_tdata[7] min
    views: lme_func.sdc counts clk from u_match_array.g_column[18].u_column.operand[94]$_SDFF_PP0_/CLK
    views: lme_func.sdc counts pclk from u_config_crossing.request_data[6]$_SDFF_PP0_/CLK
    views: ss func hand-off against committed constraints, 609 port arcs (9 untimed in both), worst error -3.86 ps at apb_pwdata[1] min
    views: tt func hand-off against committed constraints, 609 port arcs (9 untimed in both), worst error +1.09 ps at apb_prdata[21] min
    views: ff func hand-off against committed constraints, 609 port arcs (9 untimed in both), worst error +0.96 ps at apb_prdata[15] min
    views: ss shift hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -3.86 ps at apb_pwdata[1] min
    views: PASS, 3 corners

=====  ======  ================  ================  ===============  ===============  ==============
Mode   Corner  Worst port error  Setup, committed  Setup, hand-off  Hold, committed  Hold, hand-off
=====  ======  ================  ================  ===============  ===============  ==============
func   SS      -3.86             35.62             35.73            37.77            37.77
func   TT      +1.09             153.86            154.20           24.08            24.04
func   FF      +0.96             221.10            221.20           12.42            12.42
shift  SS      -3.86             77.79             77.90            37.77            37.77
shift  TT      +1.09             197.05            197.39           24.08            24.04
shift  FF      +0.96             262.83            262.93           12.42            12.42
=====  ======  ================  ================  ===============  ===============  ==============

The committed columns are the hand-off figures less the differences that the
check prints. The worst port error, 3.86 ps on an APB input's hold at SS,
uses 77% of the 5 ps limit.

Release 1.2
~~~~~~~~~~~

The release run of 1.2 (sign-off run 12) built the views of its layout in the
same way, and the check passed::

    views: ss model against flat timing, 610 port arcs (8 untimed in both), worst error -0.98 ps at s_axis_pix_tready max
    views: tt model against flat timing, 610 port arcs (8 untimed in both), worst error -0.38 ps at apb_prdata[12] max
    views: ff model against flat timing, 610 port arcs (8 untimed in both), worst error -0.34 ps at m_axis_vtx_tdata[3] max
    views: lme_func.sdc counts clk from u_match_array.g_column[17].u_column.operand[97]$_SDFF_PP0_/CLK
    views: lme_func.sdc counts pclk from u_access_crossing.request_data[2]$_SDFF_PP0_/CLK
    views: ss func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -0.67 ps at presetn max
    views: tt func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -0.42 ps at rst_n max
    views: ff func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -0.59 ps at apb_pwdata[12] min
    views: ss shift hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -0.67 ps at apb_penable max
    views: PASS, 3 corners

The port arcs are 610, one more than in 1.1, because ``scan_in[8]`` now has a
hold check into a ``clk`` flop. The worst hand-off error is 0.67 ps, 13% of the
5 ps limit, against 3.86 ps in 1.1.

Release 1.3
~~~~~~~~~~~

The record run of 1.3 (sign-off run 14, commit 2526bc1) built the views of
the 453-row layout inside ``make signoff``, and the check passed::

    views: clk counts from u_match_array.g_column[2].u_column.difference[2]$_DFF_P_/CLK
    views: pclk counts from u_config_crossing.request_data[7]$_SDFF_PP0_/CLK
    views: clk counts from u_match_array.g_column[2].u_column.difference[2]$_DFF_P_/CLK
    views: pclk counts from u_config_crossing.request_data[7]$_SDFF_PP0_/CLK
    views: ss model against flat timing, 610 port arcs (8 untimed in both), worst error -0.99 ps at scan_out[1] max
    views: tt model against flat timing, 610 port arcs (8 untimed in both), worst error -0.60 ps at s_axis_pix_tlast max
    views: ff model against flat timing, 610 port arcs (8 untimed in both), worst error -0.53 ps at s_axis_pix_tready max
    views: lme_func.sdc counts clk from u_match_array.g_column[2].u_column.difference[2]$_DFF_P_/CLK
    views: lme_func.sdc counts pclk from u_config_crossing.request_data[7]$_SDFF_PP0_/CLK
    views: ss func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -0.73 ps at apb_penable min
    views: tt func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -1.29 ps at s_axis_pix_tdata[103] min
    views: ff func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error +0.39 ps at apb_penable max
    views: lme_shift.sdc counts clk from u_match_array.g_column[2].u_column.difference[2]$_DFF_P_/CLK
    views: lme_shift.sdc counts pclk from u_config_crossing.request_data[7]$_SDFF_PP0_/CLK
    views: ss shift hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -0.73 ps at apb_penable min
    views: tt shift hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error -1.29 ps at s_axis_pix_tdata[103] min
    views: ff shift hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error +0.39 ps at apb_penable max
    views: PASS, 3 corners

The outline in ``lme.lef`` is 244.62 x 122.31 um with the same 311 signal
pins. The worst hand-off error is 1.29 ps (TT, ``s_axis_pix_tdata[103]``,
minimum delay), 26% of the 5 ps limit, against 0.67 ps in 1.2, and the worst
model error 0.99 ps (SS, ``scan_out[1]``). The worst setup slack at SS under
the hand-off files equals the committed constraints' (+24.60 ps), and the
worst hold slack at FF too (+12.67 ps). The reference pins moved with the new
placement.

Failing inputs
--------------

The check was run on bad copies made outside the repository, and ``make
views`` exited with an error each time:

- a LEF with the pin ``apb_paddr[3]`` removed: ``lme.lef has no pin
  apb_paddr[3]``, the pin timed flat only at each corner, and ``views: FAIL, 7
  problems``;
- a TT model with ``s_axis_pix_tdata`` narrowed to 127 bits: ``lme_tt.lib
  gives s_axis_pix_tdata as [126:0], lme.v as [127:0]``, a -50.38 ps error,
  and ``views: FAIL, 3 problems``;
- a warning in the extraction log: the three SPEF files were removed and the
  target failed;
- a ``lme_func.sdc`` whose ``clk`` port delays count from the memory clock pin
  ``u_window_mem.u_bank5.u_macro/rclk`` instead: port errors of +20.28,
  +11.02 and +6.25 ps at SS, TT and FF, the worst setup and hold slack 8.77
  and -10.69 ps off at SS, and ``views: FAIL, 8 problems``, while the
  unchanged ``lme_shift.sdc`` still agreed;
- a ``lme_shift.sdc`` that sources the sign-off installation's ``sdc.tcl``: the SS
  session stopped with ``views: FAIL, the sign-off helper reached this session
  (.../sdc.tcl, at_mean_arrival, mean_clock_arrival,
  ::clock_arrival)`` and the target failed.

Release 1.6
-----------

``make eco-views`` writes the views of the ECO's layout into
``build/eco/views`` with the same targets, from the ECO's final database and
DEF. On the ECO's layout of the record run of 1.6, sign-off run 23, the
views and their check gave:

.. code-block:: text

   views: ss model against flat timing, 610 port arcs (8 untimed in both), worst error -0.87 ps at scan_out[1] max
   views: tt model against flat timing, 610 port arcs (8 untimed in both), worst error -0.46 ps at m_axis_vtx_tdata[57] max
   views: ff model against flat timing, 610 port arcs (8 untimed in both), worst error -0.56 ps at scan_out[0] max
   views: ss func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error +1.86 ps at apb_paddr[10] max
   views: ss func worst setup slack 37.39 ps, +0.00 ps from the committed constraints
   views: ff func worst hold slack 11.93 ps, +0.19 ps from the committed constraints
   views: PASS, 3 corners

The hand-off port slacks lie within 1.86 ps of the committed constraints'
and the models within 0.87 ps of flat timing, as on 1.5's layout, against
the limit of 5 ps.

Release 1.7
-----------

The ECO's views retired with the ECO, and ``make views`` writes the views of
the 800 ps layout as before. The record run of 1.7, sign-off run 26 at
8b55e42, gave:

.. code-block:: text

   views: ss model against flat timing, 610 port arcs (8 untimed in both), worst error -0.56 ps at m_axis_vtx_tvalid max
   views: tt model against flat timing, 610 port arcs (8 untimed in both), worst error -0.46 ps at m_axis_vtx_tdata[55] max
   views: ff model against flat timing, 610 port arcs (8 untimed in both), worst error -0.37 ps at scan_out[9] max
   views: ss func hand-off against committed constraints, 610 port arcs (8 untimed in both), worst error +2.38 ps at apb_prdata[28] max
   views: ss func worst setup slack 38.35 ps, +0.00 ps from the committed constraints
   views: ff func worst hold slack 8.51 ps, +0.25 ps from the committed constraints
   views: PASS, 3 corners

The models are written at the grade: ``lme_func.sdc`` creates ``clk`` with
a period of 800 ps, and ``lme_ss.lib`` gives ``clk`` a minimum period of
767.7 ps. The hand-off port slacks lie within 2.38 ps of the committed
constraints' and the models within 0.56 ps of flat timing, against the limit
of 5 ps.

Not checked
-----------

The hand-off constraints were read only by OpenSTA, in OpenROAD and in the
layout tool, and no other timer was at hand. Their check compares the port
slacks and the worst setup and hold slack of the design, not every register
path. The memories have no layout, and the GDS was not checked with a memory
layout merged in.
