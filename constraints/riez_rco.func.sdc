# riez_rco, functional mode (times in ps, loads in fF)

set core_period 909
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }
set ahb_period 2500

# core_clk, with 3% of its period as setup uncertainty, rounded up to 0.1 ps
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period / 10) / 10}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk, with 3% of its period as setup uncertainty
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup [expr {ceil(3.0 * $ahb_period / 10) / 10}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# hclk and core_clk are asynchronous. Every crossing is a handshake with stable data or a
# synchronizer, so its delay is bounded to one core_clk period and it has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core_rst_n is asynchronous at the pin and enters a synchronizer, so it gets the same bound. The
# input delay of 0 only gives the path a start, and the bound replaces its setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ahb_hresetn is an hclk input, and its copy into the core domain enters a synchronizer straight from
# the pin. That crossing is bounded to one core_clk period after the port's own budget.
set_max_delay [expr {0.50 * $ahb_period + $core_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# ahb_hresetn also reaches ahb_hreadyout through one gate, which holds the output at 1 while the reset
# is low (AMBA 3 AHB-Lite, Reset). On that path only the reset's fall, which may come between hclk
# edges, moves the output: the flop behind the gate is 1 at every edge after one that sampled the reset
# low, so the synchronous release leaves ahb_hreadyout at 1 (an assertion of the bench). The two ports'
# budgets take the whole period, so the path gets a bound of its own, 400 ps beyond them. Its input
# delay counts from the reference register's clock arrival, which the bound does not take off, so the
# gate and its wires keep about 225 ps at the slow corner. Its hold check stays.
set_max_delay [expr {$ahb_period + 400}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_ports ahb_hreadyout]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan held off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers of each clock, the arrival that
# the integration notes give the neighbouring blocks. The slices' registers are not among them.
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core_ref [mean_arrival_reference core_clk]
set ahb_ref [mean_arrival_reference hclk]

# Record export ports
set record_in [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$core_ref -max [expr {0.40 * $core_period}] $record_in
set_input_delay {*}$core_ref -min 0 $record_in
set_output_delay {*}$core_ref -max [expr {0.40 * $core_period}] [get_ports {rec_ready[*]}]
set_output_delay {*}$core_ref -min 0 [get_ports {rec_ready[*]}]

# Launch ports
set launch_out [get_ports {lch_valid[*] lch_data[*] lch_last[*]}]
set_output_delay {*}$core_ref -max [expr {0.40 * $core_period}] $launch_out
set_output_delay {*}$core_ref -min 0 $launch_out
set_input_delay {*}$core_ref -max [expr {0.40 * $core_period}] [get_ports {lch_ready[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {lch_ready[*]}]

# Idle and flush sideband
set_input_delay {*}$core_ref -max [expr {0.50 * $core_period}] [get_ports sb_flush]
set_input_delay {*}$core_ref -min 0 [get_ports sb_flush]
set_output_delay {*}$core_ref -max [expr {0.50 * $core_period}] [get_ports sb_idle]
set_output_delay {*}$core_ref -min 0 [get_ports sb_idle]

# AHB-Lite slave, ahb_hresetn included since it is released synchronously to hclk
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_ref -max [expr {0.50 * $ahb_period}] $ahb_in
set_input_delay {*}$ahb_ref -min 0 $ahb_in
set_output_delay {*}$ahb_ref -max [expr {0.50 * $ahb_period}] $ahb_out
set_output_delay {*}$ahb_ref -min 0 $ahb_out

# Scan chains. Chains 0 to 14 enter a slice chain and end on a core_clk flop next to their pins, and
# chain 15 starts and ends on hclk flops, so each pin keeps the budget of its chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out

# scan_in[0] to scan_in[14] run straight to the slices' scan inputs, as the RTL wires them. With scan_en
# at 0 no register reads them: the RTL leaves the slices' scan inputs unread, and the final netlist is
# proved equal to the RTL with scan_en at 0. Their setup check is therefore false in this mode, where the
# wire from the middle of the north edge to the end slices takes most of a cycle. The hold check stays.
set_false_path -setup -from $core_scan_in
set_input_delay {*}$ahb_ref -max [expr {0.50 * $ahb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_ref -max [expr {0.50 * $ahb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_ref -min 0 [get_ports {scan_out[15]}]
