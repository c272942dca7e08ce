# Spare-cell islands for metal-only ECOs (specification, Spare cells).
#
# An island holds the mix below on free sites in three rows, held FIRM so that no later legalization moves it.
# Every gate input and each flop's D input is on one of the island's two tie cells, and no output is connected.
# The flops are scan flops on the clk root with scan_en on SE, so that the stitching that follows puts them into
# the chains. Islands stand on a grid over the core, on the far end of each long channel between macros, and at
# each control unit. Nothing here names a coordinate: the core, rows, macros and units are found in the database.

# the flow sources this inside a procedure, and the procedures below share these
global micron block db spare_mix island_rows row_lines row_ys site_width row_height packing island_width
global island_height islands clock_net scan_enable
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# the island's cells: kind, master and the tie cell that drives its inputs (flops: only D)
set spare_mix {
    flop0  SDFHx1_ASAP7_75t_R  lo
    flop1  SDFHx1_ASAP7_75t_R  lo
    xor0   XOR2x1_ASAP7_75t_R  lo
    xnor0  XNOR2x1_ASAP7_75t_R lo
    ao0    AO22x1_ASAP7_75t_R  lo
    aoi0   AOI21x1_ASAP7_75t_R hi
    oai0   OAI21x1_ASAP7_75t_R lo
    nand0  NAND2x1_ASAP7_75t_R hi
    nand1  NAND2x1_ASAP7_75t_R hi
    nor0   NOR2x1_ASAP7_75t_R  lo
    nor1   NOR2x1_ASAP7_75t_R  lo
    and0   AND2x2_ASAP7_75t_R  hi
    or0    OR2x2_ASAP7_75t_R   lo
    buf0   BUFx2_ASAP7_75t_R   lo
    buf1   BUFx2_ASAP7_75t_R   lo
    inv0   INVx1_ASAP7_75t_R   hi
    inv1   INVx1_ASAP7_75t_R   hi
    tiehi  TIEHIx1_ASAP7_75t_R -
    tielo  TIELOx1_ASAP7_75t_R -
}
# rows of an island and the largest distance, Manhattan, from any core site to an island centre
set island_rows $::env(SPARE_ISLAND_ROWS)
set reach $::env(SPARE_REACH)
# a gap between macros up to this wide is a channel
set channel_width $::env(SPARE_CHANNEL_WIDTH)

proc um {value} {
    global micron
    expr {double($value) / $micron}
}

proc dbu {value} {
    global micron
    expr {round($value * $micron)}
}

# --- free sites ----------------------------------------------------------------------------------------------
# each row line (one y) holds the x intervals of its rows less every fixed cell (macros, taps, end caps)
set site_width 0
set row_height 0
set row_lines {}
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set box [$row getBBox]
    dict lappend row_lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_lines]]

proc subtract {intervals from to} {
    set result {}
    foreach interval $intervals {
        lassign $interval low high orient
        if {$to <= $low || $from >= $high} {
            lappend result $interval
            continue
        }
        if {$from > $low} {
            lappend result [list $low $from $orient]
        }
        if {$to < $high} {
            lappend result [list $to $high $orient]
        }
    }
    return $result
}

