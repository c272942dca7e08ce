proc fail {message} {
    puts "risk: FAIL, $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set platform [setting PLATFORM_DIR]
set corner [setting RISK_CORNER]
set role [setting RISK_ROLE]
if {$role ni {slow fast}} {
    fail "RISK_ROLE is $role, not slow or fast"
}
set def [setting DEF_FILE]
set spef [setting SPEF_FILE]
set sdc [setting SDC_FILE]
set sequential [setting SEQUENTIAL_LIBERTY_DIR]
foreach file [list $def $spef $sdc] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set_thread_count 4

# layout
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
        read_lef $lef
    }
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
    read_def $def
} message]} {
    fail "cannot read $def: $message"
}

# views of one corner, as sign-off reads them
set views {}
foreach flavour {RVT LVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
        lappend views [expr {$group eq "SEQ" ? "$sequential/$name" : "$platform/lib/NLDM/$name.gz"}]
    }
}
foreach memory $memories {
    lappend views $platform/lib/NLDM/$memory.lib
}
if {[catch {
    foreach view $views {
        read_liberty $view
    }
} message]} {
    fail "cannot read the $corner views: $message"
}

# the extraction divides levels with |, so a / inside a kept module's name stays part of the name
proc read_parasitics {file} {
    set handle [open $file]
    set divider ""
    while {$divider eq "" && [gets $handle line] >= 0} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    if {$divider eq ""} {
        fail "no *DIVIDER in $file"
    }
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}

# constraints and checks as sign-off sets them
if {[catch {
    read_parasitics $spef
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    # the port budgets ask for arrivals, after which the timer keeps each net's reduced model and
    # misses the SDC's loads, so the parasitics are read again
    read_parasitics $spef
} message]} {
    fail "cannot constrain $def: $message"
}

# a loaded net without parasitics means an extraction of another layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    fail "cannot read the annotation report"
}
if {$partial > 0} {
    fail "$partial drivers are partly annotated from $spef"
}
foreach line [split $bare \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "unannotated driver $name is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "net [get_full_name $net] has loads and no parasitics in $spef"
    }
}

proc picoseconds {seconds} {
    format %+.1f [expr {$seconds * 1e12}]
}

# the timer frees its path ends at its next search, so only slacks and pins are kept
proc ends {side from to} {
    lmap end [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1] {
        list [$end slack] [get_property $end startpoint] [$end pin]
    }
}

# cells between start and end, the path's own registers and macros left out
proc path_cells {end} {
    set start [get_property $end startpoint]
    set count 0
    foreach pin [lrange [[$end path] pins] 1 end] {
        if {$pin eq $start} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            incr count
        }
    }
    return $count
}

proc report {label side records} {
    if {![llength $records]} {
        fail "no path for $label"
    }
    lassign [lindex [lsort -real -index 0 $records] 0] slack start end
    set path [lindex [find_timing_paths -path_delay $side -through $start -to $end] 0]
    if {$path eq "" || abs([$path slack] - $slack) > 1e-15} {
        fail "$label: the path from [get_full_name $start] to [get_full_name $end] is not found again"
    }
    puts [format "risk: %s %s %s ps, %d cells, %s -> %s" $::corner $label [picoseconds $slack] [path_cells $path] \
        [get_full_name $start] [get_full_name $end]]
}

# worst path into each group of endpoints, named by the pattern's match in the endpoint
proc report_groups {label side pattern records} {
    set grouped {}
    foreach record $records {
        set end [get_full_name [lindex $record 2]]
        if {![regexp $pattern $end -> group]} {
            fail "$label: endpoint $end is in no group"
        }
        dict lappend grouped $group $record
    }
    foreach group [lsort -dictionary [dict keys $grouped]] {
        report "$label $group" $side [dict get $grouped $group]
    }
    return [dict size $grouped]
}

set all_cells [get_cells *]
set cell_names [lmap cell $all_cells { get_full_name $cell }]

proc cells_named {pattern} {
    set found [lsearch -all -regexp $::cell_names $pattern]
    if {![llength $found]} {
        fail "no instance matches $pattern"
    }
    lmap at $found { lindex $::all_cells $at }
}

