proc fail {message} {
    puts "vt: FAIL, $message"
    exit 1
}

set database $::env(ODB_FILE)
if {![file isfile $database]} {
    fail "no file $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set micron [$block getDbUnitsPerMicron]
set flavours {RVT LVT SLVT SRAM macro other}

# flavour and group of each instance
# a group is the unit named by the first part of the instance name, or one of the flow's own kinds of cell
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    if {[$master isBlock]} {
        set flavour macro
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> suffix]} {
        set flavour [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    } else {
        set flavour other
    }
    dict set flavour_of $inst $flavour
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set group "fill and tap"
    } elseif {[regexp {^(clkbuf|clkload|clkinv)_} $leaf]} {
        set group "clock tree"
    } elseif {[regexp {^(hold|rebuffer|input|output|remap|load_slew|split|wire|max_length|fanout|port_buffer_)\d+$} $leaf]} {
        set group repair
    } elseif {[regexp {^scan_(en_tree|in_buffer|lockup)_} $leaf]} {
        set group scan
    } elseif {[regexp {^(u_\w+)[./]} $name -> unit] || [regexp {^(u_\w+)$} $name -> unit]} {
        set group $unit
    } elseif {[regexp {^_\d+_$} $name]} {
        lappend unnamed $inst
        continue
    } else {
        set group other
    }
    dict set group_of $inst $group
}

# synthesis leaves no unit in the names of the gates, so a gate goes to the unit of the nearest register or
# macro that it feeds, searched backwards level by level through the logic and the flow's buffers
set front {}
dict for {inst group} $group_of {
    if {[string match u_* $group]} {
        dict set unit_of $inst $group
        lappend front $inst
    }
}
set open [llength $unnamed]
while {[llength $front] && $open} {
    set next {}
    foreach inst $front {
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                if {[dict exists $unit_of $source]} {
                    continue
                }
                dict set unit_of $source $unit
                lappend next $source
                if {![dict exists $group_of $source]} {
                    dict set group_of $source $unit
                    incr open -1
                }
            }
        }
    }
    set front $next
}
set traced [expr {[llength $unnamed] - $open}]
foreach inst $unnamed {
    if {![dict exists $group_of $inst]} {
        dict set group_of $inst "other logic"
    }
}

# instances and area by flavour and group
set total_area 0.0
set groups {}
foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour) 0.0
}
set slvt {}
dict for {inst group} $group_of {
    set master [$inst getMaster]
    set flavour [dict get $flavour_of $inst]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + $cell_area}]
    set total_area [expr {$total_area + $cell_area}]
    dict lappend groups $group [list $flavour $cell_area]
    if {$flavour eq "SLVT"} {
        lappend slvt "[$inst getName] ([$master getName])"
    }
}

set instances [dict size $group_of]
puts "vt: $database"
puts [format "vt: %-8s %10s %12s %7s" flavour instances "area um2" share]
foreach flavour $flavours {
    set share [expr {$total_area > 0 ? 100.0 * $area($flavour) / $total_area : 0.0}]
    puts [format "vt: %-8s %10d %12.1f %6.1f%%" $flavour $count($flavour) $area($flavour) $share]
}
puts [format "vt: %-8s %10d %12.1f" total $instances $total_area]

puts [format "vt: %-18s %8s %10s %8s %10s %6s %8s %10s %10s" group RVT "RVT um2" LVT "LVT um2" SLVT "SLVT um2" \
    "macro um2" "total um2"]
foreach group [lsort [dict keys $groups]] {
    foreach flavour $flavours {
        set group_count($flavour) 0
        set group_area($flavour) 0.0
    }
    set sum 0.0
    foreach cell [dict get $groups $group] {
        lassign $cell flavour cell_area
        incr group_count($flavour)
        set group_area($flavour) [expr {$group_area($flavour) + $cell_area}]
        set sum [expr {$sum + $cell_area}]
    }
    puts [format "vt: %-18s %8d %10.1f %8d %10.1f %6d %8.1f %10.1f %10.1f" $group \
        $group_count(RVT) $group_area(RVT) $group_count(LVT) $group_area(LVT) $group_count(SLVT) $group_area(SLVT) \
        $group_area(macro) $sum]
}
puts "vt: $traced of [llength $unnamed] unnamed gates traced to a unit, $open left as other logic"

# verdict
if {$instances == 0} {
    fail "$database holds no instance"
}
foreach entry [lrange $slvt 0 9] {
    puts "vt: SLVT instance $entry"
}
if {[llength $slvt]} {
    fail "[llength $slvt] SLVT instances in $database"
}
# every LVT cell outside fill and taps is one that the Vt recovery stage kept, so a layout that skipped the stage
# fails here
set report $::env(VT_RECOVERY_REPORT)
if {![file isfile $report]} {
    fail "no Vt recovery report $report"
}
set kept {}
set listing 0
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[regexp {^instance\s+master\s} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^(\S+)\s+\S+_ASAP7_75t_L\s} $line -> name]} {
        dict set kept $name 1
    } elseif {$listing && [string trim $line] ne ""} {
        close $stream
        fail "cannot read this line of $report: $line"
    }
}
close $stream
if {!$listing} {
    fail "$report lists no kept cells"
}
set unlisted {}
foreach inst [$block getInsts] {
    if {[dict get $flavour_of $inst] eq "LVT" && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}
        && ![dict exists $kept [$inst getName]]} {
        lappend unlisted [$inst getName]
    }
}
if {[llength $unlisted]} {
    fail "[llength $unlisted] LVT cells that the Vt recovery did not keep, such as [lindex $unlisted 0] ($report)"
}
puts "vt: every LVT cell outside fill and taps is one of the [dict size $kept] that the Vt recovery kept"
puts "vt: PASS, no SLVT instance among $instances in $database"
