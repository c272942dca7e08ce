# M8 and M9 have no resistance in the platform, which stops the drop analysis,
# so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the report judges the committed budgets, resolved on the routed layout, and not the flow's extra hold margin
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
