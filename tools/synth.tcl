# Synthesis of one level at the slow corner, run by gatesyn
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries: standard cells first, since the first sets the units, and macros last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Registers stay one to one with the RTL, with the same polarity, so that the checks that pair them hold.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gating with the kit's ICG. Its SE pin is tied low here and joined to scan_en at the scan flop swap.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8
set_tie_cells -per_port

# Design
set rtl_args {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_args -blackbox $box }
read_rtl -top $top {*}$rtl_args {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Layout loses time that synthesis does not see, so synthesis aims 5% beyond the late derate of sign-off.
set_timing_derate -late $::env(SYNTH_LATE_DERATE)

synthesize -stages $out/1_synth.stages
report_results
report_estimate -path_count 4
report_cell_usage -flat
write_netlist $out/1_synth.v
