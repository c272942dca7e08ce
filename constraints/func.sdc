# core clock period in ps, the one figure that the bounds below follow
set clk_period 800
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# scan_en is held low in functional mode, so every scan flop loads its data input
set_case_analysis 0 [get_ports scan_en]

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

# pixel stream from the DMA
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set_input_delay {*}$core -max 350 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 390 [get_ports s_axis_pix_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_pix_tready]

# vertex stream to the warp engine
set vertex_outputs [get_ports {m_axis_vtx_tdata[*] m_axis_vtx_tvalid m_axis_vtx_tlast m_axis_vtx_tuser}]
set_input_delay {*}$core -max 390 [get_ports m_axis_vtx_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_vtx_tready]
set_output_delay {*}$core -max 430 $vertex_outputs
set_output_delay {*}$core -min 0 $vertex_outputs

# interrupt
set_output_delay {*}$core -max 430 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# configuration bus
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports, which carry nothing while scan_en is low
set_input_delay {*}$core -max 430 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 430 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 0 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# rst_n is asserted asynchronously and reaches only the clear pins of the first two synchronizer stages: the core's
# reset and request synchronizers and the pclk copy of the core state, which two more pclk stages follow. So one core
# period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizers take rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and reaches only reset pins of synchronizers, so one core period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
# the synchronizers take presetn at any time, so it has no hold check
set_false_path -hold -from [get_ports presetn]

# clk and pclk are asynchronous. Every crossing lands on a two-stage synchronizer or on data that a handshake
# holds until after its request is synchronized, so one core period bounds the path.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the same crossings, from the core to the register block
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the crossings have no common edge, so they have no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same, from the core to the register block
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
