source $::env(FLOW_DIR)/scan_flops.tcl

# scan_en stays free in the flow, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

global micron
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc master_area {master} {
    global micron
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# scan flops are larger than the flops they replace
set scan_area 0.0
set flop_area 0.0
foreach inst [scan_candidates $block] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    set flop_area [expr {$flop_area + [master_area $master]}]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
}

# row and site of the core
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# the die is twice as wide as tall, with four rows of margin on each side
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
# the taps follow the outline, so the size settles over three passes. The platform puts a tap every 25 um of a
# row and an end cap at each end.
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {$tap_count * $tap_area}]
    set core_area [expr {($cell_area + $scan_area + $taps + $macro_area) / $utilization}]
    set margin [expr {($margin_x + $margin_y) / 2}]
    set height [expr {(3 * $margin + sqrt($margin * $margin + 2 * $core_area)) / 2}]

    # die height in whole rows, width in whole sites; a frozen outline keeps its rows
    if {[info exists ::env(DIE_ROWS)]} {
        set rows $::env(DIE_ROWS)
    } else {
        set rows [expr {round($height / $row_height)}]
    }
    set height [expr {$rows * $row_height}]
    set width [expr {2 * $height}]
    set core_width [expr {$width - 2 * $margin_x}]
    set core_height [expr {$height - 2 * $margin_y}]
    set tap_count [expr {int(round($core_height / $row_height) * (ceil($core_width / 25.0) + 2))}]
}
set core_area [expr {$core_width * $core_height}]
set used [expr {($cell_area + $scan_area + $tap_count * $tap_area + $macro_area) / $core_area}]

puts [format "floorplan: cells %.1f um2, flops %.1f um2 with %.1f um2 more for scan (%.1f%%)" \
    $cell_area $flop_area $scan_area [expr {100 * $scan_area / $flop_area}]]
puts [format "floorplan: taps %.1f um2 (%d), macros %.1f um2" \
    [expr {$tap_count * $tap_area}] $tap_count $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $width $height $core_width $core_height [expr {100 * $used}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
    $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
