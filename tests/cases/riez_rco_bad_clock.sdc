# The bad two-level case at 40 ps (times in ps)
create_clock -name core_clk -period 40 [get_ports core_clk]
set_input_delay 0 -clock core_clk [get_ports sb_flush]
set_output_delay 0 -clock core_clk [get_ports sb_idle]
