# Reference of the top's port budgets

# The port delays count from the mean clock arrival at the port registers, the registers that the named
# ports feed or are fed by. The integration notes ask the neighbouring blocks to clock their registers at
# that same arrival, so sign-off, flat timing and the flow all take it from here. The reference is the
# port register nearest that mean at every corner of the session, with each arrival midway between early
# and late, as the sign-off helper sourced before this file measures them. Before the tree is built it is
# the clock's own edge.
proc port_register_reference {clock ports} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }

  # Arrivals of every register at each corner, in ps: {register {pin PIN CORNER PS ...}}. A clock that
  # is still ideal, as in an early run on the netlist, has none, and its ports count from its edge.
  set measured {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins { dict set measured $pin $corner $time }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict set measured $pin $corner [sta::time_sta_ui $time] }
    }
  }
  if {![dict size $measured]} {
    return [list -clock $clock]
  }

  set wanted {}
  foreach pin [concat [get_fanout -from $ports -flat -endpoints_only] [get_fanin -to $ports -flat -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set wanted [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers {}
  dict for {pin corners} $measured {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $wanted $cell]} continue
    dict set registers $cell [dict merge [list pin $pin] $corners]
  }
  if {![dict size $registers]} {
    error "port_register_reference: no $clock register meets the ports"
  }

  set corners [lsearch -all -inline -not -exact [dict keys [lindex [dict values $registers] 0]] pin]
  foreach corner $corners {
    set sum 0.0
    dict for {cell times} $registers { set sum [expr {$sum + [dict get $times $corner]}] }
    dict set means $corner [expr {$sum / [dict size $registers]}]
  }
  set nearest ""
  foreach cell [lsort [dict keys $registers]] {
    set gap 0.0
    foreach corner $corners {
      set gap [expr {max($gap, abs([dict get $registers $cell $corner] - [dict get $means $corner]))}]
    }
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $cell
      set nearest_gap $gap
    }
  }

  set first [lindex $corners 0]
  set ::port_reference($clock) [list [dict get $means $first] [dict size $registers] $nearest \
    [dict get $registers $nearest $first]]
  return [list -clock $clock -reference_pin [dict get $registers $nearest pin]]
}
