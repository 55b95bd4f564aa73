# Reference of the top's port budgets

# The port delays count from the mean clock arrival at the top's registers of the clock, every register
# that the clock's tree reaches at the top (the slices' registers lie inside their partition and are not
# among them), each arrival taken midway between early and late. The integration notes ask the
# neighbouring blocks to clock their registers at that mean, and sign-off, flat timing and the flow all
# take it from here. The sign-off helper, sourced before this file, chooses the register nearest the mean
# at every corner of the session as the reference pin; before the tree is built the reference is the
# clock's own edge. This file keeps, for the hand-off and its comparison, the mean at the session's first
# corner, the number of registers, the chosen register and its arrival.
proc mean_arrival_reference {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] < 4} {
    return $words
  }
  set reference [get_full_name [get_cells -of_objects [lindex $words 3]]]

  # Arrivals of every register at each corner, in ps: {register {CORNER PS ...}}
  set measured {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins { dict set measured [get_full_name [get_cells -of_objects $pin]] $corner $time }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set measured [get_full_name [get_cells -of_objects $pin]] $corner [sta::time_sta_ui $time]
      }
    }
  }
  if {![dict exists $measured $reference]} {
    error "mean_arrival_reference: the chosen register $reference has no $clock arrival"
  }

  set first [lindex [dict keys [dict get $measured $reference]] 0]
  set sum 0.0
  dict for {cell times} $measured { set sum [expr {$sum + [dict get $times $first]}] }
  set ::port_reference($clock) [list [expr {$sum / [dict size $measured]}] [dict size $measured] $reference \
    [dict get $measured $reference $first]]
  return $words
}
