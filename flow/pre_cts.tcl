# clock wires are estimated on the layers that they will be routed on
set_routing_layers -clock $::env(CLOCK_LAYERS)

# a negative latency on the bank clock pins is built as skew, so that each bank is clocked ahead of its registers
set banks [get_cells -filter "ref_name == fakeram_256x128"]
set_clock_latency -$::env(BANK_CLOCK_ADVANCE) [get_pins -of_objects $banks -filter "name == clk"]
