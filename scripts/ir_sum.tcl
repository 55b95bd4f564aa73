# Static IR drop of the levels summed per rail, from the sign-off reports
package require json
set limit [lindex $argv 0]
set reports [lrange $argv 1 end]
set failed 0

foreach report $reports {
  if {[catch {open $report} file]} {
    puts "FAIL ir_sum: cannot read $report"
    incr failed
    continue
  }
  set data [json::json2dict [read $file]]
  close $file
  if {![dict exists $data figures ir_drop_pct] || ![dict exists $data checks ir items]} {
    puts "FAIL ir_sum: $report has no ir_drop_pct figure"
    incr failed
    continue
  }
  set rails 0
  foreach item [dict get $data checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} continue
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> drop]} {
      puts "FAIL ir_sum: unread drop of $rail in $report: [dict get $item text]"
      incr failed
      continue
    }
    dict set drops $rail [dict get $data name] $drop
    incr rails
  }
  if {$rails == 0} {
    puts "FAIL ir_sum: $report names no rail"
    incr failed
  }
  puts [format "%s: ir_drop_pct %.3f" [dict get $data name] [dict get $data figures ir_drop_pct]]
}

if {$failed == 0} {
  dict for {rail levels} $drops {
    set total [tcl::mathop::+ {*}[dict values $levels]]
    set ok [expr {[dict size $levels] == [llength $reports] && $total <= $limit}]
    if {!$ok} { incr failed }
    puts [format "%s ir_sum %s: %.3f%% summed over %s, at most %s%%" [expr {$ok ? "PASS" : "FAIL"}] $rail $total \
      [join [lmap {name drop} $levels { format "%s %.3f%%" $name $drop }] ", "] $limit]
  }
}
exit [expr {$failed > 0}]
