global micron
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set driver [$pin getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# scan flops grouped by the net on their clock pin, which before the clock tree is a gate's output or a root
set groups {}
set domain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
        error "scan: [$inst getName] is a falling-edge flop ($master), and the chains have no latch for an edge crossing"
    }
    if {![string match SDFH* $master]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} {
        error "scan: [$inst getName] is clocked by neither clk nor pclk"
    }
    set net [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $net [concat [center $inst] [list $inst]]
    dict set domain $net $port
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc middle_x {flops} {
    median [lmap flop $flops { lindex $flop 0 }]
}

proc middle_y {flops} {
    median [lmap flop $flops { lindex $flop 1 }]
}

set core_groups {}
set register_flops {}
set register_groups {}
dict for {net flops} $groups {
    if {[dict get $domain $net] eq "pclk"} {
        lappend register_groups $flops
        set register_flops [concat $register_flops $flops]
    } else {
        lappend core_groups [list [middle_x $flops] $flops]
    }
}
set all_flops [concat {*}[dict values $groups]]
set total [llength $all_flops]

# chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# the pclk flops join the chain whose share of the flops, ranked west to east, holds their median
set mixed -1
if {[llength $register_flops]} {
    set median [middle_x $register_flops]
    set rank 0
    foreach flop $all_flops {
        incr rank [expr {[lindex $flop 0] < $median}]
    }
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        incr start [lindex $lengths $chain]
        if {$rank < $start} {
            set mixed $chain
            break
        }
    }
    if {[llength $register_flops] > [lindex $lengths $mixed] - 2} {
        error "scan: [llength $register_flops] pclk flops do not fit between clk flops in a chain of [lindex $lengths $mixed]"
    }
}

# the clk groups, west to east by their median, fill the chains in turn. A chain ends in the western part of a
# group and the next chain starts in the rest, so a group is split only at a chain boundary. Of the places where a
# chain could end, and of the next 64 groups that could be split there, the group whose two parts both reach
# farthest south is split, so that both ends lie near the scan pins.
proc bottom {flops} {
    tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]
}

set pieces {}
set carried {}
set queue [lmap entry [lsort -real -index 0 $core_groups] { lindex $entry 1 }]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set room [expr {[lindex $lengths $chain] - [llength $carried]}]
    if {$chain == $mixed} {
        set room [expr {$room - [llength $register_flops]}]
    }
    set first $carried
    set carried {}
    if {$chain == $chain_count - 1} {
        if {[llength [concat {*}$queue]] != $room} {
            error "scan: [llength [concat {*}$queue]] clk flops are left for the last chain of $room"
        }
        lappend pieces [list $first $queue {}]
        continue
    }

    set best Inf
    set choice {}
    set left $room
    for {set step 0} {$step < [llength $queue]} {incr step} {
        for {set index $step} {$index < min($step + 64, [llength $queue])} {incr index} {
            set group [lindex $queue $index]
            if {[llength $group] <= $left} {
                continue
            }
            set group [lsort -real -index 0 $group]
            set score [expr {max([bottom [lrange $group 0 $left-1]], [bottom [lrange $group $left end]])}]
            if {$score <= $best} {
                set best $score
                set choice [list $step $index $left]
            }
        }
        set size [llength [lindex $queue $step]]
        if {$size >= $left} {
            if {$size == $left && ![llength $choice]} {
                set choice [list [expr {$step + 1}] -1 0]
            }
            break
        }
        incr left -$size
    }
    if {![llength $choice]} {
        error "scan: no group can end chain $chain"
    }

    lassign $choice step index left
    set last {}
    if {$index >= 0} {
        set group [lsort -real -index 0 [lindex $queue $index]]
        set last [lrange $group 0 $left-1]
        set carried [lrange $group $left end]
        set queue [lreplace $queue $index $index]
    }
    lappend pieces [list $first [lrange $queue 0 $step-1] $last]
    set queue [lrange $queue $step end]
}

# flops of one piece in bands about as tall as the flops are apart, taken in alternate directions.
# The first band is the southern one going north, and it starts at the end nearer to x.
proc snake {flops x} {
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    set south [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                            ([tcl::mathfunc::max {*}$ys] - $south))}]
    set height [expr {max(0.54, sqrt($area / [llength $flops]))}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(([lindex $flop 1] - $south) / $height)}] $flop
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {abs([lindex $row end 0] - $x) < abs([lindex $row 0 0] - $x)} {
            set row [lreverse $row]
        }
        set order [concat $order $row]
        set x [lindex $order end 0]
    }
    return $order
}

