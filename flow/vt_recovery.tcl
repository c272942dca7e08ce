# the flow sources its hooks inside a proc, and the procs below read these as globals
global guard hold_floor work block twin_of lvt_of start_slack swapped kept kept_cells trials

# density_fill.tcl has copied 5_route.odb to 6_1_fill.odb before this hook, and make would take that copy as
# done if the stage failed, so the copy goes until the swapped design is written
file delete $::env(RESULTS_DIR)/6_1_fill.odb

# inputs
foreach name {VT_SETUP_GUARD VT_HOLD_FLOOR} {
    set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {![string is double -strict $value] || $value < 0} {
        error "vt: $name must be a slack in ps of 0 or more, not '$value'"
    }
}
set guard [expr {double($::env(VT_SETUP_GUARD))}]
set hold_floor [expr {double($::env(VT_HOLD_FLOOR))}]
foreach name {RCX_RULES FUNC_SDC PRE_FINAL_REPORT_TCL} {
    set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {![file isfile $value]} {
        error "vt: $name names no file: '$value'"
    }
}
if {!$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
    error "vt: WRITE_ODB_AND_SDC_EACH_STAGE is off, so the swapped design would not be saved"
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    error "vt: no design is loaded"
}
set db [ord::get_db]
set work $::env(OBJECTS_DIR)
file mkdir $work $::env(REPORTS_DIR)

# timing as the final report sees it
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]

# shift mode leaves rst_n and presetn 500 ps to their synchronizers, which func.sdc does not show, so the
# swaps keep the bound that the repair after the tree works to
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/vt_recovery.spef
read_spef $work/vt_recovery.spef

# endpoint slacks in ps, the worst over path groups, from the end format of report_checks
proc endpoint_slacks {path_delay corner args} {
    set file $::work/vt_endpoints.txt
    report_checks -path_delay $path_delay -corner $corner -format end -endpoint_path_count 1 -digits 4 {*}$args > $file
    set slacks {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
            if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
                dict set slacks $endpoint $slack
            }
        } elseif {![regexp {^(\s*|-+|No paths found\.|(max|min)_delay/(setup|hold) group .*|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$} $line]} {
            close $stream
            error "vt: unexpected line in $file: $line"
        }
    }
    close $stream
    return $slacks
}

proc worst_slack {path_delay corner} {
    set slacks [dict values [endpoint_slacks $path_delay $corner -group_path_count 1]]
    if {![llength $slacks]} {
        error "vt: no $path_delay path at the $corner corner"
    }
    tcl::mathfunc::min {*}$slacks
}

# setup at the slow corner and hold at the fast one, under the guard and the hold floor
proc low_endpoints {} {
    list [endpoint_slacks max slow -slack_max $::guard -group_path_count 1000000] \
        [endpoint_slacks min fast -slack_max $::hold_floor -group_path_count 1000000]
}

# an endpoint keeps the guard, or its slack from before where that was lower. Slacks of endpoints that a swap
# does not reach repeat to the last digit, and 0.5 fs covers the rounding of the report
proc violations {} {
    set found {}
    foreach check {setup hold} slacks [low_endpoints] floor [list $::guard $::hold_floor] {
        dict for {endpoint slack} $slacks {
            set bound $floor
            if {[dict exists $::start_slack $check $endpoint]} {
                set bound [expr {min($floor, [dict get $::start_slack $check $endpoint])}]
            }
            if {$slack < $bound - 0.0005} {
                lappend found [list $check $endpoint $slack $bound [expr {$slack - $bound}]]
            }
        }
    }
    lsort -real -index 4 $found
}

# the kind of cell, for the counts
proc kind_of {master} {
    foreach {pattern kind} {DECAP* decap FILLER* filler TAPCELL* tap TIE* tie {DFF*} sequential {SDF*} sequential \
        {DHL*} sequential {DLL*} sequential {ICG*} sequential {BUF*} buffer {HB*} buffer {INV*} buffer} {
        if {[string match $pattern $master]} {
            return $kind
        }
    }
    return logic
}

