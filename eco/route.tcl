# Scratch session of the poor-match ECO: the connections are made on release 1.5's routed DEF, every other net is
# held as special wiring, so that the router can neither move nor reroute it, and the touched nets are routed
# on the ECO's layers alone. Their wiring is written out for the ECO's own session on the routed database.
set_thread_count $::env(NUM_CORES)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_def $::env(START_DEF)
source [file dirname [info script]]/edits.tcl

# layers of a net's wiring: metal where a segment or patch lies, and the cut layer of each via
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set started 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set started 0
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getBottomLayer] getUpperLayer]
            set started 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$started} {
                lappend layers [$decoder getLayer]
            }
            set started 1
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend layers [$decoder getLayer]
        }
    }
    lsort -unique [lmap layer $layers {$layer getName}]
}

foreach net $touched_nets {
    puts [format "eco: layers before %-28s %s" [$net getName] [join [wire_layers $net] " "]]
}

# a held net keeps each shape of its wiring as a special box: segments with their extensions, vias and patches
proc hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set rule NULL
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set last {}
                set rule NULL
            } \
            $odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                if {$rule ne "NULL" && [[$rule getLayer] getName] eq [$layer getName]} {
                    set width [$rule getWidth]
                }
                if {$op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                if {[llength $last]} {
                    lassign $last last_x last_y last_extension
                    set half [expr {$width / 2}]
                    if {$last_x == $x} {
                        set low [expr {$last_y < $y ? $last_y - $last_extension : $y - $extension}]
                        set high [expr {$last_y < $y ? $y + $extension : $last_y + $last_extension}]
                        odb::dbSBox_create $swire $layer [expr {$x - $half}] $low [expr {$x + $half}] $high NONE
                    } else {
                        set low [expr {$last_x < $x ? $last_x - $last_extension : $x - $extension}]
                        set high [expr {$last_x < $x ? $x + $extension : $last_x + $last_extension}]
                        odb::dbSBox_create $swire $layer $low [expr {$y - $half}] $high [expr {$y + $half}] NONE
                    }
                }
                set last [list $x $y $extension]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                odb::dbSBox_create $swire [$decoder getTechVia] {*}[lrange $last 0 1] NONE
            } \
            $odb::dbWireDecoder_VIA {
                odb::dbSBox_create $swire [$decoder getVia] {*}[lrange $last 0 1] NONE
            } \
            $odb::dbWireDecoder_RECT {
                lassign [$decoder getRect] left bottom right top
                lassign $last x y
                odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}] NONE
            }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $touched_nets} {
        hold $net
        incr held
    }
}
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $held nets held as special wiring, [llength $touched_nets] nets to route"

# only the touched nets are left to the routers
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_WORK)/route.guide
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_WORK)/route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)

restore_dont_touch
foreach net $touched_nets {
    puts [format "eco: layers after  %-28s %s" [$net getName] [join [wire_layers $net] " "]]
}

# the touched nets' wiring, one path element a line, for the ECO's own session
set dump [open $::env(ECO_WIRES) w]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "[$net getName] was not routed"
    }
    puts $dump [list net [$net getName]]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                puts $dump [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT {
                puts $dump [list point {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                puts $dump [list point {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                puts $dump [list via [[$decoder getTechVia] getName]]
            } \
            $odb::dbWireDecoder_RECT {
                puts $dump [list rect {*}[$decoder getRect]]
            } \
            $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
            } \
            default {
                fail "[$net getName] has wiring of kind $op, which the ECO's session does not copy"
            }
    }
}
close $dump
puts "eco: wiring of [llength $touched_nets] nets written"
