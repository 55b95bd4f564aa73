# Riez-RCO slice partition at 1.15 GHz: sign-off of a timing ECO round on the routed base
include = "signoff/rco_slice.limits.toml"
name = "rco_slice_eco"
design = "designs/rco_slice.json"

[vars]
round = "1"

[files]
synth = "build/rco_slice/1_synth.v"
def = "build/eco/rco_slice/round$round/final/rco_slice.def"
gds = "build/eco/rco_slice/round$round/final/rco_slice.gds"

# The ECO period reaches the constraints as CORE_PERIOD_PS, and the setup uncertainty of core_clk stays at
# the base's 27.3 ps, the floor of the limits.
[[mode]]
name = "func"
sdc = ["constraints/rco_slice.func.sdc", "eco/uncertainty.sdc"]
vars = { CORE_PERIOD_PS = "869.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rco_slice.shift.sdc"]

# Partition budgets, as in the base: the top's corridor takes 60% of the period into a slice input
# register and 50% from a slice output register, so the slice keeps the rest.
[[timing.port]]
name = ["in_*", "cfg_*", "out_credit"]
modes = ["func", "shift"]
input_pct = [0, 60]

[[timing.port]]
name = ["out_valid", "out_data*", "out_last", "in_credit", "sts_*"]
modes = ["func", "shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["core_rst_n", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The workload runs core_clk at the ECO period.
[power]
workload = "test=workload +period_ns=0.8695"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# The routed base is frozen: the rounds only resize, swap thresholds and add buffers.
# The start is the base's routed layout before fill. A round that changes nothing writes the base's final
# DEF again, which sign-off refuses as its own start.
[frozen]
start = "build/rco_slice/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# 1.15 GHz
[[goal]]
figure = "period_ns"
max = 0.8695

# Instances changed by the rounds together, in percent of the base's
[[goal]]
figure = "eco_changes_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
