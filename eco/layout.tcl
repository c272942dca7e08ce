set_thread_count $::env(NUM_CORES)
set work $::env(ECO_WORK)
file mkdir $work

# libraries and the routed, filled database of the release
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(SET_RC_TCL)

# timing as the flow's final report sees it
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::work/$name.spef
    read_spef $::work/$name.spef
}

proc report_slack {label pins} {
    puts [format "eco: %s, worst setup SS %.1f ps, worst hold FF %.1f ps" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    set setup [lmap pin $pins {get_property $pin slack_max}]
    puts [format "eco: %s, confidence inputs setup SS from %.1f ps" $label [tcl::mathfunc::min {*}$setup]]
}

# start cells, with their places and placement states
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells at the start"

# the registers of the change, by name
proc register_pin {pattern pin} {
    set pins [get_pins -quiet "$pattern/$pin"]
    if {[llength $pins] != 1} {
        error "eco: [llength $pins] pins match $pattern/$pin"
    }
    if {![get_property [get_cells -of_objects $pins] is_sequential]} {
        error "eco: $pattern is no register"
    }
    return $pins
}

# the offsets are held inverted, since the scan flops have QN alone
foreach axis {dx dy} {
    foreach bit {0 1 2 3 4 5} {
        dict set inverted $axis $bit [get_nets -of_objects [register_pin "u_best.block_$axis\\\[$bit\\\]*" QN]]
    }
}
set confidence_pins {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend confidence_pins [register_pin "u_best.result_vector\\\[$bit\\\]*" D]
}

extract start
report_slack before $confidence_pins

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# new cells and nets. A cell and a net of one name would break the Verilog netlist for other readers.
set added {}
set touched {}
proc add_cell {name master} {
    if {[$::block findNet $name] ne "NULL" || [make_instance $name $master] eq ""} {
        error "eco: $name could not be made"
    }
    lappend ::added $name
}
proc add_net {name} {
    if {[$::block findInst $name] ne "NULL" || [make_net $name] eq ""} {
        error "eco: net $name could not be made"
    }
    lappend ::touched $name
    return $name
}

# an offset is on the edge of the range at -24 (101000) or +23 (010111), which are complements: bit 3 equals
# the sign and bits 4, 2, 1 and 0 differ from it. The inverted bits give the same comparisons.
foreach axis {dx dy} {
    set sign [dict get $inverted $axis 5]
    lappend touched [get_full_name $sign]
    set edge [add_net eco_${axis}_on_edge]
    add_cell eco_${axis}_edge AND5x1_ASAP7_75t_R
    connect_pin $edge eco_${axis}_edge/Y
    foreach bit {4 3 2 1 0} input {A B C D E} {
        set bit_net [dict get $inverted $axis $bit]
        lappend touched [get_full_name $bit_net]
        set compare eco_${axis}_compare$bit
        add_cell $compare [expr {$bit == 3 ? "XNOR2x1_ASAP7_75t_R" : "XOR2x1_ASAP7_75t_R"}]
        connect_pin $sign $compare/A
        connect_pin $bit_net $compare/B
        set match [add_net eco_${axis}_match$bit]
        connect_pin $match $compare/Y
        connect_pin $match eco_${axis}_edge/$input
    }
}

# confidence is kept while neither offset is on the edge
set keep [add_net eco_off_edge]
add_cell eco_keep_confidence NOR2x1_ASAP7_75t_R
connect_pin eco_dx_on_edge eco_keep_confidence/A
connect_pin eco_dy_on_edge eco_keep_confidence/B
connect_pin $keep eco_keep_confidence/Y

# Each confidence bit ends in an OA21 whose B input clears it for a placeholder, and the new term joins that
# input. An AND gate in front of the data inputs cost 32 ps at SS (AND2x2, RVT) on paths with 31 ps of slack,
# where the B inputs have about 158 ps.
set clear_pins {}
foreach pin $confidence_pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match OA21x* [get_property $driver ref_name]]} {
        error "eco: [get_full_name $pin] is driven by [get_property $driver ref_name], not by an OA21"
    }
    lappend clear_pins [get_pins [get_full_name $driver]/B]
}
set clear [lsort -unique [lmap pin $clear_pins {get_full_name [get_nets -of_objects $pin]}]]
if {[llength $clear] != 1} {
    error "eco: the confidence bits are cleared by [llength $clear] nets"
}
lappend touched $clear
set gated [add_net eco_confidence_enable]
add_cell eco_clear_confidence AND2x2_ASAP7_75t_R
connect_pin $clear eco_clear_confidence/A
connect_pin $keep eco_clear_confidence/B
connect_pin $gated eco_clear_confidence/Y
foreach pin $clear_pins {
    disconnect_pin $clear $pin
    connect_pin $gated $pin
}
puts "eco: [llength $added] cells added, [llength $touched] nets touched"

