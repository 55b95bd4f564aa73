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

# Bumps on the strip's centre line (VDD at x = 32 + 100k um, VSS at x = 82 + 100k um, y = 79.9 um), each fed
# over the M9 straps of its rail that run under its 16 um pad
[power]
sources.VDD = [
  ["M9", 33.08, 71.9], ["M9", 33.08, 75.9], ["M9", 33.08, 79.9], ["M9", 33.08, 83.9], ["M9", 33.08, 87.9],
  ["M9", 133.08, 71.9], ["M9", 133.08, 75.9], ["M9", 133.08, 79.9], ["M9", 133.08, 83.9], ["M9", 133.08, 87.9],
  ["M9", 233.08, 71.9], ["M9", 233.08, 75.9], ["M9", 233.08, 79.9], ["M9", 233.08, 83.9], ["M9", 233.08, 87.9],
  ["M9", 333.08, 71.9], ["M9", 333.08, 75.9], ["M9", 333.08, 79.9], ["M9", 333.08, 83.9], ["M9", 333.08, 87.9],
  ["M9", 433.08, 71.9], ["M9", 433.08, 75.9], ["M9", 433.08, 79.9], ["M9", 433.08, 83.9], ["M9", 433.08, 87.9],
  ["M9", 533.08, 71.9], ["M9", 533.08, 75.9], ["M9", 533.08, 79.9], ["M9", 533.08, 83.9], ["M9", 533.08, 87.9],
  ["M9", 633.08, 71.9], ["M9", 633.08, 75.9], ["M9", 633.08, 79.9], ["M9", 633.08, 83.9], ["M9", 633.08, 87.9],
  ["M9", 733.08, 71.9], ["M9", 733.08, 75.9], ["M9", 733.08, 79.9], ["M9", 733.08, 83.9], ["M9", 733.08, 87.9],
  ["M9", 833.08, 71.9], ["M9", 833.08, 75.9], ["M9", 833.08, 79.9], ["M9", 833.08, 83.9], ["M9", 833.08, 87.9],
  ["M9", 933.08, 71.9], ["M9", 933.08, 75.9], ["M9", 933.08, 79.9], ["M9", 933.08, 83.9], ["M9", 933.08, 87.9],
  ["M9", 1033.08, 71.9], ["M9", 1033.08, 75.9], ["M9", 1033.08, 79.9], ["M9", 1033.08, 83.9], ["M9", 1033.08, 87.9],
  ["M9", 1133.08, 71.9], ["M9", 1133.08, 75.9], ["M9", 1133.08, 79.9], ["M9", 1133.08, 83.9], ["M9", 1133.08, 87.9],
  ["M9", 1233.08, 71.9], ["M9", 1233.08, 75.9], ["M9", 1233.08, 79.9], ["M9", 1233.08, 83.9], ["M9", 1233.08, 87.9],
  ["M9", 1333.08, 71.9], ["M9", 1333.08, 75.9], ["M9", 1333.08, 79.9], ["M9", 1333.08, 83.9], ["M9", 1333.08, 87.9],
]
sources.VSS = [
  ["M9", 75.68, 71.9], ["M9", 75.68, 75.9], ["M9", 75.68, 79.9], ["M9", 75.68, 83.9], ["M9", 75.68, 87.9],
  ["M9", 85.68, 71.9], ["M9", 85.68, 75.9], ["M9", 85.68, 79.9], ["M9", 85.68, 83.9], ["M9", 85.68, 87.9],
  ["M9", 175.68, 71.9], ["M9", 175.68, 75.9], ["M9", 175.68, 79.9], ["M9", 175.68, 83.9], ["M9", 175.68, 87.9],
  ["M9", 185.68, 71.9], ["M9", 185.68, 75.9], ["M9", 185.68, 79.9], ["M9", 185.68, 83.9], ["M9", 185.68, 87.9],
  ["M9", 275.68, 71.9], ["M9", 275.68, 75.9], ["M9", 275.68, 79.9], ["M9", 275.68, 83.9], ["M9", 275.68, 87.9],
  ["M9", 285.68, 71.9], ["M9", 285.68, 75.9], ["M9", 285.68, 79.9], ["M9", 285.68, 83.9], ["M9", 285.68, 87.9],
  ["M9", 375.68, 71.9], ["M9", 375.68, 75.9], ["M9", 375.68, 79.9], ["M9", 375.68, 83.9], ["M9", 375.68, 87.9],
  ["M9", 385.68, 71.9], ["M9", 385.68, 75.9], ["M9", 385.68, 79.9], ["M9", 385.68, 83.9], ["M9", 385.68, 87.9],
  ["M9", 475.68, 71.9], ["M9", 475.68, 75.9], ["M9", 475.68, 79.9], ["M9", 475.68, 83.9], ["M9", 475.68, 87.9],
  ["M9", 485.68, 71.9], ["M9", 485.68, 75.9], ["M9", 485.68, 79.9], ["M9", 485.68, 83.9], ["M9", 485.68, 87.9],
  ["M9", 575.68, 71.9], ["M9", 575.68, 75.9], ["M9", 575.68, 79.9], ["M9", 575.68, 83.9], ["M9", 575.68, 87.9],
  ["M9", 585.68, 71.9], ["M9", 585.68, 75.9], ["M9", 585.68, 79.9], ["M9", 585.68, 83.9], ["M9", 585.68, 87.9],
  ["M9", 675.68, 71.9], ["M9", 675.68, 75.9], ["M9", 675.68, 79.9], ["M9", 675.68, 83.9], ["M9", 675.68, 87.9],
  ["M9", 685.68, 71.9], ["M9", 685.68, 75.9], ["M9", 685.68, 79.9], ["M9", 685.68, 83.9], ["M9", 685.68, 87.9],
  ["M9", 775.68, 71.9], ["M9", 775.68, 75.9], ["M9", 775.68, 79.9], ["M9", 775.68, 83.9], ["M9", 775.68, 87.9],
  ["M9", 785.68, 71.9], ["M9", 785.68, 75.9], ["M9", 785.68, 79.9], ["M9", 785.68, 83.9], ["M9", 785.68, 87.9],
  ["M9", 875.68, 71.9], ["M9", 875.68, 75.9], ["M9", 875.68, 79.9], ["M9", 875.68, 83.9], ["M9", 875.68, 87.9],
  ["M9", 885.68, 71.9], ["M9", 885.68, 75.9], ["M9", 885.68, 79.9], ["M9", 885.68, 83.9], ["M9", 885.68, 87.9],
  ["M9", 975.68, 71.9], ["M9", 975.68, 75.9], ["M9", 975.68, 79.9], ["M9", 975.68, 83.9], ["M9", 975.68, 87.9],
  ["M9", 985.68, 71.9], ["M9", 985.68, 75.9], ["M9", 985.68, 79.9], ["M9", 985.68, 83.9], ["M9", 985.68, 87.9],
  ["M9", 1075.68, 71.9], ["M9", 1075.68, 75.9], ["M9", 1075.68, 79.9], ["M9", 1075.68, 83.9], ["M9", 1075.68, 87.9],
  ["M9", 1085.68, 71.9], ["M9", 1085.68, 75.9], ["M9", 1085.68, 79.9], ["M9", 1085.68, 83.9], ["M9", 1085.68, 87.9],
  ["M9", 1175.68, 71.9], ["M9", 1175.68, 75.9], ["M9", 1175.68, 79.9], ["M9", 1175.68, 83.9], ["M9", 1175.68, 87.9],
  ["M9", 1185.68, 71.9], ["M9", 1185.68, 75.9], ["M9", 1185.68, 79.9], ["M9", 1185.68, 83.9], ["M9", 1185.68, 87.9],
  ["M9", 1275.68, 71.9], ["M9", 1275.68, 75.9], ["M9", 1275.68, 79.9], ["M9", 1275.68, 83.9], ["M9", 1275.68, 87.9],
  ["M9", 1285.68, 71.9], ["M9", 1285.68, 75.9], ["M9", 1285.68, 79.9], ["M9", 1285.68, 83.9], ["M9", 1285.68, 87.9],
]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "rco_slice"
lef = "build/rco_slice/views/rco_slice.lef"
gds = "build/rco_slice/final/rco_slice.gds"
lib = { slow = "build/rco_slice/views/rco_slice_slow.lib", fast = "build/rco_slice/views/rco_slice_fast.lib", typical = "build/rco_slice/views/rco_slice_typical.lib" }

# Raw reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous at the pin and only feeds the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_reset_sync.meta"]
modes = ["shift"]
reason = "in shift mode core_rst_n still feeds only the core reset synchronizer, whose first stage takes it at D"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_config_receive.u_ahb_reset_sync.meta"]
reason = "the copy of ahb_hresetn into the core domain enters a synchronizer of its own"

# Handshakes between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.config_request", "u_ahb_slave.snapshot_request", "u_config_receive.config_acknowledge", "u_config_receive.configured", "u_counters.snapshot_acknowledge", "u_idle.sb_idle"]
reason = "toggle requests and acknowledges of the configuration and snapshot handshakes, and the idle and configured levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_timeout", "u_ahb_slave.hold_enable", "u_ahb_slave.hold_flush"]
reason = "configuration words held stable by the hclk side from the request toggle until the acknowledge returns, loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "counter snapshot held by the core from the request until the next request, read by the AHB slave on the synchronized acknowledge"

# Bus inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]",
  "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
  "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]",
  "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[7:0]; the bus's decoder selects it by ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "bursts are taken as single transfers and the protection signals are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on ahb_htrans[1]; IDLE and BUSY, which differ in bit 0 alone, both get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with ERROR, so ahb_hresp is always OKAY"

# Scan is added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
