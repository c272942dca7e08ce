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

# one line for the item, then the first few problems under a failing one
proc report {message problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "pass: $message"
        return
    }
    puts "FAIL: $message ([llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}])"
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
    if {[llength $problems] > 10} {
        puts "    and [expr {[llength $problems] - 10}] more"
    }
    incr failures
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "spares: FAIL, $failures checks failed"
        exit 1
    }
    puts "spares: PASS"
    exit 0
}

foreach name {SPARES_DB SPEC_FILE SCAN_CHAINS_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        check 0 "$name names a readable file"
        finish
    }
}

# specification tables
set spec [open $::env(SPEC_FILE)]
set spec_lines [split [read $spec] "\n"]
close $spec

# rows of the simple table between two comment markers, each row matched by the pattern
proc marked_table {lines marker pattern} {
    set begin [lsearch -exact $lines ".. $marker begin"]
    set end [lsearch -exact $lines ".. $marker end"]
    if {$begin < 0 || $end < $begin} {
        return [list {} [list "no lines '.. $marker begin' and '.. $marker end'"]]
    }
    set rows {}
    set problems {}
    set borders 0
    for {set index [expr {$begin + 1}]} {$index < $end} {incr index} {
        set line [lindex $lines $index]
        set number [expr {$index + 1}]
        if {[string trim $line] eq "" || [string match "..*" $line]} {
            continue
        }
        if {[regexp {^=+( +=+)*\s*$} $line]} {
            incr borders
            continue
        }
        if {$borders == 1} {
            continue
        }
        if {$borders != 2} {
            lappend problems "line $number outside the table: $line"
            continue
        }
        set fields [regexp -inline -- $pattern $line]
        if {[llength $fields] == 0} {
            lappend problems "line $number not parsed: $line"
            continue
        }
        if {[lindex $fields 1] in [lmap row $rows { lindex $row 0 }]} {
            lappend problems "line $number repeats [lindex $fields 1]"
        }
        lappend rows [lrange $fields 1 end]
    }
    if {$borders != 3} {
        lappend problems "$borders table borders instead of 3"
    }
    if {[llength $rows] == 0} {
        lappend problems "no rows"
    }
    list $rows $problems
}

lassign [marked_table $spec_lines "spare islands" {^(\S+)\s+(grid|channel|unit)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$}] \
    island_rows problems
report "the specification's island table reads ([llength $island_rows] islands)" $problems
set table_ok [expr {[llength $problems] == 0}]
lassign [marked_table $spec_lines "spare mix" {^([a-z]+)\s+(\S+)\s+(\d+)\s+(tiehi|tielo|\\?-)\s*$}] mix_rows problems
report "the specification's mix table reads ([llength $mix_rows] kinds)" $problems
if {!$table_ok || [llength $problems]} {
    finish
}

set spec_islands {}
foreach row $island_rows {
    lassign $row id kind x y
    dict set spec_islands $id [list $kind $x $y]
}
set mix {}
set mix_cells 0
foreach row $mix_rows {
    lassign $row kind master count tie
    dict set mix $kind [list $master $count [string trimleft $tie \\]]
    incr mix_cells $count
}

# a figure stated in the text by one of the patterns, else the variable or its default
set spec_text [regsub -all {\s+} [join $spec_lines " "] " "]
proc figure {patterns variable default label} {
    global spec_text
    foreach pattern $patterns {
        if {[regexp -- $pattern $spec_text -> value]} {
            puts "spares: $label $value from the specification"
            return $value
        }
    }
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        puts "spares: $label $::env($variable) from $variable, not found in the specification"
        return $::env($variable)
    }
    puts "spares: $label $default by default, not found in the specification or $variable"
    return $default
}
set reach [figure {{logic cell must lie within ([0-9.]+) um, Manhattan} {within ([0-9.]+) um, Manhattan, of an island}} \
    SPARE_REACH 30 "reach (um)"]
set area_limit [figure {{logic cell area against the ([0-9.]+) ?% allowed} {at most ([0-9.]+) ?% of the logic cell area}} \
    SPARE_AREA_LIMIT 2 "area limit (%)"]
set chain_count [figure {{uses ([0-9]+) chains balanced to within one flop} {The ([0-9]+) chains stay balanced within one flop}} \
    SCAN_CHAINS 12 "scan chains"]

