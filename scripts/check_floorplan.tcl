set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc um {value} {
    global micron
    expr {double($value) / $micron}
}

# flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "check: flow/config.mk sets no $name"
    }
    set value [dict get $settings $name]
    while {[regexp {\$\((\w+)\)} $value -> inner]} {
        set value [string map [list "\$($inner)" [setting $inner]] $value]
    }
    return $value
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
check {[$die dx] == 2 * [$die dy]} [format "die %.3f x %.3f um is twice as wide as tall" [um [$die dx]] [um [$die dy]]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target [setting CORE_UTILIZATION_TARGET]
check {abs($utilization - $target) <= 6} [format "utilization %.1f%% is within 6 points of %s%%" $utilization $target]

# pins by group and edge
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return none
}
set sides {
    s_axis_pix_* west
    m_axis_vtx_* east
    apb_* north
    irq north
    pclk north
    presetn north
    clk south
    rst_n south
    scan_en south
    scan_in* south
    scan_out* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    incr counted
    if {$expected eq "" || [edge_of $bterm] ne $expected} {
        lappend misplaced "$name ([edge_of $bterm], not $expected)"
    }
}
check {![llength $misplaced]} "$counted signal pins on their edges [lrange $misplaced 0 9]"

# macros: orientation, pins facing a free channel, halos clear of cells
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $micron)}]
set channel [expr {round([setting MACRO_CHANNEL] * $micron)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == 19} "19 macros placed ([llength $macros])"
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    check {$orientation in {R0 MY MX R180} && [$inst isFixed]} "$name is fixed in $orientation"

    # every memory has its pins on the left edge of its own outline
    set box [$inst getBBox]
    if {$orientation in {R0 MX}} {
        set low [expr {[$box xMin] - $channel}]
        set high [$box xMin]
    } else {
        set low [$box xMax]
        set high [expr {[$box xMax] + $channel}]
    }
    set blocked {}
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$near xMin] < $high && [$near xMax] > $low &&
            [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            lappend blocked [$other getName]
        }
    }
    check {![llength $blocked] && $low >= [$core xMin] && $high <= [$core xMax]} \
        "$name faces a free channel of [setting MACRO_CHANNEL] um $blocked"
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
            [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
            lappend intruders "[$inst getName] at [$macro getName]"
            break
        }
    }
}
check {![llength $intruders]} "no cell within the macro halos [lrange $intruders 0 4]"

# scan chains, traced through the netlist from scan_in[k] to scan_out[k], across the buffers and inverters
# that placement and repair put in
proc repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# the next flop, lockup latch or scan output behind a net: {kind instance inversions}
proc next_stage {net output} {
    set front [list [list $net 0]]
    while {[llength $front]} {
        set later {}
        foreach entry $front {
            lassign $entry net inversions
            if {$net eq [$output getNet]} {
                return [list port "" $inversions]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return [list flop $inst $inversions]
                }
                if {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
                    return [list latch $inst $inversions]
                }
                if {[repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            set turn [string match INV* [[$inst getMaster] getName]]
                            lappend later [list [$out getNet] [expr {$inversions + $turn}]]
                        }
                    }
                }
            }
        }
        set front $later
    }
    return [list none "" 0]
}

set chains [setting SCAN_CHAINS]
set lengths {}
set traced {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        check 0 "chain $chain has its scan ports"
        continue
    }
    set net [$input getNet]
    set flops 0
    set latches 0
    set turns 0
    set last ""
    while 1 {
        lassign [next_stage $net $output] kind inst inverted
        incr turns $inverted
        switch $kind {
            flop {
                set last $inst
                set net [[$inst findITerm QN] getNet]
                incr flops
                incr turns
                dict set traced [$inst getName] $chain
            }
            latch {
                set net [[$inst findITerm Q] getNet]
                incr latches
            }
            default {
                break
            }
        }
    }
    check {$kind eq "port" && $flops > 0} "chain $chain runs from scan_in\[$chain\] through $flops flops and $latches lockup latches to scan_out\[$chain\] ($turns inversions)"
    if {$last ne ""} {
        check {[string match SDF* [[$last getMaster] getName]]} "chain $chain ends on a scan flop, not on a synchronizer"
        check {[string match {*$_SDFF*} [$last getName]]} "chain $chain ends on a register that keeps its reset ([$last getName])"
    }
    lappend lengths $flops
    dict set inversions $chain $turns
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
check {[llength $lengths] == 12 && $chains == 12} "12 chains ([llength $lengths])"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced within one flop ($lengths)"
check {[dict size $traced] == $scan_flops} "every scan flop is on a chain ([dict size $traced] of $scan_flops)"

# the chain list matches the netlist
set listed 0
set mismatched 0
set list [open $::env(SCAN_CHAINS_FILE)]
gets $list
while {[gets $list line] >= 0} {
    lassign [split $line \t] chain position kind clock instance
    if {$kind eq "flop"} {
        incr listed
        if {![dict exists $traced $instance] || [dict get $traced $instance] != $chain} {
            incr mismatched
        }
    }
}
close $list
check {$listed == [dict size $traced] && !$mismatched} "the chain list names the traced flops ($listed listed, $mismatched elsewhere)"

# the polarity that the scan shift simulation reads, which repair keeps (it adds inverters in pairs only)
set mismatched {}
set list [open $::env(SCAN_INVERSIONS_FILE)]
gets $list
while {[gets $list line] >= 0} {
    lassign [split $line \t] chain flops latches count
    if {![dict exists $inversions $chain] || [dict get $inversions $chain] % 2 != $count % 2} {
        lappend mismatched $chain
    }
}
close $list
check {![llength $mismatched] && [dict size $inversions] == $chains} "the inversion list has each chain's polarity $mismatched"

# routing layers: signals on M1 to M7, nothing above
check {[setting MAX_ROUTING_LAYER] eq "M7"} "signals route up to M7 ([setting MAX_ROUTING_LAYER])"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_layers [$layer getName]
    }
}
set high_wires {}

# routed signal wires, read from the DEF's NETS section
set def [open $::env(DEF_FILE)]
set section ""
set net ""
while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|PINS)\y} $line -> section]} {
        continue
    }
    if {[regexp {^END (NETS|SPECIALNETS|PINS)} $line]} {
        set section ""
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach layer $high_layers {
        if {[regexp "\\y$layer\\y" $line] && $net ni $high_wires} {
            lappend high_wires $net
        }
    }
}
close $def

# signal pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getName] ni $high_wires} {
                lappend high_wires [$bterm getName]
            }
        }
    }
}
check {![llength $high_wires]} "no signal wire or pin above M7 [lrange $high_wires 0 4]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
