# Mean clock arrival at the registers that the port budgets count from, at one corner. The first figure is
# the one that the constraints reference (midway between early and late, derates included).
set corner $::env(ARRIVAL_CORNER)
set check "clock_arrival $::env(LEVEL_TOP) $corner"
source [file dirname [info script]]/read_level.tcl

sta::with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]

set derated {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  dict set derated $clock [mean_clock_arrival $clock]
}
unset_timing_derate
foreach clock [dict keys $derated] {
  set plain [mean_clock_arrival $clock]
  set mean [dict get $derated $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    puts "FAIL $check: no arrival for $clock"
    exit 1
  }
  puts [format "arrival %s %s %s: %.1f ps (%.1f ps without derates)" $::env(LEVEL_TOP) $clock $corner $mean $plain]
}
