# Riez-RCO slice partition at 1.15 GHz with spare cells, the slice of the spare revision
include = "signoff/rco_slice.limits.toml"
name = "rco_slice_spare"
design = "designs/rco_slice.json"

[files]
synth = "build/rco_slice/1_synth.v"
def = "build/spare/rco_slice/final/rco_slice.def"
gds = "build/spare/rco_slice/final/rco_slice.gds"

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

# The spare stage only adds cells. Its start is the slice of ECO round 1 as that round wrote it, with
# fill: the placement check leaves fill out, so the fill that the stage removes and places again is not
# counted as moved.
# Sign-off counts every flop as a clock-tree sink, so the spare flops show as added sinks although their
# clock pins are tied low and no clock net changed (the spare stage compares the clock nets and their pins
# with the start's and fails on a difference). They are the only exception.
[frozen]
start = "build/eco/rco_slice/round1/final/rco_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop*"]
reason = "spare flops with their clock, scan-enable and scan-in pins tied low are no sinks of the clock tree"

# 1.15 GHz
[[goal]]
figure = "period_ns"
max = 0.8695

# Start cells removed, resized or moved by the spare stage
[[goal]]
figure = "spare_changes"
value = "cells_removed + cells_resized + cells_moved"
max = 0
