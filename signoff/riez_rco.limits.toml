# Riez-RCO top level (riez_rco): limits from the statement of work.
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000 cells

[limits]
derate_percent = 5             # 5% OCV, early and late
ir_drop_pct = 2.0              # this level's share of the 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909              # 1.10 GHz, half the 2.20 GHz shader clock
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Record export and launch interfaces: 40% of core_clk
[[timing.port]]
name = ["rec_*", "lch_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# AHB-Lite and the idle/flush sideband: 50% of their clock
[[timing.port]]
name = ["ahb_*", "sb_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Throughput, from the testbench's FIGURE lines (records per 1,000 cycles)
[[goal]]
figure = "bench_spread_rate_x1000"
min = 4000

[[goal]]
figure = "bench_single_rate_x1000"
min = 1000

# Outline of eight slices at 52% utilization with channels of at most 12 um, held from RTL freeze:
# 1,452.384 x 159.84 um
[[goal]]
figure = "die_area_um2"
max = 232150
