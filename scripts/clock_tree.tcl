# Insertion delay and skew of each functional clock of a routed level at one corner, from the propagated
# arrival at the register and SRAM clock pins, midway between early and late, with every derate removed
set corner $::env(CLOCK_CORNER)
set check "clock_tree $::env(LEVEL_TOP) $corner"
source [file dirname [info script]]/read_level.tcl
unset_timing_derate

# Reference of the port budgets, as the constraints chose it
foreach clock [array names ::port_reference] {
  lassign $::port_reference($clock) mean count pin arrival
  puts [format "port reference %s: mean arrival %.1f ps over %d registers of the top, reference %s at %.1f ps" $clock $mean $count $pin $arrival]
}

# A clock of the constraints that is not in the list would go unmeasured, so it fails too. A virtual
# clock has no tree.
set names $::env(CLOCK_NAMES)
set failed 0
foreach clock [get_clocks -quiet *] {
  if {![$clock is_virtual] && [get_name $clock] ni $names} {
    puts "FAIL $check [get_name $clock]: a clock of the constraints that CLOCK_NAMES leaves out"
    set failed 1
  }
}

# Each clock against the limits
foreach name $names {
  if {![llength [get_clocks -quiet $name]]} {
    puts "FAIL $check $name: no such clock in the constraints"
    set failed 1
    continue
  }

  # Clock gates are left out, since their early clock is not skew between registers.
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set inst [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  if {[llength $missing]} {
    puts "FAIL $check $name: no arrival at [llength $missing] clock pins, first [lindex $missing 0]"
    set failed 1
    continue
  }
  if {![llength $arrivals]} {
    puts "FAIL $check $name: no register found"
    set failed 1
    continue
  }

  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  set ok [expr {$insertion <= $::env(CLOCK_INSERTION_PS) && $skew <= $::env(CLOCK_SKEW_PS)}]
  puts [format "%s %s %s: insertion %.1f ps (at most %s), skew %.1f ps (at most %s), %d clock pins" \
    [expr {$ok ? "PASS" : "FAIL"}] $check $name $insertion $::env(CLOCK_INSERTION_PS) $skew $::env(CLOCK_SKEW_PS) \
    [llength $arrivals]]
  if {!$ok} { set failed 1 }
}
exit $failed
