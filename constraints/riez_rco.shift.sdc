# riez_rco, scan shift mode (times in ps, loads in fF)

set shift_period 10000

# Both clock ports carry the shift clock, with 3% of its period as setup uncertainty
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup [expr {ceil(3.0 * $shift_period / 10) / 10}] [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# The two shift clocks stay asynchronous, as in functional mode. Their crossings are
# handshakes or synchronizers, so the delay is bounded to one core_clk period with no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core_rst_n is asynchronous at the pin and enters a synchronizer, so it gets the same bound. The
# input delay of 0 only gives the path a start, and the bound replaces its setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ahb_hresetn is an hclk input, and its copy into the core domain enters a synchronizer straight from
# the pin. That crossing is bounded to one core_clk period after the port's own budget.
set_max_delay [expr {0.50 * $shift_period + $shift_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# ahb_hresetn also reaches ahb_hreadyout through one gate, which holds the output at 1 while the reset
# is low (AMBA 3 AHB-Lite, Reset). On that path only the reset's fall, which may come between hclk
# edges, moves the output: the flop behind the gate is 1 at every edge after one that sampled the reset
# low, so the synchronous release leaves ahb_hreadyout at 1 (an assertion of the bench). The two ports'
# budgets take the whole period, so the path gets a bound of its own, 400 ps beyond them. Its input
# delay counts from the reference register's clock arrival, which the bound does not take off, so the
# gate and its wires keep about 225 ps at the slow corner. Its hold check stays.
set_max_delay [expr {$shift_period + 400}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_ports ahb_hreadyout]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers of each clock, the arrival that
# the integration notes give the neighbouring blocks. The slices' registers are not among them.
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core_ref [mean_arrival_reference core_clk]
set ahb_ref [mean_arrival_reference hclk]

# Scan enable and chains
# Chain 15 holds the hclk flops, so its pins count from hclk.
set scan_in_ports [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_out_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref -max [expr {0.50 * $shift_period}] $scan_in_ports
set_input_delay {*}$core_ref -min 0 $scan_in_ports
set_output_delay {*}$core_ref -max [expr {0.50 * $shift_period}] $scan_out_ports
set_output_delay {*}$core_ref -min 0 $scan_out_ports
set_input_delay {*}$ahb_ref -max [expr {0.50 * $shift_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_ref -max [expr {0.50 * $shift_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_ref -min 0 [get_ports {scan_out[15]}]

# Record export ports
set record_in [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$core_ref -max [expr {0.40 * $shift_period}] $record_in
set_input_delay {*}$core_ref -min 0 $record_in
set_output_delay {*}$core_ref -max [expr {0.40 * $shift_period}] [get_ports {rec_ready[*]}]
set_output_delay {*}$core_ref -min 0 [get_ports {rec_ready[*]}]

# Launch ports
set launch_out [get_ports {lch_valid[*] lch_data[*] lch_last[*]}]
set_output_delay {*}$core_ref -max [expr {0.40 * $shift_period}] $launch_out
set_output_delay {*}$core_ref -min 0 $launch_out
set_input_delay {*}$core_ref -max [expr {0.40 * $shift_period}] [get_ports {lch_ready[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {lch_ready[*]}]

# Idle and flush sideband
set_input_delay {*}$core_ref -max [expr {0.50 * $shift_period}] [get_ports sb_flush]
set_input_delay {*}$core_ref -min 0 [get_ports sb_flush]
set_output_delay {*}$core_ref -max [expr {0.50 * $shift_period}] [get_ports sb_idle]
set_output_delay {*}$core_ref -min 0 [get_ports sb_idle]

# AHB-Lite slave, ahb_hresetn included since it is released synchronously to hclk
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_ref -max [expr {0.50 * $shift_period}] $ahb_in
set_input_delay {*}$ahb_ref -min 0 $ahb_in
set_output_delay {*}$ahb_ref -max [expr {0.50 * $shift_period}] $ahb_out
set_output_delay {*}$ahb_ref -min 0 $ahb_out
