# The hand-off constraints against the committed ones, end by end, from two runs of sdc_compare_timing.tcl
# on the same netlist and parasitics.
# Usage: tclsh sdc_compare_check.tcl MATCH_PS COMMITTED_LOG HANDOFF_LOG TOLERANCE_TABLE REVISION
#
# The committed constraints count a port's delay from a port register's arrival by reference pin, and
# OpenSTA takes that register's late arrival for the maximum delays and its early one for the minimum
# delays. The hand-off constraints count from one figure, the mean arrival of the top's registers that the
# integration notes state. So on every end that a referenced port starts or ends, the hand-off slack must
# differ from the committed one by the gap between that mean and the register's late or early arrival,
# measured in the committed session:
#   input setup  +(late - mean)     input hold   +(mean - early)
#   output setup -(late - mean)     output hold  -(mean - early)
# and by nothing on the ends of the other ports. Each end's slack must match that within MATCH_PS.
# A path from a referenced input port to a referenced output port takes both shifts, which cancel, except
# under set_max_delay -ignore_clock_latency: there the timer leaves the reference's latency out of the
# output delay but keeps it in the input delay, so for setup the hand-off slack is the committed one plus
# the reference register's whole late arrival.
#
# A neighbour register clocked off the mean by t takes t from the hand-off slack of the ends that face
# it: early costs input hold and output setup, late costs input setup and output hold. So every end's
# hand-off slack must be at least the tolerance that the table states for its revision, corner and clock.
#
# Both sessions must also hold the same period and setup and hold uncertainty for every clock, since a
# difference of a few ps would pass within MATCH_PS.
lassign $argv match_ps committed handoff tolerance_table revision
if {$revision eq ""} {
  puts stderr "usage: sdc_compare_check.tcl MATCH_PS COMMITTED_LOG HANDOFF_LOG TOLERANCE_TABLE REVISION"
  exit 2
}

proc fail {message} {
  puts "FAIL sdc compare: $message"
  exit 1
}

# {references ends label clocks}: the REFERENCE, END and CLOCK lines of a log, which must end with DONE
proc read_log {log} {
  if {[catch { open $log } file]} { fail "cannot read $log" }
  set references {}
  set ends {}
  set clocks {}
  set label ""
  foreach line [split [read $file] \n] {
    if {[regexp {^REFERENCE (\S+) mean (\S+) early (\S+) late (\S+) } $line -> clock mean early late]} {
      dict set references $clock [list $mean $early $late]
    } elseif {[regexp {^CLOCK (\S+) (period \S+ setup \S+ hold \S+)$} $line -> clock figures]} {
      dict set clocks $clock $figures
    } elseif {[string match "END *" $line]} {
      if {[llength $line] != 10} { fail "unread line in $log: $line" }
      lassign $line - direction check endpoint port clock referenced slack through unlatched
      if {![string is double -strict $slack] || $unlatched ni {0 1}} { fail "unread slack in $log: $line" }
      dict set ends [list $direction $check $endpoint] [list $port $clock $referenced $slack $through $unlatched]
    } elseif {[regexp {^DONE sdc compare (.*): } $line -> label]} {
    } elseif {[string match "FAIL *" $line]} {
      fail "$log: $line"
    }
  }
  close $file
  if {$label eq ""} { fail "$log has no DONE line: the session did not finish" }
  if {![dict size $clocks]} { fail "$log gives no clock's period and uncertainty" }
  return [list $references $ends $label $clocks]
}

# Tolerance table: a header line, then revision, corner, clock, tolerance in ps and the reason, one row a
# clock. Every row must read, since a wrong row elsewhere would pass unseen.
proc read_tolerances {table} {
  if {[catch { open $table } file]} { fail "cannot read $table" }
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set header [list revision corner clock "tolerance (ps)" reason]
  if {[split [lindex $lines 0] \t] ne $header} { fail "$table: the header is not [join $header {, }]" }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row [split $line \t]
    lassign $row revision corner clock tolerance reason
    if {[llength $row] != 5 || ![string is double -strict $tolerance] || $tolerance < 0 || [string trim $reason] eq ""} {
      fail "$table: unread row: $line"
    }
    set key [list $revision $corner $clock]
    if {[dict exists $rows $key]} { fail "$table: a second row for $revision $corner $clock" }
    dict set rows $key $tolerance
  }
  return $rows
}

lassign [read_log $committed] references expected_ends label expected_clocks
lassign [read_log $handoff] - found_ends - found_clocks
if {![dict size $references]} { fail "$committed names no reference register" }

