# The bad hclk case at the base's periods (times in ps)
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_input_delay 0 -clock core_clk [get_ports sb_flush]
set_output_delay 0 -clock core_clk [get_ports sb_idle]
set_input_delay 0 -clock hclk [get_ports ahb_hsel]
set_output_delay 0 -clock hclk [get_ports ahb_hreadyout]
