include = "signoff/crfd16d.limits.toml"
design = "designs/crfd16d.json"

[vars]
synth = "build/crfd16d/flow/synth"
layout = "build/crfd16d/flow/results/asap7/crfd16d/base"

[files]
synth = "$synth/crfd16d.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crfd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crfd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

# ports that the locked limits leave open, with the budgets of the specification's clocking table
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "score_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "chain_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
