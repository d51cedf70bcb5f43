`verilator_config

// the posterior's trees use the sum alone, never the comparison
lint_off -rule PINCONNECTEMPTY -file "*crfd_posterior.sv" -match "*b_greater*"

// the latency assertion looks back a whole pipeline, a cost in simulation only
lint_off -rule TICKCOUNT -file "*crfd_posterior.sv"
