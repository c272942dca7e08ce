# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# scan_en stays free, as from the floorplan on
unset_case_analysis [get_ports scan_en]

# the scan inputs' first flops sit at the ends of gated branches, and their hold lost up to 22 ps from global
# to detailed routing, so these inputs are repaired with 15 ps more hold than the sign-off budget
set_input_delay -min -15 {*}[at_mean_arrival clk] [get_ports {scan_in[*]}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