# each new cell aims at the middle of the cells it connects to. A cell between new cells waits for them
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target {}
while {[dict size $target] < [llength $added]} {
    set found 0
    foreach name $added {
        if {[dict exists $target $name]} {
            continue
        }
        set points {}
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[dict exists $start $neighbour]} {
                    lappend points [centre [$other getInst]]
                } elseif {[dict exists $target $neighbour]} {
                    lappend points [dict get $target $neighbour]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            dict set target $name [list $x $y]
            incr found
        }
    }
    if {!$found} {
        error "eco: new cells without a placed neighbour"
    }
}

# runs of abutting fill cells in each row
set fill_masters $::env(FILL_CELLS)
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        set box [$inst getBBox]
        lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
}
set runs {}
set run {}
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
    lassign $fill y x0 x1 inst
    if {[llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x0} {
        lset run 2 $x1
        lset run 3 end+1 $inst
    } else {
        if {[llength $run]} {
            lappend runs $run
        }
        set run [list $y $x0 $x1 [list $inst]]
    }
}
lappend runs $run
puts "eco: [llength $fills] fill cells in [llength $runs] runs"

# each new cell takes the nearest run that is wide enough, and the fill cells under it go
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set removed 0
foreach name $added {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [dict get $target $name] x y
    set best ""
    set best_cost ""
    set index -1
    foreach run $runs {
        incr index
        lassign $run row_y x0 x1
        if {$x1 - $x0 < $width} {
            continue
        }
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$x0 + ($left - $x0) / $site * $site}]
        set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $index $left]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco: no free run for $name"
    }
    lassign $best index left
    lassign [lindex $runs $index] row_y x0 x1 members
    set orient [[lindex $members 0] getOrient]
    set kept_left {}
    set kept_right {}
    foreach fill $members {
        set box [$fill getBBox]
        if {[$box xMax] <= $left} {
            lappend kept_left $fill
        } elseif {[$box xMin] >= $left + $width} {
            lappend kept_right $fill
        } else {
            dict unset start [$fill getName]
            odb::dbInst_destroy $fill
            incr removed
        }
    }
    set pieces {}
    foreach kept [list $kept_left $kept_right] {
        if {[llength $kept]} {
            lappend pieces [list $row_y [[[lindex $kept 0] getBBox] xMin] [[[lindex $kept end] getBBox] xMax] $kept]
        }
    }
    set runs [lreplace $runs $index $index {*}$pieces]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}
puts "eco: $removed fill cells removed"

# start cells are held while the new ones are legalized, and get their own states back after
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement -max_displacement {10 2}
dict for {name place} $start {
    [$block findInst $name] setPlacementStatus [lindex $place 2]
}

set moved 0
dict for {name place} $start {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} {
        puts "eco: $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}

# touched nets are routed afresh
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $work/eco_drc.rpt -droute_end_iter 64 -verbose 1

# the kit has no antenna rules, so any violation is unexpected
set antennas [check_antennas -report_file $work/eco_antennas.rpt]
if {$antennas} {
    error "eco: $antennas antenna violations"
}

# the gaps are filled as the flow fills them, and LVT fill goes to RVT like all physical cells in the Vt recovery
filler_placement -prefix ECO_FILLER_ $fill_masters
set refilled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $start [$inst getName]] && $master in $fill_masters} {
        incr refilled
        if {[string match *_L $master]} {
            $inst swapMaster [$db findMaster [string range $master 0 end-1]R]
        }
    }
}
puts "eco: $refilled fill cells added"
global_connect

# final checks on the whole layout
check_placement -verbose
set wiring [check_wiring]
detailed_route -check_only -output_drc $work/eco_drc_final.rpt
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations, $wiring wiring faults, $antennas antenna violations"
if {$violations || $wiring} {
    error "eco: the routed layout has faults"
}

# new cells and rerouted nets
set report [open $work/eco_cells.rpt w]
puts $report [format "%-24s %-22s %-4s %10s %10s" cell master vt "x um" "y um"]
foreach name $added {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-22s %-4s %10.3f %10.3f" $name $master \
        [expr {[string match *_L $master] ? "LVT" : "RVT"}] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
puts $report "\nrerouted nets: [lsort -unique $touched]"
close $report

extract eco
report_slack after $confidence_pins
write_db $::env(ECO_DB)
