# Hand-off views of a placed or routed level for the level above: LEF, and Liberty of one corner per session.
# With several corners loaded the fast view would take the slow clock-to-output, so each corner runs alone.
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner $::env(ABSTRACT_CORNER)
set views [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : "$build/views"}]
file mkdir $views
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
read_db $build/$::env(ABSTRACT_STAGE).odb

# The constraints without their driving cells, which the model would count into every arc. A routed
# level is timed with its tree and its corner's extracted parasitics.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]}]
if {$routed} { set clock_tree_built 1 }
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
