# core_clk setup uncertainty at the ECO period, read after the level's functional constraints

# 3% of 869.5 ps would be 26.1 ps, under the 27.3 ps (3% of the base's 909 ps) that the limits hold as a
# floor, so the base's figure stays.
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
