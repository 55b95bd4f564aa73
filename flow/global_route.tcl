# Global route to M6, with repair on the routes' parasitics at the slow and fast corners
set checkpoint 9_cts
set corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
free_scan_enable
slice_output_hold
ahb_input_hold
set stage 10_global_route

# Routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/report.tcl
stage_report ${stage}_before_repair

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/$stage.congestion.rpt

# Reports
estimate_parasitics -global_routing
stage_report $stage

# Detailed routing starts only from a global route without overflow, which global_route itself refuses,
# and with timing nearly met.
if {[worst_slack -max] < $route_setup_floor || [worst_slack -min] < $route_hold_floor} {
  error "global route misses timing: setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}

source flow/check_supply.tcl
write_db $build/$stage.odb
write_def $build/$stage.def
write_guides $build/$stage.guide
source flow/clock_report.tcl
