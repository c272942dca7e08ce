proc fail {message} {
    puts "clocks: FAIL, $message"
    exit 1
}

proc limit {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return ""
}

# layout, slow-corner timing views and constraints
set platform $::env(PLATFORM_DIR)
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
set layout [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : $::env(DEF_FILE)}]
if {![file isfile $layout]} {
    fail "no file $layout"
}
if {[catch {
    if {[info exists ::env(ODB_FILE)]} {
        read_db $layout
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
            read_lef $lef
        }
        foreach memory $memories {
            read_lef $platform/lef/$memory.lef
        }
        read_def $layout
    }
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_\[RL\]VT_SS_*.lib*] {
        read_liberty $lib
    }
    foreach memory $memories {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF_FILE)]} {
        read_spef $::env(SPEF_FILE)
    } else {
        estimate_parasitics -placement
    }
} message]} {
    fail "cannot load $layout: $message"
}

set block [ord::get_db_block]

# tree buffers from a clock net back to its port, or -1 where no port is found
proc tree_depth {net} {
    global depth_of
    if {$net eq "NULL"} {
        return -1
    }
    set name [$net getName]
    if {[info exists depth_of($name)]} {
        return $depth_of($name)
    }
    set depth_of($name) -1
    if {[llength [$net getBTerms]]} {
        set depth_of($name) 0
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set depth_of($name) [tree_depth [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set upstream [tree_depth [[$driver findITerm A] getNet]]
            set depth_of($name) [expr {$upstream < 0 ? -1 : $upstream + 1}]
        }
    }
    return $depth_of($name)
}

# register clock pins by clock
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clock_names {
    set arrivals($clock) {}
    set levels($clock) {}
}
set unreached {}
set untreed {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {$clocks eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    set depth [tree_depth [[$inst findITerm [get_name [$pin port]]] getNet]]
    if {$depth < 1} {
        lappend untreed [get_full_name $pin]
    }
    foreach clock $clocks {
        lappend arrivals([get_name $clock]) $arrival
        lappend levels([get_name $clock]) $depth
    }
    set register_arrival([get_full_name [$pin instance]]) $arrival
}

# insertion delay and skew, slow corner, in ps
set failures {}
puts [format "clocks: %-6s %9s %8s %8s %8s %8s %8s" clock registers levels min mean max skew]
foreach clock $clock_names {
    set values $arrivals($clock)
    if {![llength $values]} {
        lappend failures "no register is clocked by $clock"
        continue
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$maximum - $minimum}]
    set depths "[tcl::mathfunc::min {*}$levels($clock)]-[tcl::mathfunc::max {*}$levels($clock)]"
    puts [format "clocks: %-6s %9d %8s %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] $depths $minimum $mean $maximum $skew]
    if {[limit CLOCK_MAX_SKEW] ne "" && $skew > [limit CLOCK_MAX_SKEW]} {
        lappend failures [format "%s skew %.1f ps over %s" $clock $skew [limit CLOCK_MAX_SKEW]]
    }
    if {[limit CLOCK_MAX_INSERTION] ne "" && $maximum > [limit CLOCK_MAX_INSERTION]} {
        lappend failures [format "%s insertion %.1f ps over %s" $clock $maximum [limit CLOCK_MAX_INSERTION]]
    }
}

# each macro's read clock against the registers that take its read data
puts [format "clocks: %-40s %8s %8s %8s %8s" macro arrival readers mean offset]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    # the register files read on rclk, the RAMs on clk
    set clock_pin [expr {[$inst findITerm rclk] ne "NULL" ? "rclk" : "clk"}]
    set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set readers {}
    foreach path_end [find_timing_paths -from $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set reader [get_full_name [[$path_end pin] instance]]
        if {[info exists register_arrival($reader)]} {
            lappend readers $register_arrival($reader)
        }
    }
    if {![llength $readers] || ![string is double -strict $arrival]} {
        lappend failures "$name/$clock_pin has no clock or no register reads it"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
    set offset [expr {$arrival - $mean}]
    puts [format "clocks: %-40s %8.1f %8d %8.1f %8.1f" $name/$clock_pin $arrival [llength $readers] $mean $offset]
    if {[limit MACRO_MAX_OFFSET] ne "" && abs($offset) > [limit MACRO_MAX_OFFSET]} {
        lappend failures [format "%s is %.1f ps from its readers" $name $offset]
    }
}

# verdict
foreach {list text} [list $unreached "no clock arrives at" $untreed "no clock tree drives"] {
    if {[llength $list]} {
        puts "clocks: $text [llength $list] register clock pins, such as [lrange $list 0 2]"
        lappend failures "$text [llength $list] register clock pins"
    }
}
if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "clocks: PASS, [llength [array names register_arrival]] register clock pins reached by a tree in $layout"
