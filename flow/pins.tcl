global micron die_left die_bottom die_right die_top
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $micron}]
set die_bottom [expr {double([$die yMin]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]

# free stretches of an edge, between the macros that stand against it
proc free_stretches {edge reach} {
    global micron die_left die_bottom die_right die_top
    set core [[ord::get_db_block] getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
        expr {double($value) / $micron}
    }] core_left core_bottom core_right core_top
    if {$edge in {top bottom}} {
        set stretches [list [list $die_left $die_right]]
    } else {
        set stretches [list [list $die_bottom $die_top]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $micron}
        }] left bottom right top
        switch $edge {
            bottom { set near [expr {$bottom - $core_bottom < 2 * $reach}]; set cut [list $left $right] }
            top { set near [expr {$core_top - $top < 2 * $reach}]; set cut [list $left $right] }
            left { set near [expr {$left - $core_left < 2 * $reach}]; set cut [list $bottom $top] }
            right { set near [expr {$core_right - $right < 2 * $reach}]; set cut [list $bottom $top] }
        }
        if {!$near} {
            continue
        }
        lassign $cut low high
        set low [expr {$low - $reach}]
        set high [expr {$high + $reach}]
        set kept {}
        foreach stretch $stretches {
            lassign $stretch from to
            if {$high <= $from || $low >= $to} {
                lappend kept $stretch
                continue
            }
            if {$low > $from} {
                lappend kept [list $from $low]
            }
            if {$high < $to} {
                lappend kept [list $high $to]
            }
        }
        set stretches $kept
    }
    return $stretches
}

# the middle share of the longest free stretch of an edge
proc middle {edge share} {
    set best {0 0}
    foreach stretch [free_stretches $edge $::env(MACRO_HALO)] {
        lassign $stretch from to
        if {$to - $from > [lindex $best 1] - [lindex $best 0]} {
            set best $stretch
        }
    }
    lassign $best from to
    set margin [expr {($to - $from) * (1.0 - $share) / 2}]
    list [expr {$from + $margin}] [expr {$to - $margin}]
}

# pins of a group in bus order, evenly over the middle share of the edge, each on a track
proc pin_group {edge share ports} {
    global die_left die_bottom die_right die_top
    lassign [middle $edge $share] from to
    set names [lsort -dictionary [lmap port $ports { get_name $port }]]
    if {$edge in {left right}} {
        set layer M4
        set size {0.2 0.024}
    } else {
        set layer M5
        set size {0.024 0.2}
    }
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set along [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $edge {
            left { set location [list $die_left $along] }
            right { set location [list $die_right $along] }
            bottom { set location [list $along $die_bottom] }
            top { set location [list $along $die_top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    puts [format "pins: %d on %s from %.3f to %.3f um, %.3f um apart" [llength $names] $edge $from $to $step]
}

# pixel stream west, vertex stream east
pin_group left 0.6 [get_ports s_axis_pix_*]
pin_group right 0.6 [get_ports m_axis_vtx_*]

# configuration bus, interrupt and register clock north, above the register block
pin_group top 0.6 [get_ports {apb_* irq pclk presetn}]

# core clock, reset and test south, between the matcher and the solver
pin_group bottom 0.6 [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
