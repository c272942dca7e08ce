# after global placement: the spare islands, then the scan chains, so that the spare flops are stitched with the
# others on the placement that detailed placement only legalizes
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# the spare flops are held once stitched, and freed only while the clock tree is built
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
