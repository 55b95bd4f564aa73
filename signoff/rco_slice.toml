# Riez-RCO slice partition: sign-off configuration
include = "signoff/rco_slice.limits.toml"
design = "designs/rco_slice.json"

[files]
synth = "build/rco_slice/1_synth.v"
def = "build/rco_slice/final/rco_slice.def"
gds = "build/rco_slice/final/rco_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rco_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rco_slice.shift.sdc"]

# Partition budgets: the top's corridor takes 60% of the period into a slice input
# register and 50% from a slice output register, so the slice keeps the rest.
[[timing.port]]
name = ["in_*", "cfg_*", "out_credit"]
modes = ["func", "shift"]
input_pct = [0, 60]

[[timing.port]]
name = ["out_valid", "out_data*", "out_last", "in_credit", "sts_*"]
modes = ["func", "shift"]
output_pct = [0, 50]

# The staged reset and the scan chains meet the top's registers at half a period
[[timing.port]]
name = ["core_rst_n", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan is added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Planted faults in the record path and the scatter, which the bench must catch
[[fault]]
patch = "tests/cases/rco_slice_bad_latency.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/rco_slice_bad_skid.patch"
fails = "bench"
