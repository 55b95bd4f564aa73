# Failing setup and hold ends of a level, or of the hierarchy flat, by class, in one mode at one corner
set session "$::env(LOOKAHEAD_SESSION) $::env(LOOKAHEAD_MODE) $::env(LOOKAHEAD_CORNER)"
set check "lookahead $session"
source [file dirname [info script]]/read_level.tcl

sta::with_output_to_variable annotation { report_parasitic_annotation }
puts [string trim $annotation]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "FAIL $check: no slack found"
  exit 1
}
puts [format "worst %s: setup %.1f ps, hold %.1f ps, core_clk period %s ps" $session \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] [get_property [get_clocks core_clk] period]]

# Each side of a path is a port, the top or one slice. The slice alone has no u_slice prefix, so there
# its own registers count as the slice.
proc side {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return port }
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} { return $slice }
  if {$::env(LOOKAHEAD_SESSION) eq "slice"} { return u_slice }
  return top
}

proc is_sram {pin} {
  expr {[string first / [get_full_name $pin]] >= 0 && [string match fakeram* [[[$pin instance] cell] name]]}
}

proc path_class {start end} {
  set from [side $start]
  set to [side $end]
  if {$from eq "port" || $to eq "port"} { return ports }
  if {$from eq "top" && $to eq "top"} { return top }
  if {$from eq "top"} { return top_to_slice }
  if {$to eq "top"} { return slice_to_top }
  if {$from ne $to} { return slice_to_slice }
  return slice
}

# Data-path cells back to the launching register, each under its level: a slice's cells once for the
# master. The clock tree is frozen, so its cells are left out.
proc path_cells {path start} {
  set cells {}
  set pins [$path pins]
  foreach pin [lrange $pins 0 [lsearch -exact $pins $start]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set inst [$pin instance]
    set cell [[$inst cell] name]
    if {$cell eq "rco_slice" || [string match fakeram* $cell]} continue
    set inst_name [get_full_name $inst]
    if {[regsub {^u_slice[0-9]+/} $inst_name {} inst_name] || $::env(LOOKAHEAD_SESSION) eq "slice"} {
      lappend cells [list rco_slice $inst_name $cell]
    } else {
      lappend cells [list riez_rco $inst_name $cell]
    }
  }
  return $cells
}

# Ends below the margin are listed with their class. Those below zero fail.
set margin [expr {[info exists ::env(LOOKAHEAD_MARGIN_PS)] ? $::env(LOOKAHEAD_MARGIN_PS) : 0}]
set classes {slice slice_to_top top_to_slice slice_to_slice ports top sram}
set listed 10
foreach {check_name delay} {setup max hold min} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack >= $margin} continue
    set path [$path_end path]
    set end [$path_end pin]
    set end_name [get_full_name $end]
    if {[dict exists $ends $end_name]} continue
    set start [[$path start_path] pin]
    set class [path_class $start $end]
    set sram [expr {[is_sram $start] || [is_sram $end]}]
    set skew [expr {$class ne "ports" && [$path_end is_check] ? [$path_end clk_skew] * 1e12 : "-"}]
    dict set ends $end_name [list $class $sram $slack $skew [get_full_name $start]]
    if {$check_name eq "setup"} {
      foreach cell [path_cells $path $start] { dict set touched($class) $cell 1 }
    }
  }

  # Summary by class. SRAM paths also count in their own class.
  foreach class $classes {
    set failing 0
    set near 0
    set worst ""
    set skews {}
    dict for {end_name entry} $ends {
      lassign $entry end_class sram slack skew
      if {$class eq "sram" ? !$sram : $end_class ne $class} continue
      incr near
      if {$slack < 0} { incr failing }
      if {$worst eq ""} { set worst $slack }
      if {$skew ne "-"} { lappend skews $skew }
    }
    set mean_skew [expr {[llength $skews] ? [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "-"}]
    puts [format "class %s %s %s failing %d worst %s below_margin %d mean_skew %s" $session $check_name $class \
      $failing [expr {$near ? [format %.1f $worst] : "-"}] $near $mean_skew]
  }

  # Worst ends of each class, worst first
  foreach class $classes {
    set shown 0
    dict for {end_name entry} $ends {
      lassign $entry end_class sram slack skew start_name
      if {$class eq "sram" ? !$sram : $end_class ne $class} continue
      if {[incr shown] > $listed} break
      puts [format "path %s %s %s %.1f skew %s %s -> %s" $session $check_name $class $slack \
        [expr {$skew eq "-" ? "-" : [format %.1f $skew]}] $start_name $end_name]
    }
  }
}

# Distinct cells on the worst path to each setup end below the margin, by level and threshold, the
# registers at both ends included. A resize or threshold swap of these is the least that an ECO changes.
set all_cells {}
foreach class [array names touched] {
  set cells [dict keys $touched($class)]
  set all_cells [concat $all_cells $cells]
  foreach level {rco_slice riez_rco} {
    set count [llength [lsearch -all -index 0 $cells $level]]
    if {$count} { puts "cells $session $class $level $count" }
  }
}
foreach level {rco_slice riez_rco} {
  set cells [lsort -unique [lsearch -all -inline -index 0 $all_cells $level]]
  set by_vt [dict create R 0 L 0 SL 0]
  foreach cell $cells {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [lindex $cell 2] -> vt]} { dict incr by_vt $vt }
  }
  puts "cells $session all $level [llength $cells] [join [lmap {vt count} $by_vt { format %s=%d $vt $count }]]"
}

# Mean late core_clk arrival at the registers of the top and of the slices, clock gates left out
set arrivals {top {} slice {}}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set inst [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }]} continue
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} continue
  dict lappend arrivals [expr {[side $pin] eq "top" ? "top" : "slice"}] $late
}
dict for {side values} $arrivals {
  if {[llength $values]} {
    puts [format "clock %s %s registers %d mean %.1f min %.1f max %.1f" $session $side [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts "done $session"
