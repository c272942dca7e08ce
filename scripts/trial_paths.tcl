proc fail {message} {
    puts "trial: FAIL, $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set database [setting ODB_FILE]
set sdc [setting SDC_FILE]
set libraries [setting LIBERTY_FILES]
set parasitics [setting PARASITICS]
foreach file [concat $database $sdc $libraries] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set_thread_count 4

# layout, slow views and constraints as sign-off sets them
if {[catch {
    read_db $database
    foreach library $libraries {
        read_liberty $library
    }
    # ahead of the tree the clocks stay ideal, as the flow's placement sees them
    set ::clock_tree_built [expr {$parasitics ne "placement"}]
    source $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_operating_conditions -analysis_type on_chip_variation
} message]} {
    fail "cannot read $database: $message"
}

# wires from placement or global routing, or the extraction of the routed layout
if {$parasitics eq "global_route"} {
    source [setting RC_FILE]
    if {[catch {estimate_parasitics -global_routing} message]} {
        fail "no global routing in $database: $message"
    }
} elseif {$parasitics in {placement clock_tree}} {
    source [setting RC_FILE]
    estimate_parasitics -placement
} elseif {[file isfile $parasitics]} {
    read_spef $parasitics
} else {
    fail "PARASITICS is neither placement, clock_tree, global_route nor a file: $parasitics"
}

# classes by start and end, the first that matches
set classes {
    ports         "pixel and vertex ports"
    crossing      "APB crossing"
    solver        "solver loop"
    macro         "window bus and other macro pins"
    median        "median"
    adder_tree    "column adder tree and accumulator"
    minimum       "cross-column minimum"
    best          "best tracker and confidence"
    other         "other"
}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_full_name [$pin instance]
}

proc is_macro {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]}
}

proc classify {start end start_clock end_clock} {
    set from [instance_name $start]
    set to [instance_name $end]
    set ports {}
    foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} {
            lappend ports [get_full_name $pin]
        }
    }
    foreach port $ports {
        if {[regexp {^(s_axis_pix_|m_axis_vtx_|irq)} $port]} {
            return ports
        }
    }
    if {$start_clock eq "pclk" || $end_clock eq "pclk" || [lsearch -regexp $ports {^(apb_|presetn)}] >= 0} {
        return crossing
    }
    if {[regexp {^u_(solver|state_mem|term_mem)\.} $from] || [regexp {^u_(solver|state_mem|term_mem)\.} $to]} {
        return solver
    }
    if {[is_macro $start] || [is_macro $end]} {
        return macro
    }
    if {[regexp {^u_median\.} $to]} {
        return median
    }
    if {[regexp {^u_match_array\.} $to]} {
        return adder_tree
    }
    if {[regexp {^u_best\.(g_level\[\d+\]\.g_merge\.held|best_|pass_count|merge_)} $to]} {
        return minimum
    }
    if {[regexp {^u_best\.} $to]} {
        return best
    }
    return other
}

# every setup end at its worst path
set records {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [$path pin]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [$path target_clk]]
    set class [classify $start $end $start_clock $end_clock]
    dict lappend records $class [list [$path slack] [get_full_name $start] [get_full_name $end]]
}
if {![dict size $records]} {
    fail "no setup path in $database"
}

puts [format "trial: %-34s %9s %7s %7s  %s" class "worst ps" "< 0" "< +20" "worst path"]
foreach {class label} $classes {
    if {![dict exists $records $class]} {
        puts [format "trial: %-34s %9s %7d %7d  %s" $label "none" 0 0 "no endpoint"]
        continue
    }
    set ends [lsort -real -index 0 [dict get $records $class]]
    set below_zero 0
    set below_margin 0
    foreach record $ends {
        set slack [lindex $record 0]
        if {$slack < 0} {
            incr below_zero
        }
        if {$slack < 20e-12} {
            incr below_margin
        }
    }
    lassign [lindex $ends 0] slack start end
    puts [format "trial: %-34s %+9.1f %7d %7d  %s -> %s" $label [expr {$slack * 1e12}] $below_zero $below_margin \
        $start $end]
}

# cells by threshold voltage
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([RLS]L?)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
foreach {flavour label} {R RVT L LVT SL SLVT} {
    puts "trial: cells $label [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]"
}
puts "trial: complete, $database"