proc occupy {x_low y_low x_high y_high} {
    global row_lines
    dict for {y intervals} $row_lines {
        if {$y >= $y_low && $y < $y_high} {
            dict set row_lines $y [subtract $intervals $x_low $x_high]
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# island width in sites: the mix packed first-fit decreasing into the rows
set widths {}
foreach {kind master tie} $spare_mix {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no master $master"
    }
    lappend widths [list $kind [expr {[$cell getWidth] / $site_width}]]
}
set total_sites [tcl::mathop::+ {*}[lmap entry $widths { lindex $entry 1 }]]
set island_sites [expr {int(ceil(double($total_sites) / $island_rows))}]
while 1 {
    set packing [lrepeat $island_rows {}]
    set used [lrepeat $island_rows 0]
    set fits 1
    foreach entry [lsort -integer -decreasing -index 1 $widths] {
        lassign $entry kind sites
        set placed 0
        for {set row 0} {$row < $island_rows} {incr row} {
            if {[lindex $used $row] + $sites <= $island_sites} {
                lset packing $row [concat [lindex $packing $row] [list $kind]]
                lset used $row [expr {[lindex $used $row] + $sites}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            set fits 0
            break
        }
    }
    if {$fits} {
        break
    }
    incr island_sites
}
set island_width [expr {$island_sites * $site_width}]
set island_height [expr {$island_rows * $row_height}]

# the free window of the island's size whose centre lies nearest, Manhattan, to the point (in dbu)
proc nearest_window {x y} {
    global row_lines row_ys island_rows island_width island_height site_width
    set best ""
    set starts {}
    for {set index 0} {$index + $island_rows <= [llength $row_ys]} {incr index} {
        lappend starts [list $index [expr {abs([lindex $row_ys $index] + $island_height / 2.0 - $y)}]]
    }
    foreach start [lsort -real -index 1 $starts] {
        lassign $start index dy
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        set ys [lrange $row_ys $index [expr {$index + $island_rows - 1}]]
        # the rows must stack without a gap
        if {[lindex $ys end] - [lindex $ys 0] != ($island_rows - 1) * ($island_height / $island_rows)} {
            continue
        }
        # intervals free on every row of the window
        set common [lmap interval [dict get $row_lines [lindex $ys 0]] { lrange $interval 0 1 }]
        foreach row_y [lrange $ys 1 end] {
            set next {}
            foreach a $common {
                foreach b [dict get $row_lines $row_y] {
                    set low [expr {max([lindex $a 0], [lindex $b 0])}]
                    set high [expr {min([lindex $a 1], [lindex $b 1])}]
                    if {$high > $low} {
                        lappend next [list $low $high]
                    }
                }
            }
            set common $next
        }
        foreach interval $common {
            lassign $interval low high
            if {$high - $low < $island_width} {
                continue
            }
            # the left edge nearest the wanted one, on the site grid of the interval
            set want [expr {$x - $island_width / 2.0}]
            set left [expr {$low + round(($want - $low) / double($site_width)) * $site_width}]
            set left [expr {min(max($left, $low), $high - $island_width)}]
            set distance [expr {abs($left + $island_width / 2.0 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left [lindex $ys 0]]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free window of [um $island_width] x [um $island_height] um"
    }
    lrange $best 1 2
}

# --- islands --------------------------------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set islands {}

proc place_island {name kind x y} {
    global block db spare_mix packing island_rows island_width island_height row_height row_lines islands
    global clock_net scan_enable site_width
    if {[dict exists $islands $name]} {
        error "spares: island $name placed twice"
    }
    set asked_x $x
    set asked_y $y
    lassign [nearest_window $x $y] left bottom
    set cells {}
    foreach {cell master tie} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$cell]
        dict set cells $cell [list $inst $tie]
    }
    set high [odb::dbNet_create $block spare_${name}_hi]
    set low [odb::dbNet_create $block spare_${name}_lo]
    [[lindex [dict get $cells tiehi] 0] findITerm H] connect $high
    [[lindex [dict get $cells tielo] 0] findITerm L] connect $low
    dict for {cell entry} $cells {
        lassign $entry inst tie
        if {$tie eq "-"} {
            continue
        }
        set net [expr {$tie eq "hi" ? $high : $low}]
        if {[string match flop* $cell]} {
            [$inst findITerm D] connect $net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $net
            }
        }
    }
    # rows of the window, each with the orientation of its row
    for {set row 0} {$row < $island_rows} {incr row} {
        set y [expr {$bottom + $row * $row_height}]
        set orient [lindex [lindex [dict get $row_lines $y] 0] 2]
        set x $left
        foreach cell [lindex $packing $row] {
            set inst [lindex [dict get $cells $cell] 0]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {![string match flop* $cell]} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    occupy $left $bottom [expr {$left + $island_width}] [expr {$bottom + $island_height}]
    set centre_x [expr {$left + $island_width / 2.0}]
    set centre_y [expr {$bottom + $island_height / 2.0}]
    dict set islands $name [list $kind $centre_x $centre_y $asked_x $asked_y]
    puts [format "spares: island %-8s %-8s at %8.3f %8.3f um, asked %8.3f %8.3f um" $name $kind \
        [um $centre_x] [um $centre_y] [um $asked_x] [um $asked_y]]
}

# grid: the fewest points over the core whose two pitches keep every site within the reach of a point, less a
# margin for the snap of an island to its window and for the cells beside macros whose point moved
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set budget [expr {2 * ($reach - $::env(SPARE_GRID_MARGIN))}]
set grid ""
for {set columns 1} {$columns <= 100} {incr columns} {
    set pitch_x [expr {$core_width / $columns}]
    if {$pitch_x >= $budget} {
        continue
    }
    set grid_rows [expr {int(ceil($core_height / ($budget - $pitch_x)))}]
    if {$grid eq "" || $columns * $grid_rows < [lindex $grid 0] * [lindex $grid 1]} {
        set grid [list $columns $grid_rows]
    }
}
lassign $grid columns grid_rows
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]
puts [format "spares: grid %d x %d, pitches %.3f and %.3f um (sum %.3f um of at most %.1f)" \
    $columns $grid_rows $pitch_x $pitch_y [expr {$pitch_x + $pitch_y}] $budget]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        place_island x${column}y$row grid [expr {[$core xMin] + [dbu [expr {($column + 0.5) * $pitch_x}]]}] \
            [expr {[$core yMin] + [dbu [expr {($row + 0.5) * $pitch_y}]]}]
    }
}

# channels: two macros that face each other across a gap up to the channel width. The far end is the end of
# the gap against the core's edge; when it lies more than the reach from the gap's open end, an island goes there.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set channels {}
foreach a $macros {
    foreach b $macros {
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        if {$gap <= 0 || [um $gap] > $channel_width} {
            continue
        }
        set low [expr {max([$box_a yMin], [$box_b yMin])}]
        set high [expr {min([$box_a yMax], [$box_b yMax])}]
        if {$high <= $low} {
            continue
        }
        # no third macro inside the gap
        set blocked 0
        foreach c $macros {
            set box_c [$c getBBox]
            if {[$box_c xMin] < [$box_b xMin] && [$box_c xMax] > [$box_a xMax] && [$box_c yMin] < $high && [$box_c yMax] > $low} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set length [um [expr {$high - $low}]]
        set south_edge [um [expr {$low - [$core yMin]}]]
        set north_edge [um [expr {[$core yMax] - $high}]]
        if {$length <= $reach} {
            continue
        }
        set x [expr {([$box_a xMax] + [$box_b xMin]) / 2}]
        if {$south_edge <= $north_edge} {
            set y $low
        } else {
            set y $high
        }
        lappend channels [list [$a getName] [$b getName] $x $y $length]
    }
}
set index 0
foreach channel [lsort -integer -index 2 $channels] {
    lassign $channel a b x y length
    puts [format "spares: channel between %s and %s, %.1f um long" $a $b $length]
    place_island ch$index channel $x $y
    incr index
}

# control units: one more island at the centre of each unit's registers
set units {
    apb     {u_apb_regs.*}
    search  {u_search_ctrl.*}
    best    {u_best.*}
    solver  {u_solver.position* u_solver.plan*}
    vtx     {u_vtx_out.*}
}
foreach {name patterns} $units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no registers of unit $name ($patterns)"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    puts "spares: unit $name, [llength $xs] registers"
    place_island $name unit $x $y
}

# the new cells join the supply nets
global_connect

set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spare_count
    }
}
puts [format "spares: %d islands of %d cells, %.3f x %.3f um each, %d cells, %.1f um2" [dict size $islands] \
    [expr {[llength $spare_mix] / 3}] [um $island_width] [um $island_height] $spare_count $spare_area]
