# Timing ECO on the routed slice: the last setup and hold misses at either corner, repaired on extracted
# parasitics and routed again where cells changed
set checkpoint 11_detail_route
set corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
free_scan_enable
slice_output_hold
ahb_input_hold
set stage 12_eco
source flow/report.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report ${stage}_before

# Repair, only where an end misses its margin: a hold repair on a met design still pads ends that meet it
# narrowly, which would cost hundreds of buffers for nothing that sign-off reads. Cells that stay are locked,
# so that only new and resized cells move.
set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
puts "eco: setup [expr {$setup_miss ? "misses" : "meets"}] $eco_setup_margin ps, hold [expr {$hold_miss ? "misses" : "meets"}] $eco_hold_margin ps"
if {$setup_miss || $hold_miss} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  if {$setup_miss} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$hold_miss} { repair_timing -hold -hold_margin $eco_hold_margin }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_wiring
}

# Reports
write_db $build/$stage.odb
write_def $build/$stage.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report $stage
source flow/clock_report.tcl
