# Clock tree of core_clk, then setup and hold repair at the slow and fast corners
set checkpoint 8_detail_place
set corners {slow fast}
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage 9_cts

# buffer_ports leaves out inputs under case analysis, so scan_en gets its port buffer here, beside its pin.
set scan_pin [$block findBTerm $scan_enable]
set pin_box [$scan_pin getBBox]
insert_buffer -buffer_cell $scan_enable_buffer -net [get_nets -of_objects [get_ports $scan_enable]] \
  -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 2.0}]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_port

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops that
# talk to them. Their clock pins come off the net here and are hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  [$inst findITerm $sram_clock_pin] disconnect
  lappend srams $inst
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# A leaf buffer of the tree whose clock passes no gate, so that an SRAM hung beside it runs free
proc ungated_leaf {net} {
  set driver NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "NULL"} { return NULL }
  set leaf [$driver getInst]
  set inst $leaf
  while {1} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} { return $leaf }
    set inst NULL
    foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
    if {$inst eq "NULL"} { return NULL }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the input net of the nearest
# free-running leaf buffer, so that its clock arrives with the flops' and its 25 fF pin loads no flop's leaf.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [ungated_leaf [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL" || [dict exists $leaves $leaf]} continue
  set box [$leaf getBBox]
  dict set leaves $leaf [list [$box xCenter] [$box yCenter]]
}
puts "clock tree: [dict size $leaves] free-running leaf buffers"
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  dict for {leaf place} $leaves {
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [$sram getName]
  set plain [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set buffer [odb::dbInst_create $block $sram_clock_master ${plain}_clock_buffer]
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [$sram_clock_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s hung beside %s, %.1f um away" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# The port budgets follow the tree: the constraints are read again with the tree built.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source flow/report.tcl
stage_report $stage

source flow/check_supply.tcl
write_db $build/$stage.odb
write_def $build/$stage.def
source flow/clock_report.tcl
