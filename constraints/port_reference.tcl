# Reference of the top's port budgets

# The port delays count from the mean clock arrival at the port registers, the registers that the named
# ports feed or are fed by. The integration notes ask the neighbouring blocks to clock their registers at
# that same arrival, so sign-off, flat timing and the flow all take it from here. The reference is the
# port register nearest that mean. Before the tree is built it is the clock's own edge.
proc port_register_reference {clock ports} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  foreach other [all_clocks] {
    if {![get_property $other is_propagated]} { set_propagated_clock $other }
  }

  set clock_pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set registers {}
  foreach pin [concat [get_fanout -from $ports -flat -endpoints_only] [get_fanin -to $ports -flat -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $cell]} { dict set registers $cell [dict get $clock_pins $cell] }
  }
  if {![dict size $registers]} {
    error "port_register_reference: no $clock register meets the ports"
  }

  set arrivals {}
  dict for {cell pin} $registers {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $cell [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest ""
  dict for {cell arrival} $arrivals {
    set gap [expr {abs($arrival - $mean)}]
    if {$nearest eq "" || $gap < $nearest_gap || ($gap == $nearest_gap && $cell < $nearest)} {
      set nearest $cell
      set nearest_gap $gap
    }
  }
  set ::port_reference($clock) [list $mean [dict size $registers] $nearest [dict get $arrivals $nearest]]
  return [list -clock $clock -reference_pin [dict get $registers $nearest]]
}
