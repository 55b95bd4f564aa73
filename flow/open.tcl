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

# Hold repair of the hclk inputs as if they arrived early, where the build asks for it. A revision whose
# hand-off promises 30 ps of neighbour arrival at every corner needs 20 ps: the hand-off constraints count
# from the mean arrival, 5.1 ps after the reference register's early arrival at the fast corner, and the
# repair keeps its own 8 ps margin on top. The stage's session alone sees the earlier arrival.
proc ahb_input_hold {} {
  if {![info exists ::env(FLOW_AHB_HOLD_EARLY_PS)] || $::env(FLOW_AHB_HOLD_EARLY_PS) == 0} return
  set early $::env(FLOW_AHB_HOLD_EARLY_PS)
  set ports [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
  set_input_delay {*}[mean_arrival_reference hclk] -min [expr {-$early}] $ports
  puts "hclk inputs: hold repaired as if they arrived $early ps early"
}

# Hold margin at the top's registers that a slice output feeds. Flat timing of the hierarchy reads these
# short paths tighter than the slice's timing view does, so repair pads them by the margin in settings.
# The slice sets no margin.
proc slice_output_hold {} {
  global slice_output_hold_margin
  if {![info exists slice_output_hold_margin]} return
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == rco_slice" *] -filter "direction == output"]
  set clock_pins {}
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  set_clock_uncertainty -hold [expr {8 + $slice_output_hold_margin}] [dict values $clock_pins]
  puts "slice outputs: $slice_output_hold_margin ps more hold margin at [dict size $clock_pins] registers"
}

