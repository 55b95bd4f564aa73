# Riez-RCO launch revision: the launch port mask on a patched copy of the RTL and testbench
include = "signoff/riez_rco.limits.toml"
name = "riez_rco_launch"
design = "eco/launch/design.json"

# The slices' views come from the slice's ECO round at 1.15 GHz.
[vars]
slice_round = "1"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "rco_slice"
lef = "build/eco/rco_slice/round$slice_round/views/rco_slice.lef"
gds = "build/eco/rco_slice/round$slice_round/final/rco_slice.gds"
lib = { slow = "build/eco/rco_slice/round$slice_round/views/rco_slice_slow.lib", fast = "build/eco/rco_slice/round$slice_round/views/rco_slice_fast.lib", typical = "build/eco/rco_slice/round$slice_round/views/rco_slice_typical.lib" }
report = "build/signoff/rco_slice_eco/report.json"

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

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in[0] to scan_in[14] reach the slices' scan inputs as the RTL wires them, and the functional SDC makes their setup false: with scan_en at 0 no register reads them, since the RTL leaves those inputs unread and the final netlists are proved equal to the RTL with scan_en at 0; shift mode times them against core_clk"

# Handshakes between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.config_request", "u_ahb_slave.snapshot_request", "u_config_receive.config_acknowledge", "u_config_receive.configured", "u_counters.snapshot_acknowledge", "u_idle.sb_idle"]
reason = "toggle requests and acknowledges of the configuration and snapshot handshakes, and the idle and configured levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_timeout", "u_ahb_slave.hold_enable", "u_ahb_slave.hold_flush", "u_ahb_slave.hold_mask"]
reason = "configuration words, launch port mask included, held stable by the hclk side from the request toggle until the acknowledge returns, loaded by the core on the synchronized request"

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

# Three ports at one record a cycle with port 0 masked, from the testbench's FIGURE line (records per
# 1,000 cycles)
[[goal]]
figure = "bench_masked_port_rate_x1000"
min = 2900

# Planted faults in the launch mask, which the bench must catch. The patches apply to the patched copy
# under build/launch/src, which the bench compiles.
# The arbiter and sb_idle
[[fault]]
patch = "tests/cases/riez_rco_launch_ignore_mask.patch"
fails = "bench:run/test=ahb,then=masked_port"

[[fault]]
patch = "tests/cases/riez_rco_launch_bad_idle.patch"
fails = "bench:run/test=backpressure,then=mask_change"

[[fault]]
patch = "tests/cases/riez_rco_launch_rank_free.patch"
fails = "bench:run/test=backpressure,then=mask_change"

[[fault]]
patch = "tests/cases/riez_rco_launch_grant_free.patch"
fails = "bench:run/test=backpressure,then=mask_change"

[[fault]]
patch = "tests/cases/riez_rco_launch_keep_owner.patch"
fails = "bench:run/test=backpressure,then=mask_change"

# The register and its crossing
[[fault]]
patch = "tests/cases/riez_rco_launch_no_send.patch"
fails = "bench:run/test=backpressure,then=mask_change"

[[fault]]
patch = "tests/cases/riez_rco_launch_hold_old.patch"
fails = "bench:run/test=backpressure,then=mask_change"

[[fault]]
patch = "tests/cases/riez_rco_launch_mask_reset.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/riez_rco_launch_read_old.patch"
fails = "bench:run/test=ahb,then=masked_port"

[[fault]]
patch = "tests/cases/riez_rco_launch_capture.patch"
fails = "bench:run/test=backpressure,then=mask_change"
