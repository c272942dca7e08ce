# the scan_en tree was kept whole through global placement, repair may size it from here on.
# the scan input buffers stay held, because repair would remove them as redundant.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