# the RVT twin must have the same outline and pins, so that no wire changes
proc same_footprint {lvt rvt} {
    if {[$lvt getWidth] != [$rvt getWidth] || [$lvt getHeight] != [$rvt getHeight]} {
        return 0
    }
    foreach mterm [$lvt getMTerms] {
        set twin [$rvt findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set shapes [lmap mpin [$mterm getMPins] { [$mpin getBBox] ll }]
        if {$shapes ne [lmap mpin [$twin getMPins] { [$mpin getBBox] ll }]} {
            return 0
        }
    }
    expr {[llength [$lvt getMTerms]] == [llength [$rvt getMTerms]]}
}

# LVT instances and their RVT twins
set physical {}
set logic {}
set twin_of {}
set place_of {}
set net_count [llength [$block getNets]]
set inst_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        error "vt: SLVT cell [$inst getName] ($name)"
    }
    if {![string match *_ASAP7_75t_L $name]} {
        continue
    }
    if {![dict exists $twin_of $name]} {
        set rvt [$db findMaster [string range $name 0 end-1]R]
        if {$rvt eq "NULL" || ![same_footprint $master $rvt]} {
            error "vt: $name has no RVT twin of the same footprint"
        }
        dict set twin_of $name [$rvt getName]
    }
    dict set place_of [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
        lappend physical $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend logic [$inst getName]
    } else {
        error "vt: [$inst getName] ($name) is of type [$master getType]"
    }
}

foreach kind {sequential logic buffer tie decap filler tap} {
    dict set swapped $kind 0
    dict set kept $kind 0
}

# starting point
set start_setup [worst_slack max slow]
set start_hold [worst_slack min fast]
lassign [low_endpoints] low_setup low_hold
dict set start_slack setup $low_setup
dict set start_slack hold $low_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/vt_limits_before.txt
puts [format "vt: guard %.1f ps setup at SS, hold floor %.1f ps at FF" $guard $hold_floor]
puts [format "vt: before, worst setup SS %.3f ps (%d endpoints under the guard), worst hold FF %.3f ps (%d under the floor)" \
    $start_setup [dict size $low_setup] $start_hold [dict size $low_hold]]
puts "vt: [llength $logic] LVT cells with timing, [llength $physical] decap, filler and tap cells"

# physical cells carry no timing, so all of them change
foreach inst $physical {
    set name [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [dict get $twin_of $name]]
    dict incr swapped [kind_of $name]
}

# port buffers are held against removal by repair, and a change of threshold keeps them in place, so their
# mark is lifted for the swap alone
proc swap_cells {names side} {
    foreach name $names {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set target [expr {$side eq "rvt" ? [dict get $::twin_of $master] : [dict get $::lvt_of $name]}]
        set held [[$::block findInst $name] isDoNotTouch]
        if {$held} {
            unset_dont_touch $inst
        }
        if {![replace_cell $inst [lindex [get_lib_cells */$target] 0]]} {
            error "vt: $name could not change from $master to $target"
        }
        if {$held} {
            set_dont_touch $inst
        }
    }
}

proc through_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# a batch that breaks a bound is taken back and tried again in halves, down to single cells, and a single cell
# that breaks one stays LVT with the worst endpoint of its trial
set lvt_of {}
foreach name $logic {
    dict set lvt_of $name [[[$block findInst $name] getMaster] getName]
}
set trials 0
set kept_cells {}
proc try_swap {names} {
    incr ::trials
    swap_cells $names rvt
    set found [violations]
    if {![llength $found]} {
        foreach name $names {
            dict incr ::swapped [kind_of [dict get $::lvt_of $name]]
        }
        return 1
    }
    swap_cells $names lvt
    if {[llength $names] == 1} {
        set name [lindex $names 0]
        dict incr ::kept [kind_of [dict get $::lvt_of $name]]
        lassign [lindex $found 0] check endpoint slack bound
        lappend ::kept_cells [list $name [dict get $::lvt_of $name] $check $endpoint $slack $bound]
        return 0
    }
    set half [expr {[llength $names] / 2}]
    try_swap [lrange $names 0 $half-1]
    try_swap [lrange $names $half end]
    return 0
}

