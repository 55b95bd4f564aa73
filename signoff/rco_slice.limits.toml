# Riez-RCO slice partition (rco_slice): limits from the statement of work.
# Port budgets of the partition are the project's own, derived from the top's.
kind = "block"
kit = "asap7"
cells = 50000                  # twice the estimate of 25,000 cells

[limits]
derate_percent = 5             # 5% OCV, early and late
ir_drop_pct = 1.0              # this level's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909              # 1.10 GHz
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Outline at 52% partition utilization, held from RTL freeze: 171.072 x 112.32 um
[[goal]]
figure = "die_area_um2"
max = 19215
