# core_clk insertion delay and skew of a routed level at one corner, from the propagated arrival at the
# register and SRAM clock pins, midway between early and late, with every derate removed
set corner $::env(CLOCK_CORNER)
set check "clock_tree $::env(LEVEL_TOP) $corner"
source [file dirname [info script]]/read_level.tcl
unset_timing_derate

# Reference of the port budgets, as the constraints chose it
foreach clock [array names ::port_reference] {
  lassign $::port_reference($clock) mean count pin arrival
  puts [format "port registers %s: mean arrival %.1f ps over %d registers, reference %s at %.1f ps" $clock $mean $count $pin $arrival]
}

# Clock gates are left out, since their early clock is not skew between registers.
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set inst [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "FAIL $check: no arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
if {[llength $arrivals] == 0} {
  puts "FAIL $check: no core_clk register found"
  exit 1
}

set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
set ok [expr {$insertion <= $::env(CLOCK_INSERTION_PS) && $skew <= $::env(CLOCK_SKEW_PS)}]
puts [format "%s %s: insertion %.1f ps (at most %s), skew %.1f ps (at most %s), %d clock pins" \
  [expr {$ok ? "PASS" : "FAIL"}] $check $insertion $::env(CLOCK_INSERTION_PS) $skew $::env(CLOCK_SKEW_PS) [llength $arrivals]]
exit [expr {!$ok}]
