# Clock trees of the top, then setup and hold repair at the slow and fast corners
set checkpoint 8_detail_place
set corners {slow fast}
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage 9_cts

# The router's own settings, which the later stages read from the database
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} { source $::env(FLOW_TOOL_SETTINGS) }

# buffer_ports leaves out inputs under case analysis, so scan_en gets its port buffer here, beside its pin.
set scan_pin [$block findBTerm $scan_enable]
set pin_box [$scan_pin getBBox]
insert_buffer -buffer_cell $scan_enable_buffer -net [get_nets -of_objects [get_ports $scan_enable]] \
  -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 2.0}]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_port

# Sinks of core_clk: the slices' clock pins, west to east, and the top's registers and gates
proc pin_x {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / $dbu}]
}
proc pin_y {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [expr {double($y) / $dbu}]
}
set clock_net [[$block findBTerm $clock_pin] getNet]
set slice_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend slice_pins [list [pin_x $iterm] $iterm]
  } else {
    lappend top_sinks [list [pin_x $iterm] $iterm]
  }
  $iterm disconnect
}
set slice_pins [lsort -real -index 0 $slice_pins]
set tap_x {}
foreach pin $slice_pins { lappend tap_x [lindex $pin 0] }
set trunk_y [expr {[pin_y [lindex $slice_pins 0 1]] + $trunk_offset}]
puts "clock tree: [llength $slice_pins] slice clock pins, [llength $top_sinks] top sinks, trunk at y $trunk_y um"

# Trunk. Each branch runs from its parent's centre to the centre of its slices with repeaters at most
# trunk_step um apart, so that every path from the pin passes the same cells over the same lengths.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells {}
set trunk_nets {}
proc trunk_cell {name x y input} {
  global block dbu trunk_master trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

proc trunk_branch {name input from taps y} {
  global trunk_step
  set centre [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]
  set count [expr {max(1, int(ceil(abs($centre - $from) / $trunk_step - 1e-6)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set net [trunk_cell ${name}_$i [expr {$from + ($centre - $from) * $i / $count}] $y $net]
  }
  if {[llength $taps] == 1} { return [list $net] }
  return [trunk_split $name $net $centre $taps [expr {$y + 0.54}]]
}

proc trunk_split {name input centre taps y} {
  set half [expr {[llength $taps] / 2}]
  return [concat [trunk_branch ${name}w $input $centre [lrange $taps 0 $half-1] $y] \
    [trunk_branch ${name}e $input $centre [lrange $taps $half end] $y]]
}

set centre [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2.0}]
set root_net [trunk_cell clock_trunk $centre $trunk_y $clock_net]
set tap_nets [trunk_split clock_trunk_ $root_net $centre $tap_x [expr {$trunk_y + 0.54}]]
puts "clock tree: trunk of [llength $trunk_cells] $trunk_buffer from x $centre um"

# The trunk stays on its layer and as built. Only the taps take loads from the local trees.
foreach net $trunk_nets {
  if {$net ni $tap_nets} { set_net_routing -layers $trunk_layer [get_nets [$net getName]] }
}
foreach inst $trunk_cells { set_dont_touch [get_cells [$inst getName]] }

# Each slice hangs on its own tap alone. Each of the top's sinks goes to the local root of the nearest
# tap, a buffer beside the tap that the tree builder and the delay below work behind, so that every tap
# drives the same load.
foreach pin $slice_pins net $tap_nets { [lindex $pin 1] connect $net }
set tap_sinks [dict create]
foreach sink $top_sinks {
  lassign $sink x iterm
  set best 0
  for {set k 1} {$k < [llength $tap_x]} {incr k} {
    if {abs([lindex $tap_x $k] - $x) < abs([lindex $tap_x $best] - $x)} { set best $k }
  }
  dict lappend tap_sinks $best $iterm
}
set local_master [[ord::get_db] findMaster $clock_root_buffer]
set local_nets {}
dict for {k sinks} $tap_sinks {
  set local [odb::dbInst_create $block $local_master clock_local_$k]
  set net [odb::dbNet_create $block clock_local_${k}_out]
  $net setSigType CLOCK
  [$local findITerm A] connect [lindex $tap_nets $k]
  [$local findITerm Y] connect $net
  $local setLocation [expr {round([lindex $tap_x $k] * $dbu) - [$local_master getWidth] / 2}] \
    [expr {round(($trunk_y - 1.08) * $dbu)}]
  $local setPlacementStatus PLACED
  foreach iterm $sinks { $iterm connect $net }
  lappend local_nets $net
  puts "clock tree: tap $k takes [llength $sinks] top sinks"
}
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus LOCKED }

# Nets behind the top's clock gates get trees only where listed, so every net of the clock network below
# the taps and hclk is named.
proc clock_network {roots} {
  set nets $roots
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL" && $out ni $nets} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
}
set hclk_net [[$block findBTerm $scan_apart_clock] getNet]
set root_nets [concat $local_nets [list $hclk_net]]
set gated_nets {}
foreach net [clock_network $root_nets] {
  if {$net ni $root_nets} { lappend gated_nets [$net getName] }
}
set root_names {}
foreach net $root_nets { lappend root_names [$net getName] }
puts "clock tree: [llength $gated_nets] gated nets"

# Local trees. The trees behind the gates come first, so that the trees from the taps and from hclk see
# their delay and balance the gated registers against the free ones. No tree may wait for a later one to
# spare hold buffers: the delay below sets each local tree's arrival, and hold is repaired on the data
# paths. Left to wait, the builder made the trees of taps 4 and 5 up to 55 ps later than they could be,
# for scan hops between them, and the top's registers came 40 ps after the slice registers. The option
# that says so is the tool's own, in its settings file.
if {![info exists local_tree_options]} { set local_tree_options {} }
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  {*}$local_tree_options -clk_nets [get_nets $gated_nets]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  {*}$local_tree_options -clk_nets [get_nets $root_names]
global_connect
detailed_placement

# The top's registers are delayed to the slice registers' arrival: at the slow corner, each tap's local
# tree gets delay buffers ahead of it until its registers' mean arrival is within half a buffer of the
# slice pin's arrival plus the view's latency.
source flow/clock_report_top.tcl
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[[$inst getMaster] isBlock]} {
      continue
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pins {*}[tap_registers [$out getNet]] }
      }
    }
  }
  return $pins
}

