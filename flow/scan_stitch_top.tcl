# Scan stitching of the top by location after global placement
set checkpoint 6_global_place
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The clock port that a flop's clock pin traces back to, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The scan input of a slice that a net feeds, straight or through buffers that placement added
proc slice_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { return $iterm }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return NULL
}

# Buffers that placement put between a slice output and its pin, removed. Returns the pin's net.
proc remove_buffers_to_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "[$net getName] does not lead to a scan_out pin through buffers alone"
    }
    set next [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    set net $next
  }
  return $net
}

proc center {object} {
  global dbu
  set box [$object getBBox]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# A flop's output net, made when the flop drives nothing yet
proc output_net {flop} {
  global block
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]__qn"]
    $output connect $net
  }
  return $net
}

# A buffer from a chain's last flop to the net of its scan_out pin, placed at the pin
proc drive_scan_out {chain from_net to_net} {
  global block db scan_out_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set core [$block getCoreArea]
  set pin_y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation [$pin_box xCenter] $pin_y
  $buffer setPlacementStatus PLACED
}

# Units in bands of scan_band from the band farthest from the target to the nearest, each band run
# alternately east and west so that the last one runs towards the target.
proc order_towards {units target} {
  global scan_band
  lassign $target target_x target_y
  set bands {}
  set sum 0.0
  foreach unit $units {
    lassign $unit x y
    dict lappend bands [expr {int(floor($y / $scan_band))}] $unit
    set sum [expr {$sum + $x}]
  }
  set eastward [expr {[llength $units] == 0 || $target_x >= $sum / [llength $units]}]
  set distances {}
  foreach key [dict keys $bands] { lappend distances [list $key [expr {abs(($key + 0.5) * $scan_band - $target_y)}]] }
  set ordered {}
  set remaining [llength $distances]
  foreach entry [lsort -real -decreasing -index 1 $distances] {
    incr remaining -1
    set ascending [expr {$remaining % 2 == 0 ? $eastward : !$eastward}]
    set band [lsort -real -index 0 [dict get $bands [lindex $entry 0]]]
    if {!$ascending} { set band [lreverse $band] }
    lappend ordered {*}$band
  }
  return $ordered
}

# Chain units: a flop, or the two stages of a synchronizer in order, so that no chain ends on a first
# stage. Units are kept by clock port, since chains never mix clock domains.
set units [dict create $scan_clock {} $scan_apart_clock {}]
set seconds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} { error "scan flop $name is clocked from '$clock'" }
  if {[regexp $sync_first_stage $name]} {
    set second_name [regsub $sync_first_stage $name $sync_second_stage]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} { error "synchronizer stage $name has no second stage $second_name" }
    lappend seconds $second_name
    set members [list $inst $second]
  } else {
    set members [list $inst]
  }
  dict lappend units $clock [list {*}[center $inst] $members]
}
dict for {clock list} $units {
  dict set units $clock [lmap unit $list {
    if {[[lindex $unit 2 0] getName] in $seconds} continue
    set unit
  }]
}

# The nearest lone flop to a point, taken out of the core units
proc take_nearest {point} {
  global core_units
  lassign $point pin_x pin_y
  set best -1
  set best_distance 0.0
  for {set i 0} {$i < [llength $core_units]} {incr i} {
    lassign [lindex $core_units $i] x y members
    if {[llength $members] != 1} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set flop [lindex $core_units $best 2 0]
  set core_units [lreplace $core_units $best $best]
  return $flop
}

# Slice chains of each top chain. Chain c enters slice c/2 at chain 2(c%2) and leaves it after the next
# one, and chain 14 runs through all four chains of slice 7.
set slice_chains [expr {$scan_chains - 1}]
set core_units [dict get $units $scan_clock]
set links {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set slice_input [slice_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$slice_input eq "NULL"} { error "scan_in\[$chain\] feeds no slice chain" }
  set slice [$slice_input getInst]
  regexp {\[(\d+)\]} [[$slice_input getMTerm] getName] -> first
  set last [expr {$chain == $slice_chains - 1 ? 3 : $first + 1}]
  set slice_output [$slice findITerm "scan_out\[$last\]"]
  if {[$slice_output getNet] eq "NULL"} { error "scan_out\[$last\] of [$slice getName] is not connected" }
  lappend links [list $slice_input $slice_output $first $last]
}

# Each slice chain keeps the scan_in pin that the RTL gives it, so the slices' inputs are the same in
# the RTL and the layout. The top's flops follow the slice: the link that leaves the slice starts on a
# flop next to its scan output, and the chain reaches scan_out from a flop next to that pin.
set ends {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  lassign [lindex $links $chain] slice_input slice_output
  set exit_slice [take_nearest [center $slice_output]]
  set exit_port [take_nearest [center [$block findBTerm "scan_out\[$chain\]"]]]
  lappend ends [list $exit_slice $exit_port]
}

# The other core flops, sorted west to east and cut into chains of equal length, so that the chains of
# the western slices take the western flops
set flops 0
foreach unit $core_units { incr flops [llength [lindex $unit 2]] }
set strips {}
set strip {}
set count 0
foreach unit [lsort -real -index 0 $core_units] {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= round(double($flops) * ([llength $strips] + 1) / $slice_chains) && [llength $strips] < $slice_chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

# Chains 0 to 14: scan_in[c], the slice chains, the exit flop, the strip's flops ending next to the
# scan_out pin, the port's flop, and scan_out[c]
set chain 0
foreach strip $strips link $links end $ends {
  lassign $link slice_input slice_output first last
  lassign $end exit_slice exit_port
  set slice [$slice_input getInst]
  set port_center [center [$block findBTerm "scan_out\[$chain\]"]]

  set slice_net [$slice_output getNet]
  set port_net [remove_buffers_to_port $slice_net]
  set link_net [odb::dbNet_create $block "scan_link_$chain"]
  $slice_output disconnect
  if {$slice_net ne $port_net} { odb::dbNet_destroy $slice_net }
  $slice_output connect $link_net
  [$exit_slice findITerm SI] connect $link_net
  set previous [output_net $exit_slice]
  set length 1

  set ordered [concat [order_towards $strip $port_center] [list [list 0 0 [list $exit_port]]]]
  foreach unit $ordered {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      incr length
    }
  }
  drive_scan_out $chain $previous $port_net
  puts "scan chain $chain: $length flops, through [$slice getName] chains $first to $last"
  incr chain
}

# Chain 15 holds the hclk flops alone
set port_in [$block findBTerm "scan_in\[$chain\]"]
set previous [$port_in getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
  $port_in connect $previous
}
set length 0
foreach unit [order_towards [dict get $units $scan_apart_clock] [center [$block findBTerm "scan_out\[$chain\]"]]] {
  foreach flop [lindex $unit 2] {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    incr length
  }
}
set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
foreach iterm [$out_net getITerms] {
  set driver [$iterm getInst]
  $iterm disconnect
  if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
}
drive_scan_out $chain $previous $out_net
puts "scan chain $chain: $length flops on $scan_apart_clock"

set grid_only 1
source flow/check_supply.tcl
write_db $build/7_scan_stitch.odb
write_def $build/7_scan_stitch.def
write_verilog -remove_cells {TAPCELL*} $build/7_scan_stitch.v
