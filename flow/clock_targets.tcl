# the tree builds these latencies as skew on purpose and then removes them. The memories are clocked ahead of
# the registers that drive their inputs, so that their 50 ps input hold needs few buffers, and the pixel
# capture registers a little ahead of the mean arrival that the port budgets count from.
set memory_pins {}
foreach pin [get_pins -hierarchical {*/clk */rclk */wclk}] {
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
        lappend memory_pins $pin
    }
}
if {[llength $memory_pins] != 29} {
    error "clock targets: [llength $memory_pins] memory clock pins, 29 expected"
}
set_clock_latency [expr {-$::env(MEMORY_CLOCK_ADVANCE)}] $memory_pins

set capture_pins [get_pins -of_objects [get_cells {u_pix_in.held_data* u_pix_in.held_user* u_pix_in.held_last* u_pix_in.held_valid*}] -filter "name == CLK"]
if {[llength $capture_pins] != 131} {
    error "clock targets: [llength $capture_pins] pixel capture registers, 131 expected"
}
set_clock_latency [expr {-$::env(CAPTURE_CLOCK_ADVANCE)}] $capture_pins
puts "clock targets: [llength $memory_pins] memory clock pins $::env(MEMORY_CLOCK_ADVANCE) ps and\
[llength $capture_pins] capture registers $::env(CAPTURE_CLOCK_ADVANCE) ps ahead"

# a spare flop held dont_touch stops the tree builder, so the spare flops are free while the tree is built and
# held again after it (post_cts.tcl); the spare gates and tie cells stay held throughout
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 0
        incr spare_flops
    }
}
puts "clock targets: $spare_flops spare flops free for the tree"
