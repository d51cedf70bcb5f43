include = "signoff/crfd16_eco1.limits.toml"
design = "designs/crfd16_eco1.json"

[vars]
synth = "build/crfd16_eco1/flow/synth"
layout = "build/crfd16_eco1/flow/results/asap7/crfd16/base"

[files]
synth = "$synth/crfd16_eco1.v"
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

[power]
workload = "test=workload,upstream_frame=60"
# the pass with upstream traffic alone
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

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


# the ECO starts from the released layout of crfd16 and keeps its ports, pins, outline, placement and clock tree;
# fill that the ECO takes out is counted apart from the cells and is not a change here
[frozen]
start = "build/crfd16/flow/results/asap7/crfd16/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the discard counts to the ingress; the twelve NOR gates that held the status beat's bits [23:18] and [47:42] at 0 are dead and removed, and the 22 count flops join ungated clock leaves that clock no port register"
except = [
  "_131762_", "_131763_", "_131764_", "_131765_", "_131766_", "_131767_",
  "_131785_", "_131786_", "_131787_", "_131788_", "_131789_", "_131790_",
  "u_crfd.u_ingress.discards*",
]

# the ECO's own bounds: the patch's cells (184 in this layout, 162 gates and 22 flops), and room for
# repair buffers on the 22 new scan hops and 12 changed status bits
[[goal]]
figure = "cells_added"
max = 253

# exactly the dead gates of the patch
[[goal]]
figure = "cells_removed"
min = 12
max = 12

# repair may resize only the ECO's own cells, and every cell of the start stays where it was
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the patch joins or changes (244 in this layout: its cones, the clock leaves, the scan hops
# and the scan enable), and up to three for each repair buffer
[[goal]]
figure = "nets_rerouted"
max = 447
