# Riez-RCO top level: sign-off configuration
include = "signoff/riez_rco.limits.toml"
design = "design.json"

[files]
synth = "build/riez_rco/1_synth.v"
def = "build/riez_rco/final/riez_rco.def"
gds = "build/riez_rco/final/riez_rco.gds"

[[mode]]
name = "func"
sdc = ["constraints/riez_rco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riez_rco.shift.sdc"]

# Scan ports in functional mode, where scan_en is held at 0
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "rco_slice"
lef = "build/rco_slice/views/rco_slice.lef"
gds = "build/rco_slice/final/rco_slice.gds"
lib = { slow = "build/rco_slice/views/rco_slice_slow.lib", fast = "build/rco_slice/views/rco_slice_fast.lib", typical = "build/rco_slice/views/rco_slice_typical.lib" }

# Raw reset pin
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous at the pin and only feeds the core reset synchronizer"

# Scan is added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
