# Setup and hold of the whole hierarchy, flat, in one mode at one corner
set check "flat_timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source [file dirname [info script]]/read_level.tcl

# Every driver with loads must have extracted parasitics: a net without them times as an ideal wire.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr drivers
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend loaded $name
  }
}
puts "parasitics: $drivers drivers without extracted parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  puts "FAIL $check: drivers with loads and no parasitics, first [lrange $loaded 0 4]"
  exit 1
}

# Reference of the port budgets, as the constraints chose it
foreach clock [array names ::port_reference] {
  lassign $::port_reference($clock) mean count pin arrival
  puts [format "port reference %s: mean arrival %.1f ps over %d registers of the top, reference %s at %.1f ps" $clock $mean $count $pin $arrival]
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "FAIL $check: no slack found"
  exit 1
}
set ok [expr {$setup >= 0 && $hold >= 0}]
puts [format "%s %s: setup %.1f ps, hold %.1f ps, core_clk period %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $check \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] [get_property [get_clocks core_clk] period]]
if {!$ok} {
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
exit [expr {!$ok}]
