# Scan stitching by location after global placement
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

# Buffers left without a load once a slice input has moved, back towards the port
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Chain units: a flop, or the two stages of a synchronizer in order, so that no chain ends on a first stage.
# Chains hold the flops of the scan clock alone, since they never mix clock domains.
set units {}
set seconds {}
set apart {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_port [$inst findITerm CLK]] ne $scan_clock} {
    lappend apart $inst
    continue
  }
  if {[regexp $sync_first_stage $name]} {
    set second_name [regsub $sync_first_stage $name $sync_second_stage]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} { error "synchronizer stage $name has no second stage $second_name" }
    lappend seconds $second_name
    set members [list $inst $second]
  } else {
    set members [list $inst]
  }
  set box [$inst getBBox]
  lappend units [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] $members]
}
set units [lmap unit $units {
  if {[[lindex $unit 2 0] getName] in $seconds} continue
  set unit
}]

# Units sorted west to east and cut into chains of equal length. Each chain then runs through its strip
# in bands from north to south, alternately east and west, so that its links stay short.
set flops 0
foreach unit $units { incr flops [llength [lindex $unit 2]] }
set per_chain [expr {int(ceil(double($flops) / $scan_chains))}]
set strips {}
set strip {}
set count 0
foreach unit [lsort -real -index 0 $units] {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $per_chain * ([llength $strips] + 1) && [llength $strips] < $scan_chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

set chain 0
foreach strip $strips {
  set ordered {}
  foreach unit $strip {
    set band [expr {int(($die_height - [lindex $unit 1]) / $scan_band)}]
    set x [lindex $unit 0]
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] [lindex $unit 2]]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # scan_in[c], then SI from the QN of the flop before
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  set slice_input [slice_scan_input $previous]
  set length 0
  foreach entry $ordered {
    foreach flop [lindex $entry 2] {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]__qn"]
        $output connect $previous
      }
      incr length
    }
  }

  # At the top the chain goes on into the slice chain that the port fed. In the slice a buffer drives
  # scan_out[c] in place of the tie cell.
  if {$level eq "riez_rco"} {
    if {$slice_input eq "NULL"} { error "scan_in\[$chain\] feeds no slice chain" }
    set fed [$slice_input getNet]
    $slice_input disconnect
    $slice_input connect $previous
    remove_unloaded_buffers $fed
    puts "scan chain $chain: $length flops, then [[$slice_input getInst] getName]/[[$slice_input getMTerm] getName]"
    incr chain
    continue
  }
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [$port_out getBBox]
  set pin_y [expr {min(max([$pin_box yCenter], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation [$pin_box xCenter] $pin_y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: $length flops"
  incr chain
}

# Flops of other clocks stay off the chains, with SI held low.
if {[llength $apart]} {
  set low [odb::dbInst_create $block [$db findMaster $scan_tie_low] scan_apart_tie]
  set low_net [odb::dbNet_create $block scan_apart_low]
  [$low findITerm L] connect $low_net
  set box [[lindex $apart 0] getBBox]
  $low setLocation [$box xMin] [$box yMin]
  $low setPlacementStatus PLACED
  foreach inst $apart { [$inst findITerm SI] connect $low_net }
  puts "scan: [llength $apart] flops on other clocks than $scan_clock are left off the chains"
}

set grid_only 1
source flow/check_supply.tcl
write_db $build/7_scan_stitch.odb
write_def $build/7_scan_stitch.def
write_verilog -remove_cells {TAPCELL*} $build/7_scan_stitch.v