# Clocks of both sessions
set clock_misses {}
foreach clock [lsort -unique [concat [dict keys $expected_clocks] [dict keys $found_clocks]]] {
  set expected [expr {[dict exists $expected_clocks $clock] ? [dict get $expected_clocks $clock] : "none"}]
  set found [expr {[dict exists $found_clocks $clock] ? [dict get $found_clocks $clock] : "none"}]
  puts [format "clock %-8s committed %s, hand-off %s" $clock $expected $found]
  if {$expected ne $found} {
    lappend clock_misses "clock $clock: committed $expected, hand-off $found"
  }
}
dict for {clock figures} $references {
  lassign $figures mean early late
  puts [format "reference %-8s mean %7.1f ps, early %7.1f, late %7.1f: late - mean %+6.1f, mean - early %+6.1f" \
    $clock $mean $early $late [expr {$late - $mean}] [expr {$mean - $early}]]
}
set corner [lindex $label end]
set tolerances [read_tolerances $tolerance_table]

proc shift {direction check clock referenced through unlatched} {
  global references
  if {!$referenced || ![dict exists $references $clock]} { return 0.0 }
  lassign [dict get $references $clock] mean early late
  if {$through ne "-"} {
    return [expr {$check eq "setup" && $unlatched ? $late : 0.0}]
  }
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
set worst {}
dict for {key figures} $expected_ends {
  lassign $key direction check endpoint
  lassign $figures port clock referenced slack through unlatched
  if {![dict exists $found_ends $key]} {
    lappend misses [list inf "$direction $check $endpoint: no path with the hand-off constraints"]
    continue
  }
  set other [lindex [dict get $found_ends $key] 3]
  set wanted [shift $direction $check $clock $referenced $through $unlatched]
  set residual [expr {$other - $slack - $wanted}]
  set group [list $direction $check $clock $referenced[expr {$through eq "-" ? "" : ",port"}]]
  if {![dict exists $groups $group]} { dict set groups $group [list 0 $wanted 1e9 -1e9 1e9 1e9] }
  lassign [dict get $groups $group] count - low high worst_committed worst_handoff
  dict set groups $group [list [incr count] $wanted [expr {min($low, $residual)}] [expr {max($high, $residual)}] \
    [expr {min($worst_committed, $slack)}] [expr {min($worst_handoff, $other)}]]
  if {abs($residual) > $match_ps} {
    lappend misses [list [expr {abs($residual)}] [format "%s %s %s (from %s, %s): committed %.1f, hand-off %.1f, expected shift %+.1f, off by %+.1f ps" \
      $direction $check $endpoint $port $clock $slack $other $wanted $residual]]
  }

  # Tolerance of the neighbour's clock
  if {![dict exists $tolerances [list $revision $corner $clock]]} {
    fail "$tolerance_table has no row for $revision $corner $clock ($direction $check $endpoint)"
  }
  set tolerance [dict get $tolerances [list $revision $corner $clock]]
  if {![dict exists $worst $clock] || $other < [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $other [expr {$direction eq "in" ? "in $check $endpoint from $port" : "out $check $port"}]]
  }
  if {$other < $tolerance} {
    lappend misses [list [expr {$tolerance - $other}] [format "%s %s %s (from %s, %s): hand-off slack %.1f ps, below the tolerance of %s ps" \
      $direction $check $endpoint $port $clock $other $tolerance]]
  }
}
dict for {key figures} $found_ends {
  if {![dict exists $expected_ends $key]} {
    lappend misses [list inf "[join $key]: a path only with the hand-off constraints"]
  }
}

puts [format "%-4s %-6s %-10s %6s %6s %8s %17s %10s %10s" dir check clock ref ends shift "residual min/max" committed hand-off]
dict for {group figures} $groups {
  lassign $group direction check clock referenced
  lassign $figures count wanted low high worst_committed worst_handoff
  puts [format "%-4s %-6s %-10s %6s %6d %+8.1f %8.1f/%-8.1f %10.1f %10.1f" $direction $check $clock $referenced $count \
    $wanted $low $high $worst_committed $worst_handoff]
}
foreach clock [lsort [dict keys $worst]] {
  lassign [dict get $worst $clock] slack end
  puts [format "tolerance %s %s %-8s stated %5.1f ps, met %6.1f ps at %s" $revision $corner $clock \
    [dict get $tolerances [list $revision $corner $clock]] $slack $end]
}
foreach miss $clock_misses { puts "MISS $miss" }
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 9] { puts "MISS [lindex $miss 1]" }
set total [dict size $expected_ends]
set missed [llength [lsort -unique [lmap miss $misses { lrange [lindex $miss 1] 0 2 }]]]
if {[llength $clock_misses]} {
  puts "FAIL sdc compare $label: the hand-off constraints give [llength $clock_misses] of [dict size $expected_clocks] clocks another period or uncertainty"
}
if {[llength $misses]} {
  puts "FAIL sdc compare $label: [llength $misses] misses at $missed of $total ends (off the shift of the reference by more than $match_ps ps, or below the stated tolerance with the hand-off constraints)"
}
if {[llength $clock_misses] || [llength $misses]} { exit 1 }
puts "PASS sdc compare $label: every clock's period and uncertainty equal, $total ends within $match_ps ps of the shift of the reference, and none below its clock's tolerance ([join [lmap clock [lsort [dict keys $worst]] { format "%s %s ps" $clock [dict get $tolerances [list $revision $corner $clock]] }] {, }])"
