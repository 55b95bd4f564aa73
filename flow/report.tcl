# Stage reports: worst setup and hold slack at each corner, totals, limits and the worst paths
proc stage_report {stage} {
  global build corners
  foreach corner $corners {
    set slacks {}
    foreach side {max min} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $side -format slack_only }
      set worst inf
      foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $slack)}]
      }
      lappend slacks $worst
    }
    puts [format "timing %s %s: setup %.1f ps, hold %.1f ps" $stage $corner {*}$slacks]
  }
  report_tns -max
  report_tns -min

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
  }
  puts [format "cells %s: %d, cell area %.1f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout
  report_clock_skew
  with_output_to_variable timing {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
  }
  set file [open $build/$stage.timing.rpt w]
  puts $file $timing
  close $file
}
