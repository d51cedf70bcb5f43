# times in ps, loads in fF

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held low in functional operation, which selects D on every scan flop
# and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# The drivers name no library, so each corner takes the buffer of its own Liberty.
set score_inputs [get_ports {score_tdata[*] score_tvalid score_tlast score_tuser score_tid}]
set chain_inputs [get_ports {chain_in_data[*] chain_in_valid chain_out_credit[*]}]
set chain_outputs [get_ports {chain_out_data[*] chain_out_valid chain_in_credit[*]}]
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $score_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $chain_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $control_inputs
set_load 10 [get_ports score_tready]
set_load 4 $chain_outputs
set_load 4 [get_ports {scan_out[*]}]
# Chain and scan outputs drive the neighbour's input over the abutment, whose model accepts 317 ps of slew at SS,
# so the edge at the pin is held to half of that, whatever the wire inside the block.
set_max_transition 160 $chain_outputs
set_max_transition 160 [get_ports {scan_out[*]}]

# reference of the budgets
# The budgets count from the mean clock arrival at the registers, which differs by corner. clock_arrival
# holds it for each corner of the final tree, and crfd_corner must name the corner of the timing run (SS,
# TT or FF) before this file is read. A run that times several corners from one reading of the file applies
# the named corner's figure to all of them.
set arrival $clock_arrival($crfd_corner)

# score link
set_input_delay -clock clk -max [expr {450 + $arrival}] $score_inputs
set_input_delay -clock clk -min [expr {0 + $arrival}] $score_inputs
set_output_delay -clock clk -max [expr {450 - $arrival}] [get_ports score_tready]
set_output_delay -clock clk -min [expr {0 - $arrival}] [get_ports score_tready]

# result chain
set_input_delay -clock clk -max [expr {350 + $arrival}] $chain_inputs
set_input_delay -clock clk -min [expr {0 + $arrival}] $chain_inputs
set_output_delay -clock clk -max [expr {350 - $arrival}] $chain_outputs
set_output_delay -clock clk -min [expr {0 - $arrival}] $chain_outputs

# reset and scan
set_input_delay -clock clk -max [expr {300 + $arrival}] $control_inputs
set_input_delay -clock clk -min [expr {0 + $arrival}] $control_inputs
set_output_delay -clock clk -max [expr {300 - $arrival}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min [expr {0 - $arrival}] [get_ports {scan_out[*]}]
