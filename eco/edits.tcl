# The connections of the poor-match ECO, made on a routed database in either session of the ECO. It moves spare
# inputs from their tie nets to the new sources and connects the spare outputs, and adds, moves or resizes no
# cell. touched_nets holds every net whose pins changed, which must be routed again.
set block [ord::get_db_block]
set touched_nets {}
set new_nets {}

proc fail {message} {
    puts "eco: FAIL, $message"
    exit 1
}

# taken spares by role
set taken {}
set list_file [open $::env(SPARES_TAKEN)]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
        continue
    }
    lassign $line cell release role
    if {$release eq $::env(ECO_RELEASE)} {
        dict set taken $role $cell
    }
}
close $list_file
foreach role {high low poor done next register held keep} {
    if {![dict exists $taken $role]} {
        fail "no spare for the role $role in $::env(SPARES_TAKEN)"
    }
}

# registers of the change, by name
proc register {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1 || ![get_property $cells is_sequential]} {
        fail "[llength $cells] registers match $pattern"
    }
    return [$::block findInst [get_full_name $cells]]
}

proc output_net {inst name} {
    set net [[$inst findITerm $name] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$name drives no net"
    }
    return $net
}

set sad_inverse {}
foreach bit {12 13 14 15} {
    dict set sad_inverse $bit [output_net [register "u_best.best_sad\\\[$bit\\\]*"] QN]
}
set done_inverse [output_net [register "u_best.block_done*"] QN]

# the island nearest the best_sad registers
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set sum_x 0
set sum_y 0
foreach bit {12 13 14 15} {
    lassign [centre [register "u_best.best_sad\\\[$bit\\\]*"]] x y
    set sum_x [expr {$sum_x + $x / 4}]
    set sum_y [expr {$sum_y + $y / 4}]
}
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_[a-z]+[0-9]*$} [$inst getName] -> island]} {
        lassign [centre $inst] x y
        dict lappend islands $island [list $x $y]
    }
}
set nearest ""
dict for {island points} $islands {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set distance [expr {abs($x - $sum_x) + abs($y - $sum_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $island
        set nearest_distance $distance
    }
}
set micron [$block getDbUnitsPerMicron]
puts [format "eco: island %s is the nearest to the best_sad registers, %.2f um" $nearest \
    [expr {$nearest_distance / $micron}]]
dict for {role cell} $taken {
    if {![string match "spare_${nearest}_*" $cell]} {
        fail "$cell is not in island $nearest"
    }
}

# the net that clears every confidence bit when low
proc evaluate {function values} {
    set expression [string map {* " && " + " || " & " && " | " || "} $function]
    dict for {pin value} $values {
        set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    if {![regexp {^[01!&|^() ]*$} $expression]} {
        fail "cannot evaluate $function"
    }
    expr $expression
}

proc forces_low {inst net} {
    set master [[$inst getMaster] getName]
    set inputs {}
    set held {}
    set output ""
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        } elseif {[$iterm getNet] ne $net} {
            lappend inputs [[$iterm getMTerm] getName]
        } else {
            lappend held [[$iterm getMTerm] getName]
        }
    }
    set function [get_property [lindex [get_lib_pins */$master/$output] 0] function]
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set values {}
        foreach pin $held {
            dict set values $pin 0
        }
        foreach pin $inputs index [lsearch -all $inputs *] {
            dict set values $pin [expr {($code >> $index) & 1}]
        }
        if {[evaluate $function $values]} {
            return 0
        }
    }
    return 1
}

