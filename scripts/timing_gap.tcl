source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]
set out $::env(GAP_DIR)
file mkdir $out

# the flow's own extraction, as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/flow.spef
read_spef $out/flow.spef
report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4 \
    > $out/setup_ss_flow.txt

# the sign-off's parasitics in the same session
if {[info exists ::env(SIGNOFF_SPEF)] && $::env(SIGNOFF_SPEF) ne ""} {
    read_spef $::env(SIGNOFF_SPEF)
    report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -endpoint_path_count 1 \
        -digits 4 > $out/setup_ss_signoff_spef.txt
}
