# both clocks come from the tester at the shift rate, in phase
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# scan_en is held high while shifting, so every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core, scan and test ports
set core_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser m_axis_vtx_tready scan_in[*] scan_en rst_n}]
set core_outputs [get_ports {s_axis_pix_tready m_axis_vtx_tdata[*] m_axis_vtx_tvalid m_axis_vtx_tlast m_axis_vtx_tuser irq scan_out[*]}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register block ports
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# rst_n is asserted asynchronously and reaches only reset pins of synchronizers, so half a shift period bounds it
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizers take rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and reaches only reset pins of synchronizers, so half a shift period bounds it
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# the synchronizers take presetn at any time, so it has no hold check
set_false_path -hold -from [get_ports presetn]

# the synchronizers are no scan flops and keep loading across the domains while shifting
set core_synchronizers {}
foreach cell [all_registers -cells -clock clk] {
    if {[string match DFFASRHQN* [get_property $cell ref_name]]} {
        lappend core_synchronizers [get_pins -of_objects $cell -filter "name == D"]
    }
}
set register_synchronizers {}
foreach cell [all_registers -cells -clock pclk] {
    if {[string match DFFASRHQN* [get_property $cell ref_name]]} {
        lappend register_synchronizers [get_pins -of_objects $cell -filter "name == D"]
    }
}

# the trees of clk and pclk differ in depth, so the crossings into the synchronizers keep a bound instead of the
# shift period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# the same, from the core to the register block
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to $register_synchronizers
# the crossings into the synchronizers have no common edge, so they have no hold check
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers
# the same, from the core to the register block
set_false_path -hold -from [get_clocks clk] -to $register_synchronizers

# handshake payloads are captured only after their request or acknowledge has
# passed a synchronizer, and while shifting the capture flops load from their
# scan inputs, so these paths keep a bound and no hold check
set core_payload [get_pins -of_objects [get_cells {u_config_crossing.destination_request* u_access_crossing.destination_request*}] -filter "name == D"]
set register_payload [get_pins -of_objects [get_cells {u_apb_regs.apb_prdata*}] -filter "name == D"]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to $core_payload
# the same, from the core's response into the read data register
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to $register_payload
# no common edge on the core payload
set_false_path -hold -from [get_clocks pclk] -to $core_payload
# no common edge on the read data
set_false_path -hold -from [get_clocks clk] -to $register_payload
