# the scan_en tree was kept whole through global placement, repair may size it from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
