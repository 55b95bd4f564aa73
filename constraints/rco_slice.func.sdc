# rco_slice, functional mode (times in ps, loads in fF)

set core_period 909
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }

# core_clk, with 3% of its period as setup uncertainty, rounded up to 0.1 ps
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period / 10) / 10}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

# Record intake from the north corridor
set intake_in [get_ports {in_valid in_flush in_data[*]}]
set_input_delay {*}$core_ref -max [expr {0.60 * $core_period}] $intake_in
set_input_delay {*}$core_ref -min 0 $intake_in
set_output_delay {*}$core_ref -max [expr {0.60 * $core_period}] [get_ports in_credit]
set_output_delay {*}$core_ref -min 0 [get_ports in_credit]

# Waves to the south corridor
set emit_out [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_ref -max [expr {0.60 * $core_period}] $emit_out
set_output_delay {*}$core_ref -min 0 $emit_out
set_input_delay {*}$core_ref -max [expr {0.60 * $core_period}] [get_ports out_credit]
set_input_delay {*}$core_ref -min 0 [get_ports out_credit]

# Configuration and status
set_input_delay {*}$core_ref -max [expr {0.60 * $core_period}] [get_ports {cfg_timeout[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {cfg_timeout[*]}]
set status_out [get_ports {sts_batch_closed sts_empty}]
set_output_delay {*}$core_ref -max [expr {0.60 * $core_period}] $status_out
set_output_delay {*}$core_ref -min 0 $status_out

# Reset, already synchronized and staged by the top
set_input_delay {*}$core_ref -max [expr {0.50 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_ref -min 0 [get_ports core_rst_n]

# Scan chains
set_input_delay {*}$core_ref -max [expr {0.50 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ref -max [expr {0.50 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0 [get_ports {scan_out[*]}]