set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_count 0
for {set k 0} {$k < [llength $tap_nets]} {incr k} {
  set tap_net [lindex $tap_nets $k]
  set slice_pin [get_pins [[[lindex $slice_pins $k 1] getInst] getName]/$slice_clock_pin]
  set registers [tap_registers $tap_net]
  if {![llength $registers]} continue
  set sample [lrange $registers 0 199]
  set chain 0
  while {1} {
    estimate_parasitics -placement
    set target [expr {[clock_arrival slow $slice_pin] + [slice_view_latency slow [pin_slew slow $slice_pin]]}]
    set arrivals {}
    foreach pin $sample {
      set arrival [clock_arrival slow $pin]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set shortfall [expr {$target - [mean $arrivals]}]
    puts [format "clock tree: tap %d, %d registers, %.1f ps short of %.1f ps after %d delay buffers" \
      $k [llength $registers] $shortfall $target $chain]
    if {$shortfall < 8.0 || $chain >= 20} break

    # The new buffer takes every load of the tap but the slice.
    set loads {}
    foreach iterm [[[lindex $slice_pins $k 1] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads \
      -location [list [lindex $tap_x $k] [expr {$trunk_y - 1.08}]] \
      -buffer_name clock_delay_${k}_$chain -net_name clock_delay_${k}_$chain
    incr chain
    incr delay_count
  }
}
puts "clock tree: $delay_count delay buffers"
global_connect
detailed_placement

# The port budgets follow the tree: the constraints are read again with the tree built.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
slice_output_hold
ahb_input_hold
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
source flow/clock_report_top.tcl
source flow/clock_report.tcl
