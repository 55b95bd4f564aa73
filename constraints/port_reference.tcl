# Reference of the top's port budgets

# The port delays count from the mean clock arrival at the top's registers of the clock, every register
# that the clock's tree reaches at the top, each arrival taken midway between early and late. The slices'
# registers lie inside their partition and are not among them. The integration notes ask the neighbouring
# blocks to clock their registers at that mean, and sign-off, flat timing and the flow all take it from
# here. The reference pin is the register nearest the mean at every corner of the session. Before the tree
# is built it is the clock's own edge.
#
# Where the session holds the top alone, as sign-off, the flow and the hand-off do, the sign-off helper
# sourced before this file chooses the register, over the same registers. Flat timing also loads the
# slices' netlists, whose registers carry their instance's path (a name with '/'); there the choice is
# made here, by the helper's rule, over the top's registers alone. This file keeps, for the hand-off and
# its comparison, the mean at the session's first corner, the number of registers, the chosen register
# and its arrival.
proc mean_arrival_reference {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }

  # Arrivals of every register at each corner, in ps: {register {pin PIN CORNER PS ...}}. A clock that
  # is still ideal has none, and its ports count from its edge.
  set measured {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        dict set measured [get_full_name [get_cells -of_objects $pin]] pin $pin
        dict set measured [get_full_name [get_cells -of_objects $pin]] $corner $time
      }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set measured [get_full_name [get_cells -of_objects $pin]] pin $pin
      dict for {corner time} $corners {
        dict set measured [get_full_name [get_cells -of_objects $pin]] $corner [sta::time_sta_ui $time]
      }
    }
  }
  if {![dict size $measured]} {
    return [list -clock $clock]
  }

  set top [dict filter $measured script {cell times} { expr {[string first / $cell] < 0} }]
  if {![dict size $top]} {
    error "mean_arrival_reference: no $clock register at the top"
  }
  set corners [lsearch -all -inline -not -exact [dict keys [lindex [dict values $top] 0]] pin]
  foreach corner $corners {
    set sum 0.0
    dict for {cell times} $top { set sum [expr {$sum + [dict get $times $corner]}] }
    dict set means $corner [expr {$sum / [dict size $top]}]
  }

  if {[dict size $top] == [dict size $measured]} {
    set words [at_mean_arrival $clock]
    set reference [get_full_name [get_cells -of_objects [lindex $words 3]]]
  } else {
    set reference ""
    foreach cell [lsort [dict keys $top]] {
      set gap 0.0
      foreach corner $corners {
        set gap [expr {max($gap, abs([dict get $top $cell $corner] - [dict get $means $corner]))}]
      }
      if {$reference eq "" || $gap < $reference_gap} {
        set reference $cell
        set reference_gap $gap
      }
    }
    set words [list -clock $clock -reference_pin [dict get $top $reference pin]]
  }
  if {![dict exists $top $reference]} {
    error "mean_arrival_reference: the chosen register $reference has no $clock arrival"
  }

  set first [lindex $corners 0]
  set ::port_reference($clock) [list [dict get $means $first] [dict size $top] $reference \
    [dict get $top $reference $first]]
  return $words
}
