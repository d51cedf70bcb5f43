# times in ps, loads in fF

# clk
create_clock -name clk -period 10000 [get_ports clk]

# scan_en is left free for the same reason as in the functional views. Held at 1, sta would also pass
# no rising edge through the clock gates and leave every register behind them untimed.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
