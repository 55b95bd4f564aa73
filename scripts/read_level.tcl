# Routed netlists, corner views and parasitics of a level, timed with its constraints and a built tree.
# LEVEL_SPEFS holds a SPEF file, or an instance path and the SPEF of the block under it, per entry.
foreach entry [concat $::env(LEVEL_NETLISTS) $::env(LEVEL_SPEFS)] {
  if {![file readable [lindex $entry end]]} {
    puts "FAIL $check: cannot read [lindex $entry end]"
    exit 1
  }
}

# The timer alone links the hierarchy as it is and needs no LEF. The router's session links it with -hier,
# which loses the top's parasitics on nets whose names a slice's netlist also uses.
set router [llength [info commands read_lef]]
if {$router} {
  foreach lef $::env(LEVEL_LEFS) { read_lef $lef }
}
foreach lib $::env(LEVEL_LIBS) { read_liberty $lib }
foreach netlist $::env(LEVEL_NETLISTS) { read_verilog $netlist }
if {$router} {
  link_design -hier $::env(LEVEL_TOP)
} else {
  link_design $::env(LEVEL_TOP)
}

foreach entry $::env(LEVEL_SPEFS) {
  if {[llength $entry] == 2} {
    read_spef -path [lindex $entry 0] [lindex $entry 1]
  } else {
    read_spef $entry
  }
}

# Port budgets in the constraints follow the built tree.
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
