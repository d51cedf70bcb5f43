# times in ps, loads in fF

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en has no case analysis here, so that repair also meets hold on the shift paths

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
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

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# score link
set_input_delay {*}$outside -max 450 $score_inputs
set_input_delay {*}$outside -min 0 $score_inputs
set_output_delay {*}$outside -max 450 [get_ports score_tready]
set_output_delay {*}$outside -min 0 [get_ports score_tready]

# result chain
set_input_delay {*}$outside -max 350 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 350 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# reset and scan
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
