# The hand-off constraints against the committed ones, end by end, from two runs of sdc_compare_timing.tcl
# on the same netlist and parasitics.
# Usage: tclsh sdc_compare_check.tcl TOLERANCE_PS COMMITTED_LOG HANDOFF_LOG
#
# The committed constraints count a port's delay from a port register's arrival by reference pin, and
# OpenSTA takes that register's late arrival for the maximum delays and its early one for the minimum
# delays. The hand-off constraints count from one figure, the mean arrival of the port registers that the
# integration notes state. So on every end that a referenced port starts or ends, the hand-off slack must
# differ from the committed one by the gap between that mean and the register's late or early arrival,
# measured in the committed session:
#   input setup  +(late - mean)     input hold   +(mean - early)
#   output setup -(late - mean)     output hold  -(mean - early)
# and by nothing on the ends of the other ports. Each end's slack must match that within the tolerance,
# and no end may have negative slack with the hand-off constraints.
lassign $argv tolerance committed handoff
if {$handoff eq ""} {
  puts stderr "usage: sdc_compare_check.tcl TOLERANCE_PS COMMITTED_LOG HANDOFF_LOG"
  exit 2
}

proc fail {message} {
  puts "FAIL sdc compare: $message"
  exit 1
}

# {references ends label}: the REFERENCE and END lines of a log, which must end with DONE
proc read_log {log} {
  if {[catch { open $log } file]} { fail "cannot read $log" }
  set references {}
  set ends {}
  set label ""
  foreach line [split [read $file] \n] {
    if {[regexp {^REFERENCE (\S+) mean (\S+) early (\S+) late (\S+) } $line -> clock mean early late]} {
      dict set references $clock [list $mean $early $late]
    } elseif {[string match "END *" $line]} {
      if {[llength $line] != 8} { fail "unread line in $log: $line" }
      lassign $line - direction check endpoint port clock referenced slack
      if {![string is double -strict $slack]} { fail "unread slack in $log: $line" }
      dict set ends [list $direction $check $endpoint] [list $port $clock $referenced $slack]
    } elseif {[regexp {^DONE sdc compare (.*): } $line -> label]} {
    } elseif {[string match "FAIL *" $line]} {
      fail "$log: $line"
    }
  }
  close $file
  if {$label eq ""} { fail "$log has no DONE line: the session did not finish" }
  return [list $references $ends $label]
}

lassign [read_log $committed] references expected_ends label
lassign [read_log $handoff] - found_ends -
if {![dict size $references]} { fail "$committed names no reference register" }
dict for {clock figures} $references {
  lassign $figures mean early late
  puts [format "reference %-8s mean %7.1f ps, early %7.1f, late %7.1f: late - mean %+6.1f, mean - early %+6.1f" \
    $clock $mean $early $late [expr {$late - $mean}] [expr {$mean - $early}]]
}

proc shift {direction check clock referenced} {
  global references
  if {!$referenced || ![dict exists $references $clock]} { return 0.0 }
  lassign [dict get $references $clock] mean early late
  switch -- "$direction $check" {
    "in setup" { return [expr {$late - $mean}] }
    "in hold" { return [expr {$mean - $early}] }
    "out setup" { return [expr {$mean - $late}] }
    "out hold" { return [expr {$early - $mean}] }
  }
  fail "unknown end kind $direction $check"
}

set misses {}
set groups {}
dict for {key figures} $expected_ends {
  lassign $key direction check endpoint
  lassign $figures port clock referenced slack
  if {![dict exists $found_ends $key]} {
    lappend misses [list inf "$direction $check $endpoint: no path with the hand-off constraints"]
    continue
  }
  set other [lindex [dict get $found_ends $key] 3]
  set wanted [shift $direction $check $clock $referenced]
  set residual [expr {$other - $slack - $wanted}]
  set group [list $direction $check $clock $referenced]
  if {![dict exists $groups $group]} { dict set groups $group [list 0 $wanted 1e9 -1e9 1e9 1e9] }
  lassign [dict get $groups $group] count - low high worst_committed worst_handoff
  dict set groups $group [list [incr count] $wanted [expr {min($low, $residual)}] [expr {max($high, $residual)}] \
    [expr {min($worst_committed, $slack)}] [expr {min($worst_handoff, $other)}]]
  if {$other < 0} {
    lappend misses [list [expr {-$other}] [format "%s %s %s (from %s, %s): hand-off slack %.1f ps is negative" \
      $direction $check $endpoint $port $clock $other]]
  }
  if {abs($residual) > $tolerance} {
    lappend misses [list [expr {abs($residual)}] [format "%s %s %s (from %s, %s): committed %.1f, hand-off %.1f, expected shift %+.1f, off by %+.1f ps" \
      $direction $check $endpoint $port $clock $slack $other $wanted $residual]]
  }
}
dict for {key figures} $found_ends {
  if {![dict exists $expected_ends $key]} {
    lappend misses [list inf "[join $key]: a path only with the hand-off constraints"]
  }
}

puts [format "%-4s %-6s %-10s %4s %6s %8s %17s %10s %10s" dir check clock ref ends shift "residual min/max" committed hand-off]
dict for {group figures} $groups {
  lassign $group direction check clock referenced
  lassign $figures count wanted low high worst_committed worst_handoff
  puts [format "%-4s %-6s %-10s %4s %6d %+8.1f %8.1f/%-8.1f %10.1f %10.1f" $direction $check $clock $referenced $count \
    $wanted $low $high $worst_committed $worst_handoff]
}
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 9] { puts "MISS [lindex $miss 1]" }
set total [dict size $expected_ends]
if {[llength $misses]} {
  puts "FAIL sdc compare $label: [llength $misses] misses over $total ends (off the shift of the reference by more than $tolerance ps, or negative with the hand-off constraints)"
  exit 1
}
puts "PASS sdc compare $label: $total ends within $tolerance ps of the shift of the reference, none negative with the hand-off constraints"
