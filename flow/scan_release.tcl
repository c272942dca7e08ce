# the scan_en tree and the scan input buffers were kept through global placement, repair may size them from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]] || [string match scan_in_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
