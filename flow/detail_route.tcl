# Detailed route on the global guides, then timing on extracted parasitics
set checkpoint 10_global_route
set corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
set stage 11_detail_route

read_guides $build/10_global_route.guide
detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_wiring

# Reports on extracted parasitics. The database is written first, since extraction drops the router's
# patches.
write_db $build/$stage.odb
write_def $build/$stage.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/report.tcl
stage_report $stage
source flow/clock_report.tcl
