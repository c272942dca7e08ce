# gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR SDC RTL_FILES..
lassign $argv platform out sdc
set sources [lrange $argv 3 end]
set lib $platform/lib/NLDM

# slow corner, RVT and LVT, memories last
set kinds {AO INVBUF OA SIMPLE SEQ}
foreach flavour {RVT LVT} {
    foreach kind $kinds {
        read_liberty [glob $lib/asap7sc7p5t_${kind}_${flavour}_SS_nldm_*.lib*]
    }
}
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
foreach memory $memories {
    read_liberty $lib/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_\[RL\]_1x_*.lef]
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

# cells the layout bars too
# DFFHQx4 has no scan twin, and the scan flops come in only after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# every register of the source stays under its own name, never inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# synchronizers stay whole and keep their names, which scan insertion reads
set_keep_hierarchy lme_sync lme_reset_sync lme_state_sync

set_thread_count 8
read_rtl -top lme $sources
read_sdc -read_dir /opt/signoff $sdc

# the stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out/stages

file mkdir $out
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 5 > $out/synth_timing.rpt
report_results
