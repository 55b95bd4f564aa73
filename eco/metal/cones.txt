# Changed cones of the metal revision, as next-state expressions of the patched RTL
#
# Q(register) is a register's output, OLD(register) its next state before the change, PORT(name) an
# input port, L(name) a shared term and strong() a buffer that drives a long wire from beside its
# source. The patch script checks every expression against the synthesized netlist. An assume line gives
# a condition on registers and ports that the design never leaves, and the checks skip the random
# patterns that break it.

# Busy flags, by each port's output stage
register g_launch[0].u_port.launch_busy core_clk near g_launch[0].u_port.lch_valid
register g_launch[1].u_port.launch_busy core_clk near g_launch[1].u_port.lch_valid
register g_launch[2].u_port.launch_busy core_clk near g_launch[2].u_port.lch_valid
register g_launch[3].u_port.launch_busy core_clk near g_launch[3].u_port.lch_valid

# Synchronizers, by the AHB slave's other synchronizers
register u_ahb_slave.g_launch_busy[0].u_launch_busy_sync.meta hclk near u_ahb_slave.u_idle_sync.meta
register u_ahb_slave.g_launch_busy[0].u_launch_busy_sync.q hclk near u_ahb_slave.u_idle_sync.q
register u_ahb_slave.g_launch_busy[1].u_launch_busy_sync.meta hclk near u_ahb_slave.u_idle_sync.meta
register u_ahb_slave.g_launch_busy[1].u_launch_busy_sync.q hclk near u_ahb_slave.u_idle_sync.q
register u_ahb_slave.g_launch_busy[2].u_launch_busy_sync.meta hclk near u_ahb_slave.u_idle_sync.meta
register u_ahb_slave.g_launch_busy[2].u_launch_busy_sync.q hclk near u_ahb_slave.u_idle_sync.q
register u_ahb_slave.g_launch_busy[3].u_launch_busy_sync.meta hclk near u_ahb_slave.u_idle_sync.meta
register u_ahb_slave.g_launch_busy[3].u_launch_busy_sync.q hclk near u_ahb_slave.u_idle_sync.q

D(g_launch[0].u_port.launch_busy) = Q("u_launch_arbiter.owner[0]") | Q("u_launch_arbiter.owner[1]") | Q("u_launch_arbiter.owner[2]") | Q("u_launch_arbiter.owner[3]") | Q("u_launch_arbiter.owner[4]") | Q("u_launch_arbiter.owner[5]") | Q("u_launch_arbiter.owner[6]") | Q("u_launch_arbiter.owner[7]") \
  | Q("g_launch[0].u_port.lch_valid") | Q("g_launch[0].u_port.skid_valid")
D(g_launch[1].u_port.launch_busy) = Q("u_launch_arbiter.owner[8]") | Q("u_launch_arbiter.owner[9]") | Q("u_launch_arbiter.owner[10]") | Q("u_launch_arbiter.owner[11]") | Q("u_launch_arbiter.owner[12]") | Q("u_launch_arbiter.owner[13]") | Q("u_launch_arbiter.owner[14]") | Q("u_launch_arbiter.owner[15]") \
  | Q("g_launch[1].u_port.lch_valid") | Q("g_launch[1].u_port.skid_valid")
D(g_launch[2].u_port.launch_busy) = Q("u_launch_arbiter.owner[16]") | Q("u_launch_arbiter.owner[17]") | Q("u_launch_arbiter.owner[18]") | Q("u_launch_arbiter.owner[19]") | Q("u_launch_arbiter.owner[20]") | Q("u_launch_arbiter.owner[21]") | Q("u_launch_arbiter.owner[22]") | Q("u_launch_arbiter.owner[23]") \
  | Q("g_launch[2].u_port.lch_valid") | Q("g_launch[2].u_port.skid_valid")
D(g_launch[3].u_port.launch_busy) = Q("u_launch_arbiter.owner[24]") | Q("u_launch_arbiter.owner[25]") | Q("u_launch_arbiter.owner[26]") | Q("u_launch_arbiter.owner[27]") | Q("u_launch_arbiter.owner[28]") | Q("u_launch_arbiter.owner[29]") | Q("u_launch_arbiter.owner[30]") | Q("u_launch_arbiter.owner[31]") \
  | Q("g_launch[3].u_port.lch_valid") | Q("g_launch[3].u_port.skid_valid")

