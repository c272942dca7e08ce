set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set problems 0

proc problem {message} {
    global problems
    puts "views: $message"
    incr problems
}

# ports of the netlist
set declarations {}
set ports {}
set netlist [open $views/lme.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);} $line -> direction msb lsb name]} {
        lappend declarations [string trim $line] $name
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $netlist
puts "views: [dict size $ports] port bits in lme.v"

# views of every corner, read as a top would
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/lme_$corner.lib
}
read_lef $::env(TECH_LEF)
read_lef $views/lme.lef

# abstract pins
set master [[ord::get_db] findMaster lme]
set width [$master getWidth]
set height [$master getHeight]
foreach {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        problem "lme.lef has no pin $name"
        continue
    }
    if {[$mterm getIoType] ne [string toupper $direction]} {
        problem "lme.lef gives $name as [$mterm getIoType], the netlist as $direction"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                problem "lme.lef has a shape of $name off the edge"
            }
        }
    }
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        problem "lme.lef has a pin $name that the netlist lacks"
    }
}
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        problem "lme.lef has no $use pin $name"
    }
}

# obstructions over the whole outline, up to the highest layer in use
set covered {}
set top_level 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [$layer getName]
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level <= $top_level && [$layer getName] ni $covered} {
        problem "lme.lef leaves [$layer getName] open"
    }
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "views: lme.lef %.2f x %.2f um, %d pins" \
    [expr {double($width) / $micron}] [expr {double($height) / $micron}] [llength [$master getMTerms]]]

# liberty pins and arcs
foreach corner $corners {
    set cell [get_lib_cells lme_$corner/lme]
    set library_ports {}
    foreach pin [get_lib_pins lme_$corner/lme/*] {
        dict set library_ports [get_name $pin] [get_property $pin direction]
    }
    foreach {name direction} $ports {
        if {![dict exists $library_ports $name]} {
            problem "lme_$corner.lib has no pin $name"
        } elseif {[dict get $library_ports $name] ne $direction} {
            problem "lme_$corner.lib gives $name as [dict get $library_ports $name], the netlist as $direction"
        }
    }
    foreach name [dict keys $library_ports] {
        if {![dict exists $ports $name]} {
            problem "lme_$corner.lib has a pin $name that the netlist lacks"
        }
    }

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [[$arc_set to] name] "[[$arc_set from] name] [$arc_set role]"
    }
    set stream 0
    foreach {name direction} $ports {
        if {![string match s_axis_pix_* $name] && ![string match m_axis_vtx_* $name]} {
            continue
        }
        incr stream
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set needed [expr {$direction eq "input" ? {{clk setup} {clk hold}} : {{clk Reg Clk to Q}}}]
        foreach arc $needed {
            if {$arc ni $found} {
                problem "lme_$corner.lib has no $arc arc at $name"
            }
        }
    }
    puts "views: lme_$corner.lib [dict size $library_ports] pins, [llength [$cell timing_arc_sets]] arc sets, $stream stream ports checked"
}

# a top that holds the block, to compare the corners
set wrapper $::env(CHECK_DIR)/views_top.v
set file [open $wrapper w]
puts $file "module views_top ([join [dict values $declarations] {, }]);"
foreach {declaration name} $declarations {
    puts $file "  $declaration"
}
puts $file "  lme u_lme ([join [lmap name [dict values $declarations] {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_top

create_clock -name clk -period 869 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

# clock to output must grow from the fast corner to the slow one
set probe {m_axis_vtx_tdata[0]}
set faster ""
foreach corner {ff tt ss} {
    if {$corner ni $corners} {
        continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_ports $probe]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        problem "no arrival at $probe in corner $corner"
        continue
    }
    puts "views: $corner clock to $probe $early to $late ps"
    if {$faster ne "" && $late <= $faster_late} {
        problem "$probe is no later at $corner than at $faster"
    }
    set faster $corner
    set faster_late $late
}

if {$problems} {
    puts "views: FAIL, $problems problems"
    exit 1
}
puts "views: PASS, [llength $corners] corners"
