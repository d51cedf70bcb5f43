# times in ps, loads in fF

# clk
create_clock -name clk -period 1000 [get_ports clk]

# scan_en is held low in functional operation, which selects D on every scan flop
# and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# The models are written without drivers, loads, port delays or uncertainty, since the models'
# tables take slew and load from the chip, and the chip's SDC sets the uncertainty once for every check.