proc clock_pins {cells} {
    get_pins -of_objects $cells -filter "is_clock == 1"
}

proc output_pins {cells} {
    get_pins -of_objects $cells -filter "direction == output"
}

# worst setup and hold, as sign-off counts them
foreach {side check} {max setup min hold} {
    set overall [lmap end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        list [$end slack] [get_property $end startpoint] [$end pin]
    }]
    report "overall_$check" $side $overall
}

# clk paths between registers and macros, without port paths, then without scan-data pins too
proc report_functional {side check} {
    set functional {}
    set data {}
    foreach end [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        if {[[$end pin] is_top_level_port]} {
            continue
        }
        if {[get_name [get_property $end startpoint_clock]] ne "clk" || [get_name [$end target_clk]] ne "clk"} {
            continue
        }
        set record [list [$end slack] [get_property $end startpoint] [$end pin]]
        lappend functional $record
        if {[lindex [split [get_full_name [$end pin]] /] end] ne "SI"} {
            lappend data $record
        }
    }
    report "functional_$check" $side $functional
    report "data_$check" $side $data
}

# known-risk paths, slow corner
if {$role eq "slow"} {
    # window bus
    set window_macros [cells_named {^u_window_mem\.u_bank\d+\.u_macro$}]
    set operands [cells_named {^u_match_array\.g_column\[\d+\]\.u_column\.operand\[\d+\]}]
    set window_ends [ends max [output_pins $window_macros] $operands]
    report window_bus max $window_ends
    set columns [llength [lsort -unique [lmap cell $operands {
        regexp -inline {g_column\[\d+\]} [get_full_name $cell]
    }]]]
    set reached [report_groups "window_bus column" max {g_column\[(\d+)\]} $window_ends]
    if {$reached != $columns} {
        fail "window bus paths reach $reached of $columns columns"
    }

    # column adder tree, within one column
    set column_registers [cells_named {^u_match_array\.g_column\[\d+\]\.u_column\.[a-z_]+\[\d+\]}]
    set sums [cells_named {^u_match_array\.g_column\[\d+\]\.u_column\.(partial_sum|row_pair|accumulator|candidate_sad)\[}]
    set tree_ends {}
    foreach record [ends max [clock_pins $column_registers] $sums] {
        regexp {g_column\[(\d+)\]} [get_full_name [lindex $record 1]] -> from
        regexp {g_column\[(\d+)\]} [get_full_name [lindex $record 2]] -> to
        if {$from == $to} {
            lappend tree_ends $record
        }
    }
    report adder_tree max $tree_ends
    report_groups adder_tree max {u_column\.([a-z_]+)\[} $tree_ends

    # cross-column minimum
    set candidates [cells_named {^u_match_array\.g_column\[\d+\]\.u_column\.candidate_sad\[}]
    set tracker [cells_named {^u_best\.(g_level\[\d+\]\.g_merge\.held|best_|pass_count|merge_)}]
    set minimum_ends [ends max [clock_pins [concat $candidates $tracker]] \
        [cells_named {^u_best\.(g_level\[\d+\]\.g_merge\.held|best_)}]]
    report minimum max $minimum_ends
    report_groups minimum max {^u_best\.(g_level\[\d+\]|best)} $minimum_ends

    # solver loop, by stage
    set banks [cells_named {^u_state_mem\.u_grid_[ab]_bank\d+\.u_macro$}]
    set stages {
        issue {^u_solver\.(stage|stage_valid|second|pair|row|row_bank|iteration|credits|term_next|capture[12]|capture[12]_bank|(middle|up|down)_base)(\[|\$)}
        address {^u_solver\.read_(address|enable|grid)(\[|\$)}
        window {^u_solver\.(middle_newest|middle_previous|up_word|down_word)\[}
        sum {^u_solver\.sum_[xy]\[}
        third {^u_solver\.third_}
        mean {^u_solver\.mean_}
        delta {^u_solver\.delta_}
        product {^u_solver\.product_}
        partial {^u_solver\.partial_}
        update {^u_solver\.(update_|held_state)}
    }
    set loop_sources [clock_pins [cells_named {^u_(solver|state_mem)\.}]]
    set stage_ends {}
    foreach {stage pattern} $stages {
        dict set stage_ends $stage [ends max $loop_sources [cells_named $pattern]]
    }
    dict set stage_ends write [ends max $loop_sources $banks]
    report solver_loop max [concat {*}[dict values $stage_ends]]
    dict for {stage records} $stage_ends {
        report "solver_loop $stage" max $records
    }

    report_functional max setup
}

# functional hold and hold buffers, fast corner
if {$role eq "fast"} {
    report_functional min hold

    # buffers, inverters and delay cells by the names their steps give
    proc origin {name} {
        set leaf [lindex [split $name /] end]
        foreach {pattern origin} {
            {^_\d+_$} synthesis
            {^(load_slew|max_cap|max_length|wire|fanout)\d+$} placement_repair
            {^(rebuffer|remap|split|clone)\d+$} timing_repair
            {^clk(buf|load|inv)_} tree
            {^hold\d+$} hold_repair
            {^((input|output)\d+|port_buffer_\d+|scan_(in|out)_buffer_\d+)$} port
            {^scan_en_tree_} scan_enable_tree
            {^spare_} spare
        } {
            if {[regexp $pattern $leaf]} {
                return $origin
            }
        }
        return other
    }

    proc repeater {cell} {
        expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
    }

    set repeaters {}
    set hold_buffers {}
    foreach cell $all_cells name $cell_names {
        if {[$cell liberty_cell] eq "NULL" || ![repeater $cell]} {
            continue
        }
        set master [get_property $cell ref_name]
        set kind [expr {[regexp {^(HB|DLY)} $master] ? "delay" : [get_property $cell is_buffer] ? "buffer" : "inverter"}]
        dict incr repeaters "[origin $name] $kind"
        if {[origin $name] eq "other"} {
            puts "risk: $corner repeater of no known origin: $name ($master)"
        }
        if {[origin $name] eq "hold_repair"} {
            lappend hold_buffers $cell
        }
    }
    foreach key [lsort [dict keys $repeaters]] {
        puts "risk: $corner repeaters $key [dict get $repeaters $key]"
    }
    if {![llength $hold_buffers]} {
        fail "no hold buffer in $def"
    }

    # endpoints behind a net, through buffers and logic
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers $cell 1
    }
    set behind {}
    proc endpoints {net} {
        if {[dict exists $::behind $net]} {
            return [dict get $::behind $net]
        }
        dict set ::behind $net {}
        set found [lmap port [get_ports -quiet -of_objects $net -filter "direction == output"] { sta::get_port_pin $port }]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            if {[dict exists $::registers $cell] || [string match ICG* [get_property $cell ref_name]]} {
                lappend found $load
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend found {*}[endpoints $next]
                }
            }
        }
        set found [lsort -unique $found]
        dict set ::behind $net $found
        return $found
    }

    # each hold buffer serves the endpoint behind it with the least hold slack
    set served {}
    foreach buffer $hold_buffers {
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        set found [endpoints $net]
        if {![llength $found]} {
            fail "hold buffer [get_full_name $buffer] drives no endpoint"
        }
        dict set served $buffer $found
    }
    set all_served [lsort -unique [concat {*}[dict values $served]]]
    set hold_of {}
    foreach end [find_timing_paths -path_delay min -to $all_served -group_path_count 1000000 -endpoint_path_count 1] {
        dict set hold_of [$end pin] [list [$end slack] [get_property $end startpoint] [expr {[$end target_clk_delay] * 1e12}]]
    }

    # late capture clock against the early launch clock or the port's data, before the common-path credit
    dict for {endpoint record} $hold_of {
        lassign $record slack start capture
        if {[$start is_top_level_port]} {
            set launch [list [get_property $start arrival_min_rise] [get_property $start arrival_min_fall]]
        } else {
            set launch [lmap pin [get_pins -of_objects [$start instance] -filter "is_clock == 1"] {
                get_property $pin arrival_min_rise
            }]
        }
        dict set hold_of $endpoint [list $slack $start [expr {$capture - [tcl::mathfunc::min {*}$launch]}]]
    }

    set service {}
    foreach buffer $hold_buffers {
        set chosen ""
        foreach endpoint [dict get $served $buffer] {
            if {![dict exists $hold_of $endpoint]} {
                continue
            }
            if {$chosen eq "" || [lindex [dict get $hold_of $endpoint] 0] < [lindex [dict get $hold_of $chosen] 0]} {
                set chosen $endpoint
            }
        }
        if {$chosen eq ""} {
            fail "no hold check behind hold buffer [get_full_name $buffer]"
        }
        lassign [dict get $hold_of $chosen] slack start skew
        set name [get_full_name $chosen]
        if {[$start is_top_level_port]} {
            set kind [expr {[string match scan_in* [get_full_name $start]] ? "scan_port" : "input_port"}]
        } elseif {[$chosen is_top_level_port]} {
            set kind output_port
        } elseif {[get_property [$chosen instance] is_memory]} {
            set kind macro_input
        } elseif {[string match ICG* [get_property [$chosen instance] ref_name]]} {
            set kind gate_enable
        } elseif {[lindex [split $name /] end] eq "SI"} {
            set kind scan_data
        } else {
            set kind register_data
        }
        set where [expr {[$chosen is_top_level_port] ? "ports" : [regsub {[./].*} [get_full_name [$chosen instance]] {}]}]
        dict lappend service "$kind $where" [list $chosen $slack $skew]
    }

    # by kind of path and unit
    foreach key [lsort [dict keys $service]] {
        set records [dict get $service $key]
        set skew_of {}
        foreach record $records {
            dict set skew_of [lindex $record 0] [lindex $record 2]
        }
        set skews [lsort -real [dict values $skew_of]]
        set median [lindex $skews [expr {[llength $skews] / 2}]]
        set worst [tcl::mathfunc::min {*}[lmap record $records { lindex $record 1 }]]
        puts [format "risk: %s hold_buffers %s %d buffers, %d endpoints, capture %+.1f ps after launch, worst hold %s ps" \
            $corner $key [llength $records] [dict size $skew_of] $median [picoseconds $worst]]
    }

    proc driver_of {pin} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
    }

    # first cell ahead of a clock pin that is no buffer, a clock gate or the root
    proc branch_of {pin} {
        set driver [driver_of $pin]
        while {$driver ne "" && [repeater [$driver instance]]} {
            set driver [driver_of [get_pins -of_objects [$driver instance] -filter "direction == input"]]
        }
        expr {$driver eq "" ? "root" : [get_full_name [$driver instance]]}
    }

    # scan links by the clock branches of their flops
    set links {}
    foreach cell [dict keys $registers] {
        set si [get_pins -quiet -of_objects $cell -filter "name == SI"]
        if {$si eq ""} {
            continue
        }
        set holds 0
        set driver [driver_of $si]
        while {$driver ne "" && ![$driver is_top_level_port] && [repeater [$driver instance]]} {
            if {[origin [get_full_name [$driver instance]]] eq "hold_repair"} {
                incr holds
            }
            set driver [driver_of [get_pins -of_objects [$driver instance] -filter "direction == input"]]
        }
        if {$driver eq "" || [$driver is_top_level_port] || ![dict exists $registers [$driver instance]]} {
            continue
        }
        set launch [get_pins -of_objects [$driver instance] -filter "is_clock == 1"]
        set capture [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[get_nets -of_objects $launch] eq [get_nets -of_objects $capture]} {
            set branches same_net
        } elseif {[branch_of $launch] eq [branch_of $capture]} {
            set branches same_branch
        } else {
            set branches other_branch
        }
        dict incr links "$branches [expr {$holds ? "buffered" : "bare"}]"
    }
    foreach branches {same_net same_branch other_branch} {
        set buffered [expr {[dict exists $links "$branches buffered"] ? [dict get $links "$branches buffered"] : 0}]
        set bare [expr {[dict exists $links "$branches bare"] ? [dict get $links "$branches bare"] : 0}]
        puts "risk: $corner scan_links $branches [expr {$buffered + $bare}] links, $buffered with hold buffers"
    }
}

puts "risk: $corner complete, $def"
