# the repair after global routing takes the layout tool's own repair options as well, as the repair after the
# clock tree does (post_cts.tcl)
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args {*}[env_var_or_empty REPAIR_TIMING_ARGS]
    }
}