# spares of the layout, by island
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    global micron
    expr {double($value) / $micron}
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return "no net"
    }
    $net getName
}

set islands {}
set cells {}
set unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([A-Za-z0-9]+)_([a-z]+)([0-9]*)$} $name -> id kind number]} {
        lappend unnamed "$name is not named spare_<island>_<cell>"
        continue
    }
    dict lappend islands $id $inst
    dict set cells $name [list $id $kind $number $inst]
}
report "every spare instance is named by island and cell ([dict size $cells] cells)" $unnamed

# islands against the table
set missing [lmap id [dict keys $spec_islands] { if {[dict exists $islands $id]} continue; set id }]
set extra [lmap id [dict keys $islands] { if {[dict exists $spec_islands $id]} continue; set id }]
set problems {}
if {[llength $missing]} {
    lappend problems "missing from the layout: $missing"
}
if {[llength $extra]} {
    lappend problems "not in the specification: $extra"
}
report "the layout holds the specification's [dict size $spec_islands] islands ([dict size $islands] found)" $problems

set centres {}
set problems {}
set worst 0.0
dict for {id insts} $islands {
    set x_low Inf
    set y_low Inf
    set x_high -Inf
    set y_high -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    set x [um [expr {($x_low + $x_high) / 2.0}]]
    set y [um [expr {($y_low + $y_high) / 2.0}]]
    dict set centres $id [list $x $y]
    if {![dict exists $spec_islands $id]} {
        continue
    }
    lassign [dict get $spec_islands $id] kind spec_x spec_y
    set offset [expr {max(abs($x - $spec_x), abs($y - $spec_y))}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > 0.01} {
        lappend problems [format "%s at %.3f %.3f um, table %.3f %.3f um" $id $x $y $spec_x $spec_y]
    }
}
report [format "island centres within 0.01 um of the table (largest offset %.4f um)" $worst] $problems

# mix
set problems {}
dict for {id insts} $islands {
    set found {}
    foreach inst $insts {
        lassign [dict get $cells [$inst getName]] island kind number
        dict lappend found $kind $number
        if {![dict exists $mix $kind]} {
            lappend problems "[$inst getName] is no kind of the mix"
            continue
        }
        lassign [dict get $mix $kind] master count tie
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "[$inst getName] is [[$inst getMaster] getName], not $master"
        }
    }
    dict for {kind entry} $mix {
        lassign $entry master count tie
        if {$tie eq "-"} {
            set wanted [lrepeat $count ""]
        } else {
            set wanted {}
            for {set number 0} {$number < $count} {incr number} {
                lappend wanted $number
            }
        }
        set numbers [expr {[dict exists $found $kind] ? [lsort [dict get $found $kind]] : {}}]
        if {[llength $numbers] != $count} {
            lappend problems "$id has [llength $numbers] $kind, the mix gives $count"
        } elseif {$numbers ne [lsort $wanted]} {
            lappend problems "$id numbers its $kind cells $numbers"
        }
    }
}
report "every island holds the mix of $mix_cells cells, by count and master" $problems

set loose {}
set touchable {}
dict for {name entry} $cells {
    set inst [lindex $entry 3]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend loose "$name is [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
        lappend touchable $name
    }
}
report "every spare is FIRM" $loose
report "every spare is dont_touch" $touchable

# tie nets and inputs
proc is_flop_scan_pin {kind pin} {
    expr {$kind eq "flop" && $pin in {CLK SE SI}}
}

set tie_nets {}
set problems {}
dict for {id insts} $islands {
    foreach {kind pin suffix} {tiehi H hi tielo L lo} {
        set name spare_${id}_$kind
        if {![dict exists $cells $name]} {
            continue
        }
        set net [[lindex [dict get $cells $name] 3] findITerm $pin]
        set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
        if {$net eq "NULL"} {
            lappend problems "$name/$pin has no net"
            continue
        }
        dict set tie_nets $id $kind $net
        if {[$net getName] ne "spare_${id}_$suffix"} {
            lappend problems "$name/$pin drives [$net getName], not spare_${id}_$suffix"
        }
        foreach bterm [$net getBTerms] {
            lappend problems "[$net getName] reaches port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            set reader [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            if {[$reader getName] eq $name} {
                continue
            }
            set where [$reader getName]/$pin_name
            if {![dict exists $cells [$reader getName]]} {
                lappend problems "[$net getName] reaches $where, not a spare"
                continue
            }
            lassign [dict get $cells [$reader getName]] reader_id reader_kind
            if {$reader_id ne $id} {
                lappend problems "[$net getName] reaches $where of island $reader_id"
            } elseif {![$iterm isInputSignal] || [is_flop_scan_pin $reader_kind $pin_name]} {
                lappend problems "[$net getName] reaches $where, not a spare input"
            }
        }
    }
}
report "each tie net drives its own island's spare inputs alone" $problems

