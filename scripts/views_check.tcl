set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set corners $::env(VIEW_CORNERS)

# the sign-off helper may be read only where the committed constraints are timed, so every file
# that another session sources is noted
set sourced {}
if {![info exists ::env(TIMING_SIDE)] || $::env(TIMING_SIDE) ne "committed"} {
    trace add execution source enter {apply {{command operation} {lappend ::sourced [lindex $command end]}}}
}
proc require_no_helper {} {
    set found [concat $::sourced [info commands at_mean_arrival] [info commands mean_clock_arrival]]
    if {[namespace exists ::clock_arrival]} {
        lappend found ::clock_arrival
    }
    if {[llength $found]} {
        puts "views: FAIL, the sign-off helper reached this session ([join $found {, }])"
        exit 1
    }
}

# worst slack of the paths from each input and to each output, "none" where no path is timed
proc port_slacks {scenes} {
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clocks || $direction ni {input output}} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set worst none
            foreach end [find_timing_paths $side $port -path_delay $delay {*}$scenes -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks "$name $delay" $worst
        }
    }
    return $slacks
}

# flat timing of one mode at one corner, as the sign-off times it
if {[info exists ::env(TIMING_SIDE)]} {
    set side $::env(TIMING_SIDE)
    set corner $::env(TIMING_CORNER)
    set_thread_count $::env(NUM_CORES)
    # the kit's SIMPLE libraries time a few arcs from output ports, which OpenSTA skips
    suppress_message STA 1212
    # clk and pclk have no common period in func, where every path between them has its own bound
    suppress_message STA 1010
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_verilog $views/lme.v
    link_design lme
    read_spef $views/lme_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)

    # the hand-off constraints must propagate the clocks themselves
    if {$side eq "committed"} {
        set_propagated_clock [all_clocks]
    } else {
        require_no_helper
    }

    set file [open $work/${side}_$::env(TIMING_MODE)_$corner.txt w]
    puts $file [list [port_slacks {}] [list max [sta::worst_slack -max] min [sta::worst_slack -min]]]
    close $file
    puts "views: $side $::env(TIMING_MODE) timing at $corner written"
    exit
}

# flat timing of the netlist and parasitics at one corner
if {[info exists ::env(FLAT_CORNER)]} {
    set corner $::env(FLAT_CORNER)
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_verilog $views/lme.v
    link_design lme
    read_spef $views/lme_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    require_no_helper
    set_propagated_clock [all_clocks]
    set file [open $work/flat_$corner.txt w]
    puts $file [port_slacks {}]
    close $file
    puts "views: flat timing at $corner written"
    exit
}

set problems 0
proc problem {message} {
    global problems
    puts "views: $message"
    incr problems
}

# ports of a netlist: direction of each bit, range of each bus, declaration of each port
proc netlist_ports {path} {
    set ports {}
    set buses {}
    set declarations {}
    set netlist [open $path]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);} $line -> direction msb lsb name]} {
            dict set declarations $name [string trim $line]
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                dict set buses $name [list $msb $lsb]
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $netlist
    return [list $ports $buses $declarations]
}

# each view's bits against the netlist's
proc compare_ports {view ports reference} {
    foreach {name direction} $reference {
        if {![dict exists $ports $name]} {
            problem "$view has no pin $name"
        } elseif {[dict get $ports $name] ne $direction} {
            problem "$view gives $name as [dict get $ports $name], lme.v as $direction"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $reference $name]} {
            problem "$view has a pin $name that lme.v lacks"
        }
    }
}

proc compare_buses {view buses reference} {
    foreach {name range} $reference {
        if {![dict exists $buses $name]} {
            problem "$view has no bus $name"
        } elseif {[dict get $buses $name] ne $range} {
            problem "$view gives $name as \[[join [dict get $buses $name] :]\], lme.v as \[[join $range :]\]"
        }
    }
}

