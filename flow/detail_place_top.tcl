# Design and timing repair and detailed placement of the top, then the placed timing at the slow corner
set checkpoint 7_scan_stitch
source flow/open.tcl
set block [ord::get_db_block]

# scan_en is held at 0 in functional mode, but it reaches every scan flop and needs its own buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports

# sb_idle and the queues' drained flags gather flags from queues spread over several hundred microns of
# corridor, through gates that synthesis sized for no wire. Sizing them on placed wires closes these
# paths, which the clock tree stage would otherwise inherit.
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $place_max_utilization

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/8_detail_place
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]
with_output_to_variable timing {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5
}
set file [open $reports.timing.rpt w]
puts $file $timing
close $file

set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr flops }
}
puts [format "placed cells %d, of them %d scan flops, cell area %.1f um2, SLVT %.1f%%" \
  $cells $flops $area [expr {100.0 * $slvt / $cells}]]
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

source flow/check_supply.tcl
write_db $build/8_detail_place.odb
write_def $build/8_detail_place.def
write_verilog -remove_cells {TAPCELL*} $build/8_detail_place.v
