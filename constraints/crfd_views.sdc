# times in ps, loads in fF

# clk
create_clock -name clk -period 1000 [get_ports clk]

# scan_en is left free, since write_timing_model writes a port held by case analysis as a bare pin
# without arcs. Free, it gets its setup and hold, and every other arc is the same as with it held at 0 or 1.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# The models are written without drivers, loads, port delays or uncertainty, since the models'
# tables take slew and load from the chip, and the chip's SDC sets the uncertainty once for every check.