set gates {}
foreach bit {0 1 2 3 4 5 6 7} {
    set data [[register "u_best.result_vector\\\[$bit\\\]*"] findITerm D]
    set driver ""
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        fail "confidence bit $bit has no driver"
    }
    lappend gates $driver
}
set common {}
foreach gate $gates {
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {$gate eq [lindex $gates 0]} {
        set common [lsort -unique $nets]
    } else {
        set common [lmap net $common {expr {$net in $nets ? $net : [continue]}}]
    }
}
set keep_nets {}
foreach net $common {
    set forced 0
    foreach gate $gates {
        incr forced [forces_low $gate $net]
    }
    if {$forced == [llength $gates]} {
        lappend keep_nets $net
    }
}
if {[llength $keep_nets] != 1} {
    fail "[llength $keep_nets] nets clear all eight confidence bits, so there is no single clear net to gate"
}
set keep_net [lindex $keep_nets 0]
puts "eco: [$keep_net getName] keeps the confidence, low for a placeholder or an edge vector"

# spares and their tie nets
proc spare {role} {
    set inst [$::block findInst [dict get $::taken $role]]
    if {$inst eq "NULL"} {
        fail "no cell [dict get $::taken $role]"
    }
    return $inst
}

set register [spare register]
set link_net [output_net $register QN]
set ties {}
foreach cell {tiehi tielo} {
    set tie [$block findInst spare_${nearest}_$cell]
    if {$tie eq "NULL"} {
        fail "no cell spare_${nearest}_$cell"
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getNet]
        }
    }
}

# every net listed once, in the order of its first change, and free of dont_touch while it changes
proc touch {net} {
    if {$net ni $::touched_nets} {
        lappend ::touched_nets $net
        set ::net_held([$net getName]) [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        fail "the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $net
    touch $net
    return $net
}

# an input moves only from its island's tie net, and an output is connected only when it drives nothing
proc join_pin {role pin net} {
    set inst [spare $role]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {[$iterm isInputSignal]} {
        if {$old ni $::ties} {
            fail "[$inst getName]/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on a tie"
        }
        touch $old
        $iterm disconnect
    } elseif {$old ne "NULL"} {
        fail "[$inst getName]/$pin already drives [$old getName]"
    }
    touch $net
    $iterm connect $net
    puts "eco: [$inst getName]/$pin to [$net getName]"
}

foreach role [dict keys $taken] {
    set inst [spare $role]
    set was_held([$inst getName]) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
}

set sad_high [new_net eco_sad_high]
join_pin high A [dict get $sad_inverse 15]
join_pin high B [dict get $sad_inverse 14]
join_pin high Y $sad_high

set sad_low [new_net eco_sad_low]
join_pin low A [dict get $sad_inverse 13]
join_pin low B [dict get $sad_inverse 12]
join_pin low Y $sad_low

set poor_sad [new_net eco_poor_sad]
join_pin poor A $sad_high
join_pin poor B $sad_low
join_pin poor Y $poor_sad

set block_done [new_net eco_block_done]
join_pin done A $done_inverse
join_pin done Y $block_done

set poor_match [new_net eco_poor_match]
set poor_next [new_net eco_poor_next]
join_pin next A1 $poor_sad
join_pin next A2 $block_done
join_pin next B1 $poor_match
join_pin next B2 $done_inverse
join_pin next Y $poor_next
join_pin register D $poor_next
join_pin held A $link_net
join_pin held Y $poor_match

# the eight confidence gates move from the keep net to the gated one
set confidence_keep [new_net eco_confidence_keep]
join_pin keep A $keep_net
join_pin keep B $link_net
join_pin keep Y $confidence_keep
set moved 0
touch $confidence_keep
foreach iterm [$keep_net getITerms] {
    if {[$iterm getInst] in $gates} {
        $iterm disconnect
        $iterm connect $confidence_keep
        incr moved
    }
}
puts "eco: $moved confidence gate pins moved from [$keep_net getName] to [$confidence_keep getName]"

puts "eco: [dict size $taken] spares taken, [llength $new_nets] nets added, [llength $touched_nets] nets touched"

# dont_touch comes back once the touched nets are wired
proc restore_dont_touch {} {
    dict for {role cell} $::taken {
        [$::block findInst $cell] setDoNotTouch $::was_held($cell)
    }
    foreach net $::touched_nets {
        $net setDoNotTouch $::net_held([$net getName])
    }
}
