set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set constraints $::env(CONSTRAINTS)
set output $::env(OUTPUT)
set_thread_count $::env(NUM_CORES)

# the kit's SIMPLE libraries time a few arcs from output ports, which OpenSTA skips
suppress_message STA 1212
# the FF libraries lack some XOR, XNOR and half-adder arcs of the SS ones. Only data paths use these cells,
# and only clock arrivals are measured here.
suppress_message STA 1111
# the memories have one typical library, which is read again for every corner
suppress_message STA 1140

# every corner in one session, so that the helper picks the register nearest the mean at all of them
define_corners {*}$corners

# the helper leaves the macros out by their LEF class
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach corner $corners {
    foreach library $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $library
    }
}

# the routed netlist, because DEF names that hold the divider miss their SPEF nets
read_verilog $views/lme.v
link_design lme
foreach corner $corners {
    read_spef -corner $corner $views/lme_$corner.spef
}
set ::clock_tree_built 1

# design objects as SDC queries
namespace eval handoff {
    variable queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells}
    variable written {}
    variable depth 0
}

proc handoff::type {word} {
    if {[catch {llength $word} count] || !$count} {
        return ""
    }
    set types {}
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
            return ""
        }
        lappend types $type
    }
    set types [lsort -unique $types]
    if {[llength $types] > 1} {
        error "a list of [join $types { and }] objects has no single SDC query"
    }
    return $types
}

proc handoff::query {type objects} {
    variable queries
    if {![dict exists $queries $type]} {
        error "no SDC query for a $type"
    }
    set names [lsort -unique -dictionary [lmap object $objects {
        switch $type {
            Clock {get_name $object}
            LibertyCell {string cat */ [get_name $object]}
            default {get_full_name $object}
        }
    }]]

    # a whole bus by its wildcard
    if {$type eq "Port"} {
        set bits {}
        foreach name $names {
            if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
                dict lappend bits $bus $name
            }
        }
        dict for {bus members} $bits {
            if {[llength $members] == [llength [get_ports -quiet "$bus\[*\]"]]} {
                set names [lmap name $names {if {$name in $members} continue; set name}]
                lappend names "$bus\[*\]"
            }
        }
        set names [lsort -dictionary $names]
    }

    if {[regexp {[\s\{\}\\]} [join $names ""]]} {
        set patterns [list $names]
    } else {
        set patterns "{[join $names]}"
    }
    return "\[[dict get $queries $type] $patterns\]"
}

# constraint commands, recorded as they run
proc handoff::record {command args} {
    variable written
    variable depth
    if {!$depth} {
        set words [list $command]
        foreach word $args {
            set type [type $word]
            lappend words [expr {$type eq "" ? [list $word] : [query $type $word]}]
        }
        lappend written [join $words]
    }
    # OpenSTA reads each frame's command as a list, so the call is built before it runs
    set call [linsert $args 0 ::handoff::real::$command]
    incr depth
    catch {uplevel 1 $call} result options
    incr depth -1
    return -options $options $result
}

namespace eval handoff::real {}
foreach command {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_output_delay
    set_max_delay set_min_delay set_max_time_borrow set_min_pulse_width set_multicycle_path set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance set_timing_derate
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group set_units
} {
    if {[info commands ::$command] ne ""} {
        rename ::$command ::handoff::real::$command
        interp alias {} ::$command {} ::handoff::record $command
    }
}

# committed constraints, command by command
set file [open $constraints]
set lines {}
set pending {}
set command ""
set sourced {}
while {[gets $file line] >= 0} {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend pending $line
        continue
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*source\s+(\S+)} $command -> helper]} {
        lappend sourced $helper
    }
    set handoff::written {}
    uplevel #0 $command
    if {[llength $handoff::written]} {
        lappend lines {*}$pending {*}$handoff::written
        set pending {}
    }
    set command ""
}
close $file
if {$command ne ""} {
    error "$constraints ends inside a command"
}

# the budgets count from register clock pins, which time right only with the routed tree
lappend lines "" "# routed clock trees, from which the port budgets count" "set_propagated_clock \[all_clocks\]"

# reference pins
set references {}
foreach line $lines {
    if {[regexp {^set_(?:in|out)put_delay .*-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
if {[llength $sourced] && ![dict size $references]} {
    error "$constraints sources [join $sourced { and }], but no port delay has a reference pin"
}
dict for {clock pins} $references {
    if {[dict size $pins] > 1} {
        error "the port delays of $clock count from [dict size $pins] pins"
    }
    puts "views: $clock counts from [join [dict keys $pins]]"
}

# header
set text [list "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $constraints] and the routed layout of lme."]
lappend text "# Do not edit. make views writes it again whenever either changes. It sources no other file."
if {[dict size $references]} {
    lappend text "# Each port delay counts from the clock pin of the register whose clock arrival is nearest the"
    lappend text "# mean arrival of its clock at [join [string toupper $corners] {, }]:"
    dict for {clock pins} $references {
        lappend text "#   $clock [join [dict keys $pins]]"
    }
}
lappend text ""

# body without double blank lines
set blank 1
foreach line $lines {
    set empty [expr {[string trim $line] eq ""}]
    if {!($empty && $blank)} {
        lappend text $line
    }
    set blank $empty
}

set file [open $output.part w]
puts $file [string trimright [join $text \n]]
close $file
file rename -force $output.part $output
puts "views: [file tail $output] written with [llength [lsearch -all -regexp $lines {^[a-z]}]] constraints"
