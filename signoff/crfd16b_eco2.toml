include = "signoff/crfd16b_eco2.limits.toml"
design = "designs/crfd16b_eco2.json"

[vars]
synth = "build/crfd16b_eco2/flow/synth"
layout = "build/crfd16b_eco2/flow/results/asap7/crfd16/base"

[files]
synth = "$synth/crfd16b_eco2.v"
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

# ECO 2 is a change in metal alone on the released layout of crfd16b: its cells, fill and places, and so its
# clock tree and base layers, stay as they are, and only the nets of the gate list are routed again
[frozen]
start = "build/crfd16b/flow/results/asap7/crfd16/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "ECO 2 takes eight spare cells of group spare_2_11 for the reset flag and revision 1 in the status beat, and moves the D pins of status_beat[48] and [50] to them; no cell is added, removed, resized or moved"

# no cell of the start changes: the ECO uses the layout's own spares alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 15 nets of the gate list (7 new, 5 that gain pins, 2 cut nets and the group's tie net), and 29 for the
# router's rip-up of neighbours, the most that the sign-off counted beyond the patch's own nets at ECO 1
[[goal]]
figure = "nets_rerouted"
max = 44
