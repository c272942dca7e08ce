source $::env(FLOW_DIR)/scan_flops.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each flop outside the synchronizers becomes its scan twin under the same name, enabled by scan_en.
# odb refuses to swap masters whose pin counts differ, so each twin is a new instance.
set count 0
foreach flop [scan_candidates $block] {
    set name [$flop getName]
    set twin [$db findMaster [scan_twin [[$flop getMaster] getName]]]
    set nets {}
    foreach pin [$flop getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    $flop rename "${name}.replaced"
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    incr count
}
puts "scan: $count flops replaced by scan flops"
