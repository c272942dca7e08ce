global micron
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set channel $::env(MACRO_CHANNEL)

# macro origins sit on a common multiple of the row height (0.27) and the M4 pitch (0.048),
# so the pins on the macros' M4 edge land on tracks, and on a multiple of the site width in x
set grid_y 2.16
set grid_x 0.432

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# instances of one memory, in the order of the bank numbers in their names
proc memories {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc expect {name list count} {
    if {[llength $list] != $count} {
        error "macros: $count $name memories expected, [llength $list] found"
    }
}

proc width {inst} {
    expr {double([[$inst getMaster] getWidth]) / $::micron}
}

proc height {inst} {
    expr {double([[$inst getMaster] getHeight]) / $::micron}
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set block_memories [memories fakeregfile_64x64]
set window_memories [memories fakeregfile_128x64]
set vector_memories [memories fakeram_256x64 *vec_buf*]
set state_memories [memories fakeram_256x64 *state_mem*]
set term_memories [memories fakeram_256x128]
expect block $block_memories 2
expect window $window_memories 8
expect vector $vector_memories 2
expect state $state_memories 6
expect term $term_memories 1

# matcher row along the south edge in pixel order, pairs mirrored about a common pin channel
# and abutting back to back
set bottom [snap_up $core_bottom $grid_y]
set x [snap_up [expr {$core_left + $channel}] $grid_x]
foreach {left right} [concat $block_memories $window_memories] {
    place $left $x $bottom MY
    set x [snap_up [expr {$x + [width $left] + $channel}] $grid_x]
    place $right $x $bottom R0
    set x [expr {$x + [width $right]}]
}
set matcher_end $x

# solver rows against the east edge, grid A and the data terms south, grid B north
lassign $state_memories grid_a0 grid_a1 grid_a2 grid_b0 grid_b1 grid_b2
set term [lindex $term_memories 0]
set solver_width [expr {[width $grid_a0] + [width $grid_a1] + [width $grid_a2] + [width $term] + 2 * $channel}]
set x [snap_down [expr {$core_right - $channel - $solver_width}] $grid_x]
set solver_start $x
set top [snap_down [expr {$core_top - [height $grid_b0]}] $grid_y]
foreach {left right} [list $grid_a0 $grid_a1 $grid_a2 $term] {north_left north_right} [list $grid_b0 $grid_b1 $grid_b2 {}] {
    place $left $x $bottom MY
    place $north_left $x $top R180
    set x [snap_up [expr {$x + [width $left] + $channel}] $grid_x]
    place $right $x $bottom R0
    if {$north_right ne ""} {
        place $north_right $x $top MX
    }
    set x [expr {$x + [width $right]}]
}

# vector buffer in the middle along the north edge, pins facing each other, a channel west of grid B
lassign $vector_memories vector0 vector1
set x [snap_down [expr {$solver_start - 2 * $channel - [width $vector0] - [width $vector1]}] $grid_x]
set y [snap_down [expr {$core_top - [height $vector0]}] $grid_y]
place $vector0 $x $y R180
place $vector1 [snap_up [expr {$x + [width $vector0] + $channel}] $grid_x] $y MX

# macros keep apart by two halos, and stay inside the core
set halo [expr {round(2 * $::env(MACRO_HALO) * $micron)}]
set placed [concat $block_memories $window_memories $vector_memories $state_memories $term_memories]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    foreach other $placed {
        set near [$other getBBox]
        if {$other eq $inst} {
            continue
        }
        if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
            [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo &&
            [$box xMin] != [$near xMax] && [$near xMin] != [$box xMax]} {
            error "macros: [$inst getName] and [$other getName] are closer than two halos"
        }
    }
}

# placed macros
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
    foreach inst [memories $master] {
        set box [$inst getBBox]
        puts [format "macros: %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    }
}
