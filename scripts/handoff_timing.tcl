# Timing report of a routed level in one mode at one corner: slack, worst paths and clock skew
set check "timing $::env(LEVEL_TOP) $::env(TIMING_MODE) $::env(TIMING_CORNER)"
source [file dirname [info script]]/read_level.tcl

puts "Timing of $::env(LEVEL_TOP), mode $::env(TIMING_MODE), corner $::env(TIMING_CORNER)"
puts "Netlists: $::env(LEVEL_NETLISTS)"
puts "Parasitics: $::env(LEVEL_SPEFS)"
puts "Constraints: $::env(LEVEL_SDC)"
puts "Libraries of blocks: [lsearch -all -inline -not -glob $::env(LEVEL_LIBS) */asap7sc7p5t_*]"
report_parasitic_annotation

# Worst slack over all ends and over the port paths alone, in ps. A side with no path at all fails.
proc worst {side args} {
  set slacks [lmap path [find_timing_paths -path_delay $side {*}$args] { get_property $path slack }]
  if {![llength $slacks]} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}
set figures {}
foreach {name side} {setup max hold min} {
  set all [worst $side]
  if {$all eq ""} {
    puts "FAIL $check: no $name path"
    exit 1
  }
  dict set figures $name $all
  dict set figures ${name}_tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  dict set figures ${name}_in [worst $side -from [all_inputs]]
  dict set figures ${name}_out [worst $side -to [all_outputs]]
}

puts "\n== Summary"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_worst_slack -min -digits 1

puts "\n== Setup, worst paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "\n== Hold, worst paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts "\n== Setup, worst path from an input and to an output"
report_checks -path_delay max -from [all_inputs] -digits 1
report_checks -path_delay max -to [all_outputs] -digits 1
puts "\n== Hold, worst path from an input and to an output"
report_checks -path_delay min -from [all_inputs] -digits 1
report_checks -path_delay min -to [all_outputs] -digits 1

puts "\n== Clock skew"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

proc ps {value} { expr {$value eq "" ? "none" : [format %.1f $value]} }
puts "\n[format {RESULT %s %s %s setup %s tns %s in %s out %s hold %s tns %s in %s out %s} \
  $::env(LEVEL_TOP) $::env(TIMING_MODE) $::env(TIMING_CORNER) \
  [ps [dict get $figures setup]] [ps [dict get $figures setup_tns]] [ps [dict get $figures setup_in]] [ps [dict get $figures setup_out]] \
  [ps [dict get $figures hold]] [ps [dict get $figures hold_tns]] [ps [dict get $figures hold_in]] [ps [dict get $figures hold_out]]]"
