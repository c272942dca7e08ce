set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(NUM_CORES)

# parasitics and abstract, shared by every corner
if {$view eq "layout"} {
    read_db $::env(ODB_FILE)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/lme.spef
    write_abstract_lef -bloat_occupied_layers $views/lme.lef
    exit
}

# one corner, so that no arc takes another corner's delays
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $views/lme.spef

# the port budgets refer to the registers' mean clock arrival, so the
# parasitics are read before the constraints
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# slack inside the block
report_tns
report_tns -min
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $view $setup $hold]

write_timing_model -library_name lme_$view -cell_name lme $views/lme_$view.lib