set problems {}
set inputs 0
dict for {name entry} $cells {
    lassign $entry id kind number inst
    if {![dict exists $mix $kind]} {
        continue
    }
    set tie [lindex [dict get $mix $kind] 2]
    if {$tie eq "-"} {
        continue
    }
    set wanted [expr {[dict exists $tie_nets $id $tie] ? [dict get $tie_nets $id $tie] : "NULL"}]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [is_flop_scan_pin $kind $pin_name]} {
            continue
        }
        incr inputs
        if {$wanted eq "NULL" || [$iterm getNet] ne $wanted} {
            lappend problems "$name/$pin_name is on [net_name [$iterm getNet]], not the island's $tie net"
        }
    }
}
report "every spare input is on its island's tie net by the mix ($inputs inputs)" $problems

# spare flops
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# the input port behind a net, through the cells whose masters match and the pin named for each
proc trace {net passes} {
    if {$net eq "NULL"} {
        return [list "" "no net"]
    }
    set path {}
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set driver [driver_of $net]
        if {[llength $driver] == 0} {
            return [list "" "[$net getName] has no driver"]
        }
        lassign $driver type object
        if {$type eq "port"} {
            return [list [$object getName] "reaches port [$object getName] after [llength $path] cells"]
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set next ""
        foreach {pattern pin} $passes {
            if {[string match $pattern $master]} {
                set next $pin
                break
            }
        }
        if {$next eq ""} {
            return [list "" "[$net getName] is driven by [$inst getName] ($master)"]
        }
        lappend path $master
        set net [[$inst findITerm $next] getNet]
    }
    return [list "" "no port within 100 cells"]
}

set clock_passes {BUF* A HB* A INV* A CKINV* A ICG* CLK}
set buffer_passes {BUF* A HB* A}

# every reader of a flop's inverted output, and of buffers and inverters after it, is a scan link
proc scan_links {net} {
    set problems {}
    set links 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set readers 0
        foreach bterm [$net getBTerms] {
            incr readers
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                incr links
            } else {
                lappend problems "[$net getName] reaches port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr readers
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                incr links
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    lappend problems "[$inst getName] ($master) after [$net getName] drives nothing"
                } else {
                    lappend queue [$output getNet]
                }
            } else {
                lappend problems "[$net getName] reaches [$inst getName]/$pin ($master)"
            }
        }
        if {$readers == 0} {
            lappend problems "[$net getName] has no reader"
        }
    }
    if {$links == 0} {
        lappend problems "no scan link"
    }
    return $problems
}

set flops [dict filter $cells script {name entry} { expr {[lindex $entry 1] eq "flop"} }]
set clock_problems {}
set enable_problems {}
set input_problems {}
set link_problems {}
dict for {name entry} $flops {
    set inst [lindex $entry 3]
    lassign [trace [[$inst findITerm CLK] getNet] $clock_passes] port path
    if {$port ne "clk"} {
        lappend clock_problems "$name/CLK: $path"
    }
    lassign [trace [[$inst findITerm SE] getNet] $buffer_passes] port path
    if {$port ne "scan_en"} {
        lappend enable_problems "$name/SE: $path"
    }
    set scan_in [[$inst findITerm SI] getNet]
    set driver [expr {$scan_in eq "NULL" ? {} : [driver_of $scan_in]}]
    if {[llength $driver] == 0} {
        lappend input_problems "$name/SI is floating"
    } elseif {[lindex $driver 0] eq "pin" && [string match TIE* [[[[lindex $driver 1] getInst] getMaster] getName]]} {
        lappend input_problems "$name/SI is tied by [[[lindex $driver 1] getInst] getName]"
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        lappend link_problems "$name/QN has no net"
    } else {
        foreach problem [scan_links $output] {
            lappend link_problems "$name/QN: $problem"
        }
    }
}
set flop_count [dict size $flops]
report "spare flop clocks trace to port clk ($flop_count flops)" $clock_problems
report "spare flop scan enables trace through buffers to port scan_en" $enable_problems
report "spare flop scan inputs are driven" $input_problems
report "spare flop outputs drive scan links alone" $link_problems