# The flag crosses the strip's height from the south corridor to the north as one net.
D(u_ahb_slave.g_launch_busy[0].u_launch_busy_sync.meta) = strong(Q("g_launch[0].u_port.launch_busy"))
D(u_ahb_slave.g_launch_busy[0].u_launch_busy_sync.q) = Q("u_ahb_slave.g_launch_busy[0].u_launch_busy_sync.meta")
D(u_ahb_slave.g_launch_busy[1].u_launch_busy_sync.meta) = strong(Q("g_launch[1].u_port.launch_busy"))
D(u_ahb_slave.g_launch_busy[1].u_launch_busy_sync.q) = Q("u_ahb_slave.g_launch_busy[1].u_launch_busy_sync.meta")
D(u_ahb_slave.g_launch_busy[2].u_launch_busy_sync.meta) = strong(Q("g_launch[2].u_port.launch_busy"))
D(u_ahb_slave.g_launch_busy[2].u_launch_busy_sync.q) = Q("u_ahb_slave.g_launch_busy[2].u_launch_busy_sync.meta")
D(u_ahb_slave.g_launch_busy[3].u_launch_busy_sync.meta) = strong(Q("g_launch[3].u_port.launch_busy"))
D(u_ahb_slave.g_launch_busy[3].u_launch_busy_sync.q) = Q("u_ahb_slave.g_launch_busy[3].u_launch_busy_sync.meta")

# read_select holds a counter's index, 0 to 4, whenever a read uses it. The RTL leaves the read of a larger
# index undefined. There the synthesized netlist loads 0 into bits 6, 8, 9 and 10, and the start another
# value, so those bits take a term that clears them in that case; every other bit fills it as the start.
let counter_load = Q("u_ahb_slave.read_wait") & Q("u_ahb_slave.u_configured_sync.q") \
  & Q("u_ahb_slave.snapshot_request") & Q("u_ahb_slave.u_snapshot_acknowledge_sync.q")
let high_index = Q("u_ahb_slave.read_select[2]") & (Q("u_ahb_slave.read_select[1]") | Q("u_ahb_slave.read_select[0]"))
let keep_start = ~(L("counter_load") & L("high_index"))

# Register reads that load STATUS or PARAMS into the read data register
let read_start = PORT("ahb_hresetn") & ~Q("u_ahb_slave.read_wait") & PORT("ahb_hsel") & PORT("ahb_htrans[1]") \
  & PORT("ahb_hready") & ~PORT("ahb_hwrite")
let low_page = ~PORT("ahb_haddr[7]") & ~PORT("ahb_haddr[6]") & ~PORT("ahb_haddr[5]") & ~PORT("ahb_haddr[4]") \
  & PORT("ahb_haddr[3]")
let status_read = L("read_start") & L("low_page") & ~PORT("ahb_haddr[2]")
let params_read = L("read_start") & L("low_page") & PORT("ahb_haddr[2]")

# STATUS[7:4] LAUNCH_BUSY and PARAMS[15:12] REVISION, which reads 1
D(u_ahb_slave.ahb_hrdata[4]) = OLD("u_ahb_slave.ahb_hrdata[4]") \
  | L("status_read") & Q("u_ahb_slave.g_launch_busy[0].u_launch_busy_sync.q")
D(u_ahb_slave.ahb_hrdata[5]) = OLD("u_ahb_slave.ahb_hrdata[5]") \
  | L("status_read") & Q("u_ahb_slave.g_launch_busy[1].u_launch_busy_sync.q")
D(u_ahb_slave.ahb_hrdata[6]) = OLD("u_ahb_slave.ahb_hrdata[6]") & L("keep_start") \
  | L("status_read") & Q("u_ahb_slave.g_launch_busy[2].u_launch_busy_sync.q")
D(u_ahb_slave.ahb_hrdata[7]) = OLD("u_ahb_slave.ahb_hrdata[7]") \
  | L("status_read") & Q("u_ahb_slave.g_launch_busy[3].u_launch_busy_sync.q")
D(u_ahb_slave.ahb_hrdata[12]) = OLD("u_ahb_slave.ahb_hrdata[12]") | L("params_read")

# Counter bits whose undefined read the synthesized netlist fills with 0
D(u_ahb_slave.ahb_hrdata[8]) = OLD("u_ahb_slave.ahb_hrdata[8]") & L("keep_start")
D(u_ahb_slave.ahb_hrdata[9]) = OLD("u_ahb_slave.ahb_hrdata[9]") & L("keep_start")
D(u_ahb_slave.ahb_hrdata[10]) = OLD("u_ahb_slave.ahb_hrdata[10]") & L("keep_start")
