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
``lme_func.sdc``, ``lme_shift.sdc``                4-5 kB    the constraints that the sign-off read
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
  target failed.

Not checked
-----------

The check does not read the port names of the SDC files. The SDC files take
their port reference from a helper of the sign-off installation, so a tool
without it cannot read them as they stand. The memories have no layout, and
the GDS was not checked with a memory layout merged in.