# chain list
set chains {}
set listed {}
set problems {}
set file [open $::env(SCAN_CHAINS_FILE)]
set header [gets $file]
if {$header ne "chain\tposition\tkind\tclock\tinstance"} {
    lappend problems "header is '$header'"
}
set number 1
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] || [lindex $fields 2] ni {flop latch}} {
        lappend problems "line $number not parsed: $line"
        continue
    }
    lassign $fields chain position kind clock instance
    if {$kind eq "flop"} {
        dict incr chains $chain
        dict set listed $instance $chain
    }
}
close $file
report "the chain list reads ([dict size $listed] flops)" $problems

set problems {}
dict for {name entry} $flops {
    if {![dict exists $listed $name]} {
        lappend problems "$name is in no chain"
    }
}
dict for {name chain} $listed {
    if {[string match spare_* $name] && ![dict exists $flops $name]} {
        lappend problems "$name of chain $chain is not in the layout"
    }
}
report "every spare flop is in a chain, and every listed spare flop in the layout" $problems

set lengths [dict values $chains]
set problems {}
if {[dict size $chains] != $chain_count} {
    lappend problems "[dict size $chains] chains, not $chain_count"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "lengths [lsort -integer -unique $lengths]"
}
set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}]
report "$chain_count chains balanced within one flop ($range flops)" $problems

# gate outputs
set problems {}
dict for {name entry} $cells {
    lassign $entry id kind number inst
    if {$kind in {flop tiehi tielo}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            lappend problems "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
    }
}
report "every spare gate output is unconnected" $problems

# threshold voltage
set fast {}
set other {}
dict for {name entry} $cells {
    set master [[[lindex $entry 3] getMaster] getName]
    if {[string match *_SL $master]} {
        lappend fast "$name is $master"
    } elseif {![string match *_R $master]} {
        lappend other "$name is $master"
    }
}
report "no spare is SLVT" $fast
report "every spare is RVT" $other

# area and reach of the logic cells
proc area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set spare_area 0.0
set logic_area 0.0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $cells [$inst getName]]} {
        set spare_area [expr {$spare_area + [area $master]}]
        continue
    }
    if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name] || [$inst isEndCap]} {
        continue
    }
    set logic_area [expr {$logic_area + [area $master]}]
    set box [$inst getBBox]
    lappend logic [list [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : Inf}]
check {$share <= $area_limit} [format "spare area %.1f um2 is %.3f%% of %.1f um2 of logic cells (%d cells), at most %s%%" \
    $spare_area $share $logic_area [llength $logic] $area_limit]

# islands in buckets of the reach, so a cell looks at its own and the eight around it
set buckets {}
dict for {id centre} $centres {
    lassign $centre x y
    dict lappend buckets [expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}] [list $id $x $y]
}
set worst {"" -1 ""}
set beyond 0
foreach cell $logic {
    lassign $cell name x y
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set best {"" Inf}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach island [dict get $buckets $key] {
                lassign $island id island_x island_y
                set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
                if {$distance < [lindex $best 1]} {
                    set best [list $id $distance]
                }
            }
        }
    }
    if {[lindex $best 1] > $reach} {
        incr beyond
        dict for {id centre} $centres {
            lassign $centre island_x island_y
            set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
            if {$distance < [lindex $best 1]} {
                set best [list $id $distance]
            }
        }
    }
    if {[lindex $best 1] > [lindex $worst 1]} {
        set worst [list $name [lindex $best 1] [lindex $best 0]]
    }
}
lassign $worst worst_name worst_distance worst_island
puts [format "spares: farthest logic cell %s, %.3f um from island %s" $worst_name $worst_distance $worst_island]
check {[llength $logic] > 0 && $beyond == 0} [format "every logic cell lies within %s um of an island (%d beyond, worst %.3f um)" \
    $reach $beyond $worst_distance]

finish