# most slack first, ranked again after every batch as the swaps use it up
set pending $logic
set batch 256
while {[llength $pending]} {
    set ranked [lsort -real -decreasing -index 1 [lmap name $pending { list $name [through_slack $name] }]]
    set names [lmap entry [lrange $ranked 0 $batch-1] { lindex $entry 0 }]
    set pending [lmap entry [lrange $ranked $batch end] { lindex $entry 0 }]
    if {[try_swap $names]} {
        set batch [expr {min(2 * $batch, 4096)}]
    } else {
        set batch [expr {max($batch / 4, 8)}]
    }
}

# slew, capacitance and fanout limits, which the swaps must not break either
proc limit_pins {file} {
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    close $stream
    dict keys $pins
}
set before_limits [limit_pins $work/vt_limits_before.txt]
for {set round 0} {1} {incr round} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/vt_limits.txt
    set broken {}
    foreach pin [limit_pins $work/vt_limits.txt] {
        if {$pin ni $before_limits} {
            lappend broken $pin
        }
    }
    if {![llength $broken]} {
        break
    }

    # the swapped cells on a broken pin or driving its net go back
    set near {}
    foreach pin $broken {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            continue
        }
        lappend near [get_full_name [get_property $object instance]]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == output"] {
            lappend near [get_full_name [get_property $driver instance]]
        }
    }
    set back {}
    foreach name [lsort -unique $near] {
        if {[dict exists $lvt_of $name] && [get_property [get_cells $name] ref_name] ne [dict get $lvt_of $name]} {
            lappend back $name
        }
    }
    if {$round == 3 || ![llength $back]} {
        error "vt: the swaps broke limits at [lrange $broken 0 9]"
    }
    swap_cells $back lvt
    foreach name $back {
        set kind [kind_of [dict get $lvt_of $name]]
        dict incr swapped $kind -1
        dict incr kept $kind
        lappend kept_cells [list $name [dict get $lvt_of $name] limit [lindex $broken 0] "" ""]
    }
}

# the layout must be as it was but for the masters
if {[llength [$block getInsts]] != $inst_count || [llength [$block getNets]] != $net_count} {
    error "vt: the instance or net count changed"
}
dict for {name place} $place_of {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
        error "vt: $name moved"
    }
}

# final state
set found [violations]
if {[llength $found]} {
    error "vt: [llength $found] endpoints under their bound after the swaps, first [lindex $found 0]"
}
set end_setup [worst_slack max slow]
set end_hold [worst_slack min fast]
dict for {kind count} $swapped {
    if {$count || [dict get $kept $kind]} {
        puts [format "vt: %-10s swapped %6d kept %6d" $kind $count [dict get $kept $kind]]
    }
}
puts [format "vt: after, worst setup SS %.3f ps, worst hold FF %.3f ps, %d trials" $end_setup $end_hold $trials]

# kept cells and their reasons
set report [open $::env(REPORTS_DIR)/vt_recovery.rpt w]
puts $report "LVT cells kept by the Vt recovery"
puts $report ""
puts $report [format "Setup guard %.1f ps at SS, hold floor %.1f ps at FF, or the slack before where lower." $guard $hold_floor]
puts $report [format "Worst setup SS %.3f ps before, %.3f ps after; worst hold FF %.3f ps before, %.3f ps after." \
    $start_setup $end_setup $start_hold $end_hold]
puts $report ""
puts $report [format "%-12s %8s %8s" kind swapped kept]
dict for {kind count} $swapped {
    puts $report [format "%-12s %8d %8d" $kind $count [dict get $kept $kind]]
}
puts $report ""
puts $report [format "%-60s %-24s %-6s %10s %10s  %s" instance master check "slack ps" "bound ps" endpoint]
foreach entry [lsort -index 0 $kept_cells] {
    lassign $entry name master check endpoint slack bound
    if {$check eq "limit"} {
        puts $report [format "%-60s %-24s %-6s %10s %10s  %s" $name $master $check - - $endpoint]
    } else {
        puts $report [format "%-60s %-24s %-6s %10.3f %10.3f  %s" $name $master $check $slack $bound $endpoint]
    }
}
close $report
puts "vt: [llength $kept_cells] kept cells listed in $::env(REPORTS_DIR)/vt_recovery.rpt"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
