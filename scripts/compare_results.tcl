# Worst slacks of two timing reports of one level, mode and corner, figure by figure
# Usage: tclsh compare_results.tcl TOLERANCE_PS REFERENCE_REPORT OTHER_REPORT
lassign $argv tolerance reference other

proc result {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line {^RESULT (\S+) (\S+) (\S+) (.*)$} $text -> level mode corner figures]} {
    puts "FAIL sdc compare: no result in $report"
    exit 1
  }
  set names {setup setup_tns setup_in setup_out hold hold_tns hold_in hold_out}
  set values [lmap {key value} $figures { set value }]
  if {[llength $values] != [llength $names]} {
    puts "FAIL sdc compare: unread result in $report"
    exit 1
  }
  set found {}
  foreach name $names value $values { dict set found $name $value }
  return [list "$level $mode $corner" $found]
}

lassign [result $reference] label expected
lassign [result $other] - found
set failed 0
dict for {name figure} $expected {
  set value [dict get $found $name]
  if {$figure eq "none" || $value eq "none"} {
    set ok [expr {$figure eq $value}]
    set line [format "%-10s %10s %10s" $name $figure $value]
  } else {
    set difference [expr {$value - $figure}]
    set ok [expr {abs($difference) <= $tolerance}]
    set line [format "%-10s %10.1f %10.1f %+8.1f" $name $figure $value $difference]
  }
  puts "[expr {$ok ? "     " : "MISS "}]$line"
  if {!$ok} { set failed 1 }
}
puts [format "%s sdc compare %s: committed against hand-off within %s ps" [expr {$failed ? "FAIL" : "PASS"}] $label $tolerance]
exit $failed
