# Round 1: sizes, threshold swaps and buffers where an end misses the routed ECO stage's margins at the
# ECO period, no cell moved
source eco/eco.tcl

eco_start
eco_repair $eco_setup_margin $eco_hold_margin $eco_setup_options 0
eco_finish
