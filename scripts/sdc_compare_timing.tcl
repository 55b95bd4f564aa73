# One side of the comparison of the hand-off constraints with the committed ones: the worst setup and hold
# path of every end that a port starts or ends, with the clock and the port that it counts from, and,
# where the constraints count port delays from a port register's arrival, that register's early and late
# arrival and the mean that it stands for.
set check "sdc compare $::env(LEVEL_TOP) $::env(TIMING_MODE) $::env(TIMING_CORNER)"
source [file dirname [info script]]/read_level.tcl

proc ps {value} { format %.2f $value }

# The committed constraints keep each reference in port_reference: the mean, the number of registers, the
# register nearest the mean and its arrival. Its early and late arrival are read here, as OpenSTA takes
# them for a port delay with that reference pin.
foreach clock [lsort [array names ::port_reference]] {
  lassign $::port_reference($clock) mean count register
  set pin [get_pins $register/CLK]
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "FAIL $check: no rising arrival at [get_full_name $pin]"
    exit 1
  }
  puts [format "REFERENCE %s mean %.2f early %.2f late %.2f registers %d pin %s" $clock $mean $early $late $count \
    [get_full_name $pin]]
}

# Period and uncertainty of each clock, as the session holds them once every file is read
set written [file tempfile written_sdc .sdc]
close $written
write_sdc -no_timestamp $written_sdc
set file [open $written_sdc]
set lines [split [read $file] \n]
close $file
file delete $written_sdc
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup none
  set hold none
  foreach line $lines {
    if {[regexp {^set_clock_uncertainty (-setup |-hold )?([-0-9.e]+) (.+)$} $line -> side value target]
        && [string trim [lindex [string map {\[ "" \] ""} $target] end] "{}"] eq $name} {
      if {$side ne "-hold "} { set setup [format %.2f $value] }
      if {$side ne "-setup "} { set hold [format %.2f $value] }
    }
  }
  puts [format "CLOCK %s period %.2f setup %s hold %s" $name [get_property $clock period] $setup $hold]
}

# Port pairs under set_max_delay -ignore_clock_latency, as the session holds them
set joined [string map [list "\\\n" " "] [join $lines \n]]
set unlatched {}
foreach line [split $joined \n] {
  set line [regsub -all {\s+} $line " "]
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{?([^\]\}]+)\}?\] -to \[get_ports \{?([^\]\}]+)\}?\] } \
      $line -> from to]} {
    dict set unlatched [list $from $to] 1
  }
}

# Input ports whose delay counts from a reference pin (the sign-off helper records them)
set referenced {}
if {[info exists ::clock_arrival::referenced]} {
  foreach pin [dict keys $::clock_arrival::referenced] { dict set referenced [get_full_name $pin] 1 }
}

# END DIRECTION CHECK ENDPOINT PORT CLOCK REFERENCED SLACK THROUGH UNLATCHED: the worst path to each end
# from an input, and to each output. THROUGH is the input port where that path runs from an input port
# to an output port, else "-"; UNLATCHED is 1 where set_max_delay -ignore_clock_latency bounds that pair.
set ends 0
foreach {side name} {max setup min hold} {
  foreach {direction filter} [list in [list -from [all_inputs]] out [list -to [all_outputs]]] {
    foreach path [find_timing_paths -path_delay $side {*}$filter -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set start [get_property $path startpoint]
      if {$direction eq "in"} {
        set port [get_full_name $start]
        set clock [get_property $path startpoint_clock]
        set reference [dict exists $referenced $port]
      } else {
        set port $endpoint
        set clock [get_property $path endpoint_clock]
        set reference 1
      }
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set through -
      set unlatched_pair 0
      if {[get_property $start is_port] && [get_property [get_property $path endpoint] is_port]} {
        set through [get_full_name $start]
        set unlatched_pair [dict exists $unlatched [list $through $endpoint]]
      }
      puts "END $direction $name $endpoint $port $clock $reference [ps [get_property $path slack]] $through $unlatched_pair"
      incr ends
    }
  }
}
if {!$ends} {
  puts "FAIL $check: no port path"
  exit 1
}
puts "DONE $check: $ends ends"
