# scan twin of a flop master, or nothing
proc scan_twin {name} {
    if {[regsub {^DFFHQNx([0-9])_} $name {SDFHx\1_} twin]} {
        return $twin
    }
    if {[regsub {^DFFLQNx([0-9])_} $name {SDFLx\1_} twin]} {
        return $twin
    }
    return ""
}

# instance names of the synchronizers, which the netlist keeps as modules
proc synchronizer_instances {} {
    set found {}
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(lme_reset_sync|lme_state_sync|lme_sync)\S*\s+\\?(\S+)\s*\(} $line -> module name]} {
            lappend found $name
        }
    }
    close $netlist
    return $found
}

proc plain_name {name} {
    string map {\\ ""} $name
}

# flops that take a scan twin: every one outside the synchronizers
proc scan_candidates {block} {
    set synchronizers [synchronizer_instances]
    set found {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} {
            continue
        }
        set name [plain_name [$inst getName]]
        set inside 0
        foreach prefix $synchronizers {
            if {[string first "$prefix/" $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend found $inst
        }
    }
    return $found
}
