# Insertion delay and skew of the top's core_clk at each corner, without derates and midway between early
# and late arrival as sign-off reads them. Sourced at the end of a stage, since it leaves the derates off.
proc slice_view_latency {corner slew} {
  global slice_master slice_clock_pin
  set library ""
  foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    if {[string match *${slice_master}_$corner.lib $lib]} { set library $lib }
  }
  set file [open $library]
  set text [read $file]
  close $file

  # The latest register's clock path of the clock pin, against the slew at the pin
  set start [string first "pin(\"$slice_clock_pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp {values\("([^"]+)"\)} [string range $text $arc end] -> values
  set template [lindex [regexp -inline {cell_rise\((\w+)\)} [string range $text $arc end]] 1]
  regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set low [lindex $slews $i-1]
      set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
      return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
}

proc clock_arrival {corner pin} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}

proc pin_slew {corner pin} {
  if {[catch { with_output_to_variable text { report_slews -scene $corner -digits 3 $pin } }]} { return 20.0 }
  if {[regexp {\^\s+([-0-9.]+)\s+([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
  return 20.0
}

proc mean {values} { expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]} }

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set report [open $build/$stage.clock_top.rpt w]
puts $report [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" corner tap_min tap_max tap_skew \
  top_min top_max top_mean top_skew view hier_max hier_skew]
foreach corner $corners {
  set taps {}
  set views {}
  set top {}
  foreach inst [get_cells -filter "ref_name == $slice_master" *] {
    set pin [get_pins [get_property $inst full_name]/$slice_clock_pin]
    lappend taps [clock_arrival $corner $pin]
    lappend views [slice_view_latency $corner [pin_slew $corner $pin]]
  }
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] eq $slice_master} continue
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    set arrival [clock_arrival $corner $pin]
    if {$arrival ne ""} { lappend top $arrival }
  }
  set tap_low [tcl::mathfunc::min {*}$taps]
  set tap_high [tcl::mathfunc::max {*}$taps]
  set top_low [tcl::mathfunc::min {*}$top]
  set top_high [tcl::mathfunc::max {*}$top]
  set view [mean $views]

  # Through the hierarchy the slice registers stand at their tap plus the view's latency.
  set slice_low [expr {$tap_low + $view}]
  set slice_high [expr {$tap_high + $view}]
  set hier_high [expr {max($top_high, $slice_high)}]
  set hier_skew [expr {$hier_high - min($top_low, $slice_low)}]
  set line [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $tap_low $tap_high \
    [expr {$tap_high - $tap_low}] $top_low $top_high [mean $top] [expr {$top_high - $top_low}] $view $hier_high $hier_skew]
  puts $report $line
  puts "clock tree top $line ([llength $taps] taps, [llength $top] registers)"
}
puts $report [format "targets: trunk %.0f ps with taps within %.0f ps, %.0f ps of insertion and %.0f ps of skew through the hierarchy" \
  $trunk_insertion_target $trunk_skew_target $clock_insertion_target $clock_skew_target]
close $report
