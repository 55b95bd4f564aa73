# Kit views, settings and the level's constraints, shared by the stages
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }

# Stages behind the clock tree time the slow and fast corners together, so that hold is repaired at both.
# The others read the slow corner alone.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(FLOW_[string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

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

# The functional constraints hold scan_en at 0, which leaves its paths out of hold repair. Stages that
# repair behind the tree free it with a minimum input delay alone, as in shift mode, so that those paths
# get hold repair too and no setup is asked of them at the functional period.
proc free_scan_enable {} {
  global scan_enable scan_clock
  unset_case_analysis [get_ports $scan_enable]
  set_input_delay -min 0 {*}[at_mean_arrival $scan_clock] [get_ports $scan_enable]
}
