# the spare flops are held again once the tree is built, so that no repair resizes or removes them
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# scan_en stays free, as from the floorplan on
unset_case_analysis [get_ports scan_en]

# the scan inputs' first flops sit at the ends of gated branches, and their hold lost up to 22 ps from global
# to detailed routing, so these inputs are repaired with 15 ps more hold than the sign-off budget
set_input_delay -min -15 {*}[at_mean_arrival clk] [get_ports {scan_in[*]}]

# in shift mode rst_n and presetn arrive 4.5 ns after the mean clock and must reach their synchronizers by 5 ns,
# which the functional bounds do not show, so the flow repairs them against the 500 ps that shift mode leaves
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n presetn}]

estimate_parasitics -placement
repair_timing_helper {*}[env_var_or_empty REPAIR_TIMING_ARGS]
detailed_placement
check_placement -verbose
