# Mean clock arrival at the registers that the port budgets count from, at one corner, midway between
# early and late with derates included
set corner $::env(ARRIVAL_CORNER)
set check "clock_arrival $::env(LEVEL_TOP) $corner"
source [file dirname [info script]]/read_level.tcl

sta::with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]

# The top's constraints count from the mean of its registers of the clock, which they keep in
# port_reference. The slice's count from the mean of all its registers.
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {[info exists ::port_reference($clock)]} {
    lassign $::port_reference($clock) mean count
    set over "$count registers of the top"
  } else {
    set mean [mean_clock_arrival $clock]
    set over "all registers"
  }
  if {![string is double -strict $mean] || $mean <= 0} {
    puts "FAIL $check: no arrival for $clock"
    exit 1
  }
  puts [format "arrival %s %s %s: %.1f ps, mean over %s" $::env(LEVEL_TOP) $clock $corner $mean $over]
}
