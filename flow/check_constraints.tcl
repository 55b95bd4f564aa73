# Constraint check of one mode on the stitched level: every endpoint constrained, every name matched
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/settings/$level.tcl
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $build/7_scan_stitch.odb

# Queries that find nothing are counted while the constraints are read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_as_given
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_as_given {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ${query}_as_given $query
}

# In functional mode scan_en is held at 0, so the scan inputs of the flops are timed in shift mode alone.
set mode [lindex [split [file tail $::env(CHECK_SDC)] .] 1]
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report \n] {
  set pin [string trim $line]
  if {![string match */* $pin]} continue
  if {$mode eq "func" && [string match */SI $pin]} continue
  lappend unconstrained $pin
}

puts "constraints $mode: [llength $unmatched] unmatched, [llength $unconstrained] unconstrained endpoints"
foreach item [lrange $unmatched 0 9] { puts "  unmatched: $item" }
foreach item [lrange $unconstrained 0 9] { puts "  unconstrained: $item" }
exit [expr {[llength $unmatched] + [llength $unconstrained] > 0}]