# netlists
lassign [netlist_ports $views/lme.v] ports buses declarations
if {![dict size $ports]} {
    problem "lme.v declares no ports"
}
lassign [netlist_ports $views/lme_physical.v] physical_ports physical_buses
foreach supply {VDD VSS} {
    if {[dict exists $physical_ports $supply] && [dict get $physical_ports $supply] eq "inout"} {
        dict unset physical_ports $supply
    } else {
        problem "lme_physical.v has no supply port $supply"
    }
}
compare_ports lme_physical.v $physical_ports $ports
compare_buses lme_physical.v $physical_buses $buses
puts "views: [dict size $ports] port bits and [dict size $buses] buses in lme.v"

# outline of the layout
set def [open $::env(DEF_FILE)]
set die ""
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        break
    }
}
close $def
if {$die eq ""} {
    problem "no DIEAREA in $::env(DEF_FILE)"
    set die {0 0}
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $views/lme.lef
set master [[ord::get_db] findMaster lme]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set size [list [expr {double($width) / $micron}] [expr {double($height) / $micron}]]
foreach lef_side $size def_side $die {
    if {abs($lef_side - $def_side) > 0.5 / $micron} {
        problem "lme.lef is [join $size { x }] um, the die [join $die { x }] um"
        break
    }
}
set lef_ports {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
        set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
            [$box getTechLayer] getName
        }]]
        if {$layers ne {M8 M9}} {
            problem "lme.lef gives $name on [join $layers { and }], not on the straps of M8 and M9"
        }
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                problem "lme.lef has a shape of $name off the edge"
            }
        }
    }
}
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        problem "lme.lef has no $use pin $name"
    }
}
compare_ports lme.lef $lef_ports $ports

# obstructions over the outline on M1 to M7 and nowhere else
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        problem "lme.lef has an obstruction on $layer"
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
        problem "lme.lef leaves $layer open"
    }
}
puts [format "views: lme.lef %.3f x %.3f um, die %.3f x %.3f um, %d pins" {*}$size {*}$die [llength [$master getMTerms]]]

# parasitics: the ports of each corner's file
foreach corner $corners {
    set spef [open $views/lme_$corner.spef]
    set section ""
    set names {}
    set spef_ports {}
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
            if {$section eq "D_NET"} {
                break
            }
            continue
        }
        if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set names $key $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set spef_ports [string map {\\ {}} $name] [dict get {I input O output B inout} $direction]
        }
    }
    close $spef
    compare_ports lme_$corner.spef $spef_ports $ports
}

