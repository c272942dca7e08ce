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

# scan flops by clock domain
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [center $inst] x y
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend core_flops [list $x $y $inst] }
        pclk { lappend register_flops [list $x $y $inst] }
        default { error "scan: [$inst getName] is clocked by neither clk nor pclk" }
    }
}
set total [expr {[llength $core_flops] + [llength $register_flops]}]

# chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# chains take vertical strips from west to east, and the pclk flops join the strip around their median
set ranked [lsort -real -index 0 [concat $core_flops $register_flops]]
set register_x [lsort -real [lmap flop $register_flops { lindex $flop 0 }]]
set mixed 0
if {[llength $register_x]} {
    set median [lindex $register_x [expr {[llength $register_x] / 2}]]
    set rank 0
    foreach flop $ranked {
        if {[lindex $flop 0] >= $median} {
            break
        }
        incr rank
    }
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        incr start [lindex $lengths $chain]
        if {$rank < $start} {
            set mixed $chain
            break
        }
    }
    if {[llength $register_flops] > [lindex $lengths $mixed]} {
        error "scan: [llength $register_flops] pclk flops do not fit one chain of [lindex $lengths $mixed]"
    }
}

# rows of about two um, taken in alternate directions
proc order {flops upward} {
    set sorted {}
    foreach flop $flops {
        lassign $flop x y
        set band [expr {int($y / 2.0)}]
        lappend sorted [list [expr {$upward ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set sorted [lsort -real -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    lmap entry $sorted { lindex $entry 2 }
}

# each chain runs north on the west half of its strip and back south on the east half, so both its ends lie
# near the scan pins. The mixed chain starts with the pclk flops and comes back south through its strip, so
# that it ends on a clk flop: a pclk flop that drove scan_out directly would be a crossing in function.
set core_ranked [lsort -real -index 0 $core_flops]
set members {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $mixed} {
        set count [expr {$count - [llength $register_flops]}]
    }
    set strip [lrange $core_ranked $start [expr {$start + $count - 1}]]
    incr start $count
    if {$chain == $mixed} {
        lappend members [concat [order $register_flops 1] [order $strip 0]]
        continue
    }
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend members [concat [order $west 1] [order $east 0]]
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

    # every scan input gets a buffer of its own, since the port buffering
    # before stitching saw these ports unconnected. global placement then
    # moves it next to the pin.
    set core [$block getCoreArea]
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    $port_buffer setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$port_buffer findITerm Y] connect $previous
    $port_buffer setDoNotTouch 1
    set position 0
    set latches 0
    set clock ""
    foreach flop [lmap entry [lindex $members $chain] { lindex $entry 2 }] {
        set flop_clock [clock_port [$flop findITerm CLK]]

        # the step from the clk flops to the pclk flops passes a latch that is open while clk is low,
        # which holds the data for half a period across the skew between the two trees
        if {$clock ne "" && $flop_clock ne $clock} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            lassign [center $last] x y
            $latch setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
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

# global placement removes buffers that are not held
foreach inst $tree {
    $inst setDoNotTouch 1
}