# the same, from the north end down
proc snake_south {flops x} {
    set flipped [lmap flop $flops { lreplace $flop 1 1 [expr {-[lindex $flop 1]}] }]
    lmap flop [snake $flipped $x] { lreplace $flop 1 1 [expr {-[lindex $flop 1]}] }
}

proc unit {flops direction} {
    list [middle_x $flops] [middle_y $flops] $direction $flops
}

# the piece of a list that reaches farthest south, taken out of it
proc take_lowest {name} {
    upvar $name units
    set heights [lmap unit $units { bottom [lindex $unit 3] }]
    set index [lsearch -exact -real $heights [tcl::mathfunc::min {*}$heights]]
    set found [lindex $units $index]
    set units [lreplace $units $index $index]
    return $found
}

# each chain starts in its share of the group split with the chain before and ends in its share of the group split
# with the next. The first chain starts, and the last chain ends, in its piece that reaches farthest south. A chain
# runs north through the pieces on the side of its first piece and back south through the others.
set core [$block getCoreArea]
set anchor [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $pieces $chain] first inner last
    set units [lmap piece $inner { unit $piece north }]
    if {[llength $first]} {
        set head [unit $first north]
    } else {
        set head [take_lowest units]
    }
    if {[llength $last]} {
        set tail [unit $last south]
    } else {
        set tail [take_lowest units]
    }
    set units [lsort -real -index 0 $units]
    set half [expr {[tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 3] }]] / 2}]
    set west {}
    set east {}
    set count 0
    foreach unit $units {
        if {$count < $half} {
            lappend west $unit
        } else {
            lappend east $unit
        }
        incr count [llength [lindex $unit 3]]
    }
    if {[lindex $head 0] > [lindex $tail 0]} {
        lassign [list $west $east] east west
    }
    set west [lsort -real -index 1 [lmap unit $west { lreplace $unit 2 2 north }]]
    set east [lsort -real -decreasing -index 1 [lmap unit $east { lreplace $unit 2 2 south }]]

    # the pclk flops go in by their place on the way north or south, but never at an end, so that the chain
    # passes two latches and starts and ends on clk flops
    if {$chain == $mixed} {
        lassign [list [middle_x $register_flops] [middle_y $register_flops]] x y
        if {abs($x - [lindex $head 0]) <= abs($x - [lindex $tail 0])} {
            set before [llength [lsearch -all -exact [lmap unit $west { expr {[lindex $unit 1] < $y} }] 1]]
            set west [linsert $west $before [list $x $y pclk $register_groups]]
        } else {
            set before [llength [lsearch -all -exact [lmap unit $east { expr {[lindex $unit 1] > $y} }] 1]]
            set east [linsert $east $before [list $x $y pclk $register_groups]]
        }
    }

    set order [snake [lindex $head 3] $anchor]
    foreach unit [concat $west $east] {
        lassign $unit x y direction flops
        switch $direction {
            north { set order [concat $order [snake $flops [lindex $order end 0]]] }
            south { set order [concat $order [snake_south $flops [lindex $order end 0]]] }
            pclk {
                foreach group [lsort -real -index 0 [lmap group $flops { list [middle_x $group] $group }]] {
                    set order [concat $order [snake [lindex $group 1] [lindex $order end 0]]]
                }
            }
        }
    }
    lappend members [concat $order [lreverse [snake [lindex $tail 3] $anchor]]]
}

