proc fail {message} {
    puts "vt: FAIL, $message"
    exit 1
}

set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef {*}[lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]]]
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    lappend lefs $platform/lef/$memory.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
}
set def $::env(DEF_FILE)
if {![file isfile $def]} {
    fail "no file $def"
}
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def
} message]} {
    fail "cannot read $def: $message"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# instances and area by flavour
set flavours {RVT LVT SLVT SRAM macro other}
foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour) 0.0
}
set slvt {}
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set flavour macro
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
        set flavour [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    } else {
        set flavour other
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + $cell_area}]
    set total_area [expr {$total_area + $cell_area}]
    if {$flavour eq "SLVT"} {
        lappend slvt "[$inst getName] ($name)"
    }
}

set instances [llength [$block getInsts]]
puts [format "vt: %-8s %10s %12s %7s" flavour instances "area um2" share]
foreach flavour $flavours {
    set share [expr {$total_area > 0 ? 100.0 * $area($flavour) / $total_area : 0.0}]
    puts [format "vt: %-8s %10d %12.1f %6.1f%%" $flavour $count($flavour) $area($flavour) $share]
}
puts [format "vt: %-8s %10d %12.1f" total $instances $total_area]

# verdict
if {$instances == 0} {
    fail "$def holds no instance"
}
foreach entry [lrange $slvt 0 9] {
    puts "vt: SLVT instance $entry"
}
if {[llength $slvt]} {
    fail "[llength $slvt] SLVT instances in $def"
}
puts "vt: PASS, no SLVT instance among $instances in $def"
