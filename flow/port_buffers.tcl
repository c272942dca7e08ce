# every data port keeps one buffer of its own. Repair after the clock tree
# rebuilds logic next to the ports, and on one layout it removed the
# buffers of rst_n and s_axis_pix_tvalid, so the buffers and the nets
# between them and the ports are held from here on.
set block [ord::get_db_block]
set added 0
set held 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    set name [$port getName]
    if {$net eq "NULL" || $name in {clk pclk} || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$net getITerms]
    set single [expr {[llength $pins] == 1}]
    set first [lindex $pins 0]
    set buffer [expr {$single && [string match BUF* [[[$first getInst] getMaster] getName]]}]
    if {!$buffer && [$port getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name port_buffer_$added -net_name port_net_$added
        incr added
        set pins [$net getITerms]
        set buffer 1
    }
    if {$buffer} {
        [[lindex $pins 0] getInst] setDoNotTouch 1
        $net setDoNotTouch 1
        incr held
    }
}
puts "ports: $added buffers added, $held port buffers held"
detailed_placement
