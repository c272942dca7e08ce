# the detail-routed database timed as the sign-off times it, in three steps (ROUTED_STEP): def, extract, time

proc fail {message} {
    puts "routed: FAIL, $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require_files {files} {
    foreach file $files {
        if {![file isfile $file]} {
            fail "no file $file"
        }
    }
}

set step [setting ROUTED_STEP]
set_thread_count [setting NUM_CORES]

# the layout tool's database as DEF, with its file time, so that each result names what it timed
if {$step eq "def"} {
    set database [setting ROUTED_DB]
    set def [setting DEF_FILE]
    require_files [list $database]
    if {[catch {read_db $database} message]} {
        fail "cannot read $database: $message"
    }
    set source [open $def.source w]
    puts $source [list [file normalize $database] [file mtime $database]]
    close $source
    write_def $def.tmp
    file rename -force $def.tmp $def
    puts "routed: [file tail $def] from $database"
    exit
}

proc read_layout {} {
    require_files [concat $::env(LEF_FILES) [list [setting DEF_FILE]]]
    foreach lef [setting LEF_FILES] {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
}

# parasitics of every routed net. ASAP7's rules hold one model, which serves the slow and the fast corner alike.
if {$step eq "extract"} {
    set spef [setting SPEF_FILE]
    set rules [setting RCX_RULES]
    require_files [list $rules [setting SET_RC_TCL] [setting LIB_FILE]]
    read_layout
    set handle [open $rules]
    set models [regexp -all -line {^DensityModel\s} [read $handle]]
    close $handle
    if {$models != 1} {
        fail "$rules holds $models extraction models, and each corner would need its own"
    }
    # setRC.tcl gives the via resistances, which the technology LEF lacks, in the library's units
    read_liberty $::env(LIB_FILE)
    source $::env(SET_RC_TCL)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef.tmp

    # the kept modules' cells hold a / in their flat names, so the file takes | as its divider, as the sign-off's
    set slashed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first / [$inst getName]] >= 0} {
            set slashed 1
            break
        }
    }
    if {$slashed} {
        set handle [open $spef.tmp]
        set text [read $handle]
        close $handle
        if {![regsub {\n\*DIVIDER /\n} $text "\n*DIVIDER |\n" text]} {
            fail "no *DIVIDER / in the extraction"
        }
        set handle [open $spef.tmp w]
        puts -nonewline $handle $text
        close $handle
        unset text
    }
    file rename -force $spef.tmp $spef
    puts "routed: [file tail $spef], [llength [[ord::get_db_block] getNets]] nets, divider [expr {$slashed ? "|" : "/"}]"
    exit
}

if {$step ne "time"} {
    fail "ROUTED_STEP is $step, not def, extract or time"
}

# one mode at one corner
set mode [setting ROUTED_MODE]
set corner [setting ROUTED_CORNER]
set sdc [setting SDC_FILE]
set spef [setting SPEF_FILE]
set result [setting RESULT_FILE]
set root [file normalize [setting PROJECT_ROOT]]
set libraries [setting LIB_FILES]
require_files [concat $libraries [list $spef $root/$sdc [setting DEF_FILE].source]]

# the kit's SIMPLE libraries time a few arcs from output ports, which OpenSTA skips
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_layout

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

# the committed constraints, read from the project's root with the tree built, then the clocks propagated
if {[catch {
    read_parasitics $spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    source $sdc
    cd $here
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    # the port budgets ask for arrivals, after which the timer keeps each net's reduced model and misses the
    # SDC's loads, so the parasitics are read again
    read_parasitics $spef
} message]} {
    fail "cannot constrain the layout with $sdc: $message"
}

# a driver of loads without parasitics means an extraction of another layout, or names that did not match
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
          -> bare_count bare partial]} {
    fail "cannot read the annotation report"
}
if {$partial > 0} {
    fail "$partial drivers are partly annotated from $spef"
}
set bare_loaded 0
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
    # a driver with no net at all, such as a spare cell's output, stands as NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr bare_loaded
        puts "routed: net [get_full_name $net] has loads and no parasitics"
    }
}
if {$bare_loaded} {
    fail "$bare_loaded loaded nets have no parasitics in $spef"
}
puts "routed: $mode $corner every loaded net annotated from [file tail $spef], $bare_count drivers without loads bare"

proc picoseconds {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# the worst path of each side, over every kind of check that the side holds (setup, recovery and gating; hold,
# removal and gating)
set fields {}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e-6} {
        fail "no $check path is timed"
    }
    set path ""
    foreach candidate [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$path eq "" || [$candidate slack] < [$path slack]} {
            set path $candidate
        }
    }
    if {$path eq "" || abs([$path slack] - $worst) > 1e-15} {
        fail "the worst $check path is not found at the worst slack, [picoseconds $worst] ps"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [$path pin]]
    set kind [expr {[[$path pin] is_top_level_port] ? "port" : "register"}]
    puts "routed: $mode $corner worst $check slack [picoseconds $worst] ps ($kind end), $start -> $end"
    lappend fields "\"${check}_slack_ps\": [picoseconds $worst]" \
        "\"${check}_path\": [json_string "$start -> $end"]"
}

set handle [open [setting DEF_FILE].source]
lassign [read $handle] database database_mtime
close $handle
set handle [open $result.tmp w]
puts $handle "\{"
puts $handle "  \"mode\": [json_string $mode],"
puts $handle "  \"corner\": [json_string $corner],"
puts $handle "  \"sdc\": [json_string $sdc],"
puts $handle "  \"parasitics\": [json_string [file normalize $spef]],"
puts $handle "  \"database\": [json_string $database],"
puts $handle "  \"database_mtime\": $database_mtime,"
puts $handle "  [join $fields ",\n  "]"
puts $handle "\}"
close $handle
file rename -force $result.tmp $result
puts "routed: $mode $corner complete, [file tail $result]"
