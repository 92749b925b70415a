# clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk ports, chains 0 to 7
set outside [at_mean_arrival clk]

set clk_in [get_ports {pc_data[*] pc_valid res_data[*] res_valid frz_ack rx_in[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 4000 $clk_in
set_input_delay {*}$outside -min 0 $clk_in

set clk_out [get_ports {dac_code[*] dac_valid frz_req rx_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 4000 $clk_out
set_output_delay {*}$outside -min 0 $clk_out

# pclk ports, chain 8
set outside [at_mean_arrival pclk]

set pclk_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[8]}]
set_input_delay {*}$outside -max 4000 $pclk_in
set_input_delay {*}$outside -min 0 $pclk_in

set pclk_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[8]}]
set_output_delay {*}$outside -max 4000 $pclk_out
set_output_delay {*}$outside -min 0 $pclk_out

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous and enters a two-flop synchronizer, so only its delay to the first stage is bounded
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and enters a two-flop synchronizer, bounded like rst_n
set_max_delay 888.8 -ignore_clock_latency -from [get_ports presetn]
# no hold check on the asynchronous presetn
set_false_path -hold -from [get_ports presetn]

# crossings
# the clocks stay asynchronous in shift, no chain crosses between them, and the functional crossings keep their bound of one clk period
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
