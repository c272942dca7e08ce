proc fail {message} {
    puts "links: FAIL, $message"
    exit 1
}

if {![info exists ::env(ODB_FILE)] || ![file isfile $::env(ODB_FILE)]} {
    fail "no database [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "(ODB_FILE is not set)"}]"
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB_FILE) holds no block"
}

proc repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# first cell ahead of a clock pin that is no repeater: a clock gate, or the port of the root
proc branch_of {iterm} {
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [string match *dbITerm* $driver] && [repeater [$driver getInst]]} {
        set driver [driver_of [input_net [$driver getInst]]]
    }
    if {$driver eq ""} {
        return ""
    }
    if {[string match *dbBTerm* $driver]} {
        return [$driver getName]
    }
    return [[$driver getInst] getName]
}

# each scan input traced back across repeaters to the flop, latch or port that drives it
set counts {}
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set holds 0
    set driver [driver_of [[$inst findITerm SI] getNet]]
    while {$driver ne "" && [string match *dbITerm* $driver] && [repeater [$driver getInst]]} {
        if {[regexp {^hold\d+$} [[$driver getInst] getName]]} {
            incr holds
        }
        set driver [driver_of [input_net [$driver getInst]]]
    }
    if {$driver eq ""} {
        fail "no driver ahead of [$inst getName]/SI"
    }
    if {[string match *dbBTerm* $driver]} {
        set class port
    } else {
        set launch [$driver getInst]
        set master [[$launch getMaster] getName]
        if {[string match DLL* $master]} {
            set class latch
        } elseif {![string match SDF* $master]} {
            fail "[$inst getName]/SI is driven by [$launch getName] ($master)"
        } elseif {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            set class same_net
        } elseif {[branch_of [$launch findITerm CLK]] eq [branch_of [$inst findITerm CLK]]} {
            set class same_branch
        } else {
            set class other_branch
        }
    }
    dict incr counts "$class links"
    if {$holds} {
        dict incr counts "$class buffered"
        dict incr counts "$class buffers" $holds
    }
}
if {!$flops} {
    fail "no scan flop in $::env(ODB_FILE)"
}

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_buffers
    }
}

foreach class {same_net same_branch other_branch latch port} {
    set values [lmap key {links buffered buffers} {
        expr {[dict exists $counts "$class $key"] ? [dict get $counts "$class $key"] : 0}
    }]
    puts [format "links: %-12s %6d links, %5d with hold buffers, %5d buffers" $class {*}$values]
}
puts "links: $flops scan flops, $hold_buffers hold buffers in the layout"
