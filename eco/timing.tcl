set mode $::env(TIMING_MODE)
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
read_verilog $::env(NETLIST)
link_design lme
read_spef $::env(SPEF_DIR)/lme_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# setup is judged at SS and hold at FF
if {$corner eq "ss"} {
    set delay max
    set check setup
    set limit $::env(SETUP_MIN)
} elseif {$corner eq "ff"} {
    set delay min
    set check hold
    set limit $::env(HOLD_MIN)
} else {
    error "timing: no check at corner $corner"
}

proc worst {args} {
    set slacks [lmap end [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$args] {
        get_property $end slack
    }]
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}

# a register by its name and bit, whose brackets the database may hold escaped
proc register_pin {name bit pin} {
    set escaped [string map {. {\.}} $name]
    if {$bit eq ""} {
        set pattern "^${escaped}(\\\$|\$)"
    } else {
        set pattern "^${escaped}\\\\?\\\[$bit\\\\?\\\]"
    }
    set found {}
    foreach cell [get_cells -quiet $name*] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
        }
    }
    if {[llength $found] != 1} {
        error "timing: [llength $found] pins match $name $bit $pin"
    }
    return [lindex $found 0]
}

# every clock's group, the paths from the inputs and to the outputs apart
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set groups {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set groups $name [worst -path_group $name]
}
dict set groups inputs [worst -from $inputs]
dict set groups outputs [worst -to [all_outputs]]

# the paths through the tapped nets: the QN nets of the best_sad and block_done registers and of the spare
# register, which drive the added loads, the spare register's D, and the keep term, whose paths end at the
# confidence bits
set taps {}
foreach bit {12 13 14 15} {
    dict set taps "through best_sad\[$bit\] QN" [list -through [register_pin u_best.best_sad $bit QN]]
}
dict set taps "through block_done QN" [list -through [register_pin u_best.block_done "" QN]]
dict set taps "through $::env(SPARE_REGISTER) QN" [list -through [register_pin $::env(SPARE_REGISTER) "" QN]]
dict set taps "into $::env(SPARE_REGISTER)" [list -to [register_pin $::env(SPARE_REGISTER) "" D]]
set confidence {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend confidence [register_pin u_best.result_vector $bit D]
}
dict set taps "into the confidence bits" [list -to $confidence]
dict for {tap arguments} $taps {
    dict set groups $tap [worst {*}$arguments]
}

set failed 0
dict for {group slack} $groups {
    if {$slack eq ""} {
        puts [format "timing: %-5s %-2s %-5s %-34s no paths" $mode $corner $check $group]
        continue
    }
    set verdict [expr {$slack >= $limit ? "met" : "MISSED"}]
    if {$slack < $limit} {
        incr failed
    }
    puts [format "timing: %-5s %-2s %-5s %-34s %8.1f ps  %s (at least %s ps)" $mode $corner $check $group $slack \
        $verdict $limit]
}
if {$failed} {
    puts "timing: FAIL, $failed groups under $limit ps"
    exit 1
}
puts "timing: PASS, $mode $check at $corner"
