`verilator_config

// scan_in is wired by the flow's scan stitch
lint_off -rule UNUSEDSIGNAL -file "*rtl/crfd.sv" -match "*'scan_in'*"

// the kit's parameter, kept for a drop-in view
lint_off -rule UNUSEDPARAM -file "*sim/fakeram_256x128.sv"

// the posterior's trees use the sum alone, never the comparison
lint_off -rule PINCONNECTEMPTY -file "*crfd_posterior.sv" -match "*b_greater*"

// the latency assertion looks back a whole pipeline, a cost in simulation only
lint_off -rule TICKCOUNT -file "*crfd_posterior.sv"
