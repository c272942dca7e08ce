read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# odb destroys no dont_touch instance and disconnects no pin of a dont_touch net, so both are released first
proc remove {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

set name $::env(SPARE_FAULT_NAME)
set removed {}
switch $::env(SPARE_FAULT) {
    island {
        foreach inst [$block getInsts] {
            if {[string match spare_${name}_* [$inst getName]]} {
                lappend removed [$inst getName]
                remove $inst
            }
        }
        foreach tie {hi lo} {
            set net [$block findNet spare_${name}_$tie]
            if {$net ne "NULL"} {
                lappend removed [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
    cell {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend removed $name
            remove $inst
        }
    }
    default {
        puts "spare faults: no fault named $::env(SPARE_FAULT)"
        exit 1
    }
}
if {[llength $removed] == 0} {
    puts "spare faults: nothing named $name in $::env(SPARES_DB)"
    exit 1
}

write_db $::env(FAULT_DB)
puts "spare faults: removed $removed"
puts "spare faults: wrote $::env(FAULT_DB)"
