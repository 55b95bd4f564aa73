# Kit views, settings and the level's constraints, shared by the stages
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }

if {[info exists checkpoint]} {
  read_db $build/$checkpoint.odb
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
  set die_height [expr {double([$die dy]) / [[ord::get_db_block] getDefUnits]}]
} else {
  read_verilog $build/1_synth.v
  link_design $::env(FLOW_TOP)
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
if {[info exists checkpoint]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}
