# Insertion delay and skew of core_clk at each corner, from the propagated arrival at the register clock
# pins without derates, midway between early and late as sign-off reads it. Sourced at the end of a stage,
# since it leaves the derates off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set report [open $build/$stage.clock.rpt w]
puts $report [format "%-8s %8s %8s %8s %8s %8s %6s  %s" corner min_ps max_ps skew_ps sram_min sram_max flops plan]
foreach corner $corners {
  set flop_times {}
  set sram_times {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    if {[get_property $inst ref_name] eq $sram_master} {
      lappend sram_times [expr {($early + $late) / 2}]
    } else {
      lappend flop_times [expr {($early + $late) / 2}]
    }
  }
  set low [tcl::mathfunc::min {*}$flop_times]
  set high [tcl::mathfunc::max {*}$flop_times]

  # The plan holds for flops and SRAMs together.
  set latest [tcl::mathfunc::max $high {*}$sram_times]
  set spread [expr {$latest - [tcl::mathfunc::min $low {*}$sram_times]}]
  set plan [expr {$latest <= $clock_insertion_target && $spread <= $clock_skew_target ? "met" : "missed"}]
  set line [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f %6d  %s (%.0f/%.0f ps)" $corner $low $high [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] [llength $flop_times] \
    $plan $clock_insertion_target $clock_skew_target]
  puts $report $line
  puts "clock tree $line"
}
close $report