# a chain's last flop drives scan_out in function mode too, so it must keep its reset. A chain that ends on a
# flop without one swaps that flop with the nearest flop on the same clock that keeps its reset and ends no chain.
set ends [lmap order $members { lindex $order end 2 }]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [lindex $members $chain end 2]
    if {[string match {*$_SDFF*} [$end getName]]} {
        continue
    }
    set end_clock [clock_port [$end findITerm CLK]]
    lassign [center $end] end_x end_y
    set best ""
    for {set other 0} {$other < $chain_count} {incr other} {
        set index 0
        foreach entry [lindex $members $other] {
            set flop [lindex $entry 2]
            if {[string match {*$_SDFF*} [$flop getName]] && $flop ni $ends} {
                lassign [center $flop] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {($best eq "" || $distance < [lindex $best 0]) && [clock_port [$flop findITerm CLK]] eq $end_clock} {
                    set best [list $distance $other $index]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "scan: no flop with a reset on the clock of chain $chain's end"
    }
    lassign $best distance other index
    set taken [lindex $members $other $index]
    set given [lindex $members $chain end]
    lset members $other $index $given
    lset members $chain end $taken
    lset ends $chain [lindex $taken 2]
    puts [format "scan: chain %d ends on %s, %.1f um from the end it gave to chain %d" \
        $chain [[lindex $taken 2] getName] $distance $other]
}

# stitch: scan_in[k], the flops from scan input to inverted output, scan_out[k]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set chain_list [open $::env(SCAN_CHAINS_FILE) w]
set inversion_list [open $::env(SCAN_INVERSIONS_FILE) w]
puts $chain_list "chain\tposition\tkind\tclock\tinstance"
puts $inversion_list "chain\tflops\tlockup_latches\tinversions\tscan_out"
set removed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }

    # every scan input gets a buffer of its own beside its pin, since the port
    # buffering before stitching saw these ports unconnected
    set core [$block getCoreArea]
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    set pin_box [$input getBBox]
    $port_buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}] [$core yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$port_buffer findITerm Y] connect $previous
    # held, since repair would remove it as redundant
    $port_buffer setDoNotTouch 1
    set position 0
    set latches 0
    set clock ""
    foreach flop [lmap entry [lindex $members $chain] { lindex $entry 2 }] {
        set flop_clock [clock_port [$flop findITerm CLK]]

        # each step between clk and pclk passes a latch on the launching flop's clock, open while that clock
        # is low, which holds the data for half a period across the skew between the two trees
        if {$clock ne "" && $flop_clock ne $clock} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
            lassign [center $last] x y
            $latch setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $previous
            puts $chain_list "$chain\t$position\tlatch\t$clock\t[$latch getName]"
            incr position
            incr latches
        }

        [$flop findITerm SI] connect $previous
        set previous [net_of [$flop findITerm QN] "scan_chain_${chain}_$position"]
        puts $chain_list "$chain\t$position\tflop\t$flop_clock\t[$flop getName]"
        incr position
        set last $flop
        set clock $flop_clock
    }

    # the output port leaves its old driver for the end of the chain
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        lappend removed $old
    }
    $output connect $previous
    if {$latches != ($chain == $mixed ? 2 : 0)} {
        error "scan: chain $chain crosses between clk and pclk $latches times"
    }
    set flops [expr {$position - $latches}]
    puts $inversion_list "$chain\t$flops\t$latches\t$flops\t[expr {$flops % 2 ? "inverted" : "true"}]"
    puts "scan: chain $chain has $flops flops and $latches lockup latches"
}
close $chain_list
close $inversion_list

# drivers of the old scan outputs that nothing reads any more
while {[llength $removed]} {
    set net [lindex $removed 0]
    set removed [lrange $removed 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set read 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            set read 1
        }
    }
    if {$read} {
        continue
    }
    foreach pin [$net getITerms] {
        set driver [$pin getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend removed [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# each scan output gets a buffer of its own beside its pin, on a net of the port's name, as the port buffering
# gives the other outputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    set end [$output getNet]
    $output disconnect
    if {[$block findNet "scan_out\[$chain\]"] ne "NULL"} {
        error "scan: the net scan_out\[$chain\] is still in use"
    }
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set pin_box [$output getBBox]
    $port_buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}] [$core yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $end
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$port_buffer findITerm Y] connect $port_net
    $output connect $port_net
    $port_buffer setDoNotTouch 1
}

# scan_en fans out to every scan flop and clock gate: a tree of buffers, each driving one cluster of its readers
proc clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

set root [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set readers {}
foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
        lappend readers [concat [center [$pin getInst]] [list $pin]]
    }
}
set tree {}
set level 0
while {[llength $readers] > 24} {
    incr level
    set next {}
    set index 0
    foreach cluster [clusters $readers 24] {
        set name "scan_en_tree_${level}_$index"
        set inst [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
        $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm Y] connect $net
        foreach item $cluster {
            set pin [lindex $item 2]
            $pin disconnect
            $pin connect $net
        }
        [$inst findITerm A] connect $root
        lappend tree $inst
        lappend next [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "scan: scan_en tree level $level has $index buffers"
    set readers $next
}
