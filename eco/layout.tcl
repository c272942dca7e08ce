# The poor-match ECO on release 1.5's routed and filled database: the same connections as in the scratch
# session, and the touched nets' wiring from it. Every cell, fill included, stays where it is.
set_thread_count $::env(NUM_CORES)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(START_DB)
set block [ord::get_db_block]

# start cells with their masters, places and states
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells at the start"

source [file dirname [info script]]/edits.tcl

# the scratch session's wiring, net by net
set wires {}
set dump [open $::env(ECO_WIRES)]
foreach line [split [read $dump] "\n"] {
    if {[llength $line]} {
        if {[lindex $line 0] eq "net"} {
            set name [lindex $line 1]
            dict set wires $name {}
        } else {
            dict lappend wires $name $line
        }
    }
}
close $dump
set names [lsort [lmap net $touched_nets {$net getName}]]
if {$names ne [lsort [dict keys $wires]]} {
    fail "the scratch session routed [lsort [dict keys $wires]], not the touched nets $names"
}

set tech [[ord::get_db] getTech]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element [dict get $wires [$net getName]] {
        set values [lrange $element 1 end]
        switch -- [lindex $element 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
            }
            point {
                $encoder addPoint {*}$values
            }
            via {
                $encoder addTechVia [$tech findVia [lindex $values 0]]
            }
            rect {
                $encoder addRect {*}$values
            }
            default {
                fail "unknown wiring element $element"
            }
        }
    }
    $encoder end
}
restore_dont_touch
puts "eco: wiring of [llength $touched_nets] nets copied from the scratch session"

# no cell added, removed, moved, flipped, resized or released
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        puts "eco: $name was added"
        incr changed
        continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $start $name]} {
        puts "eco: $name changed from [dict get $start $name] to $now"
        incr changed
    }
    dict unset start $name
}
if {$changed || [dict size $start]} {
    fail "$changed cells changed and [dict size $start] removed"
}
check_placement

write_db $::env(ECO_DB)
puts "eco: PASS, database written"