# models, read as a top reads them
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/lme_$corner.lib
    set library [open $views/lme_$corner.lib]
    set text [read $library]
    close $library
    set types {}
    foreach {- name from to} [regexp -all -inline {type\s*\("?(\w+)"?\)\s*\{[^\}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);} $text] {
        dict set types $name [list $from $to]
    }
    set library_buses {}
    foreach {- name type} [regexp -all -inline {bus\s*\("?(\w+)"?\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;} $text] {
        if {[dict exists $types $type]} {
            dict set library_buses $name [dict get $types $type]
        } else {
            problem "lme_$corner.lib has no type $type for bus $name"
        }
    }
    compare_buses lme_$corner.lib $library_buses $buses
    set library_ports {}
    foreach pin [get_lib_pins lme_$corner/lme/*] {
        dict set library_ports [get_name $pin] [get_property $pin direction]
    }
    compare_ports lme_$corner.lib $library_ports $ports
    puts "views: lme_$corner.lib [dict size $library_ports] pins, [dict size $library_buses] buses"
}

set wrapper $work/views_top.v
set file [open $wrapper w]
puts $file "module views_top ([join [dict keys $declarations] {, }]);"
dict for {name declaration} $declarations {
    puts $file "  $declaration"
}
puts $file "  lme u_lme ([join [lmap name [dict keys $declarations] {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_top
read_sdc $::env(TOP_SDC)
require_no_helper
set_propagated_clock [all_clocks]

# one port slack against another, arc by arc: {arcs untimed worst arc}
proc compare_slacks {label reference value reference_name value_name} {
    set worst 0.0
    set worst_arc ""
    set arcs 0
    set untimed 0
    dict for {arc expected} $reference {
        if {![dict exists $value $arc]} {
            problem "$label: no port [lindex $arc 0] $value_name"
            continue
        }
        set found [dict get $value $arc]
        if {$expected eq "none" && $found eq "none"} {
            incr untimed
            continue
        }
        if {$expected eq "none" || $found eq "none"} {
            problem "$label: $arc is timed [expr {$found eq "none" ? $reference_name : $value_name}] only"
            continue
        }
        incr arcs
        set error [expr {$found - $expected}]
        if {abs($error) > abs($worst)} {
            set worst $error
            set worst_arc $arc
        }
    }
    if {!$arcs} {
        problem "$label: no port arc compared"
    }
    return [list $arcs $untimed $worst $worst_arc]
}

proc read_slacks {path} {
    set file [open $path]
    set slacks [read $file]
    close $file
    return $slacks
}

# the models against flat timing, port by port
set bound $::env(MAX_ERROR)
foreach corner $corners {
    set flat [read_slacks $work/flat_$corner.txt]
    set model [port_slacks [list -scenes $corner]]
    lassign [compare_slacks $corner $flat $model flat "in the model"] arcs untimed worst worst_arc
    puts [format "views: %s model against flat timing, %d port arcs (%d untimed in both), worst error %+.2f ps at %s" \
        $corner $arcs $untimed $worst $worst_arc]
    if {abs($worst) > $bound} {
        problem "$corner: model differs from flat timing by [format %.2f $worst] ps, more than $bound ps"
    }
}

# hand-off constraints against the committed ones with the helper
foreach mode $::env(VIEW_MODES) {
    set file [open $views/lme_$mode.sdc]
    set text [read $file]
    close $file
    if {![regexp {^# Generated by \S+ from \S+} $text]} {
        problem "lme_$mode.sdc does not say what generated it"
    }
    if {[regexp -line {^\s*(source|package|load)\M} $text]} {
        problem "lme_$mode.sdc reads another file"
    }
    set references {}
    foreach {- clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    dict for {clock pins} $references {
        puts "views: lme_$mode.sdc counts $clock from [join [dict keys $pins] { and }]"
    }

    foreach corner $corners {
        lassign [read_slacks $work/committed_${mode}_$corner.txt] committed committed_worst
        lassign [read_slacks $work/handoff_${mode}_$corner.txt] handoff handoff_worst
        lassign [compare_slacks "$corner $mode" $committed $handoff "under the committed constraints" \
            "under lme_$mode.sdc"] arcs untimed worst worst_arc
        puts [format "views: %s %s hand-off against committed constraints, %d port arcs (%d untimed in both), worst error %+.2f ps at %s" \
            $corner $mode $arcs $untimed $worst $worst_arc]
        if {abs($worst) > $bound} {
            problem "$corner $mode: lme_$mode.sdc differs from the committed constraints by [format %.2f $worst] ps, more than $bound ps"
        }
        foreach delay {max min} {
            set error [expr {[dict get $handoff_worst $delay] - [dict get $committed_worst $delay]}]
            puts [format "views: %s %s worst %s slack %.2f ps, %+.2f ps from the committed constraints" \
                $corner $mode [dict get {max setup min hold} $delay] [dict get $handoff_worst $delay] $error]
            if {abs($error) > $bound} {
                problem "$corner $mode: worst [dict get {max setup min hold} $delay] slack differs by [format %.2f $error] ps"
            }
        }
    }
}

if {$problems} {
    puts "views: FAIL, $problems problems"
    exit 1
}
puts "views: PASS, [llength $corners] corners"
