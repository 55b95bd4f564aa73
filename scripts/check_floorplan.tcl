# Holds a level's placed or final layout and its flow settings to the floorplan and scan targets
set level $::env(CHECK_LEVEL)
source flow/settings/$level.tcl
foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_LEFS)] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Routing layers of the flow and of the pins
set layer_limit [dict get {rco_slice M6 riez_rco M7} $level]
result routing_layers [expr {$max_routing_layer eq $layer_limit}] "flow routes up to $max_routing_layer, limit $layer_limit"
set limit_level [[[ord::get_db_tech] findLayer $layer_limit] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
      } elseif {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $layer_limit [lrange $high_pins 0 4]"
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq $grid_pin_layer}] "supply pins on $supply_layers, planned $grid_pin_layer"

# A final DEF is read whole, wires included. OpenROAD has no shape iterator over a routed wire, so the
# wires are walked with its wire decoder, and a net counts once any segment, rectangle or via of it
# reaches above the limit.
set high_nets {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
set drawn [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode in $drawn} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $limit_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
result wire_layers [expr {[llength $high_nets] == 0}] \
  "[llength $high_nets] of $routed_nets routed signal nets reach above $layer_limit [lrange $high_nets 0 4]"

# Utilization: cells, taps and macros over the core. Fill is left out of a final layout, since it takes
# every gap in the rows.
set cell_area 0.0
set fill_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill_count
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
if {$level eq "rco_slice"} {
  set used [expr {100.0 * $cell_area / $core_area}]
  result utilization [expr {abs($used - $utilization) <= 3.0}] \
    [format "%.1f%% of the core, target %s%% within 3 points (%d fill cells left out)" $used $utilization $fill_count]
}

# Port patterns name bus bits as in get_ports, so their brackets are literal here.
proc port_pattern {pattern} { string map {[ \\[ ] \\]} $pattern }

# Pins on the long edges, none on the short ones, each group on its own side within the middle span
set on_sides {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
    set side short
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  dict lappend on_sides $side $name
  set wanted ""
  foreach pattern [concat $north_pins $clock_pin] { if {[string match [port_pattern $pattern] $name]} { set wanted north } }
  foreach pattern $south_pins { if {[string match [port_pattern $pattern] $name]} { set wanted south } }
  set middle [expr {abs([microns [$box xCenter]] - $die_width / 2) <= $pin_span / 2 + 1.0}]
  if {$side ne $wanted || !$middle} { lappend misplaced "$name ($side)" }
}
foreach side {north south short inside} {
  if {![dict exists $on_sides $side]} { dict set on_sides $side {} }
}
result short_edges [expr {[llength [dict get $on_sides short]] == 0}] \
  "[llength [dict get $on_sides short]] pins on the east and west edges [lrange [dict get $on_sides short] 0 4]"
result pin_sides [expr {[llength $misplaced] == 0 && [llength [dict get $on_sides north]] > 0}] \
  "[llength [dict get $on_sides north]] north, [llength [dict get $on_sides south]] south, misplaced: [lrange $misplaced 0 4]"

# Macros: inside the die, on the M4 track grid, and for the slice's SRAMs the two columns of each side
# facing each other across the channel
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box yMin] % round(0.048 * $dbu) == 0}]
  result macro_place [expr {$inside && $on_grid && [$inst isFixed]}] "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]], fixed [$inst isFixed]"
}

if {$level eq "rco_slice"} {
  set found 0
  foreach side {arrival sorted} pattern [list $arrival_pattern $sorted_pattern] {
    set columns {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $sram_master || ![string match $pattern [$inst getName]]} continue
      incr found
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set xs [lsort -integer [dict keys $columns]]
    if {[llength $xs] != 2} {
      result sram_columns 0 "$side SRAMs stand in [llength $xs] columns, not two"
      continue
    }
    set left [dict get $columns [lindex $xs 0]]
    set right [dict get $columns [lindex $xs 1]]
    set faces 1
    foreach inst $left { if {[$inst getOrient] ne "MY"} { set faces 0 } }
    foreach inst $right { if {[$inst getOrient] ne "R0"} { set faces 0 } }
    set channel [microns [expr {[lindex $xs 1] - [[[lindex $left 0] getBBox] xMax]}]]
    set west [expr {[microns [lindex $xs 1]] < $die_width / 2}]
    set expected_west [expr {$side eq "arrival"}]
    result sram_columns [expr {$faces && $channel <= 12.5 && [llength $left] == 2 && [llength $right] == 2 && $west == $expected_west}] \
      [format "%s: west column %s, east column %s, pins face across %.2f um, on the %s side" $side \
         [lsort -unique [lmap inst $left { $inst getOrient }]] [lsort -unique [lmap inst $right { $inst getOrient }]] \
         $channel [expr {$west ? "west" : "east"}]]
  }
  result sram_count [expr {$found == 8}] "$found SRAMs found as arrival or sorted"

  # Keep-outs: no cell within the halo of an SRAM
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set halo [expr {round(($sram_halo - 0.01) * $dbu)}]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend intruders [$inst getName]
      }
    }
  }
  result keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $sram_halo um of an SRAM [lrange $intruders 0 4]"
}

# Gaps between slices, and the slices in one row
if {$level eq "riez_rco"} {
  set slices [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] $inst }]]
  set widest 0.0
  set rows [lsort -unique [lmap entry $slices { [[lindex $entry 1] getBBox] yMin }]]
  for {set i 1} {$i < [llength $slices]} {incr i} {
    set gap [microns [expr {[lindex $slices $i 0] - [[[lindex $slices $i-1 1] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  result slice_row [expr {[llength $slices] == 8 && [llength $rows] == 1}] "[llength $slices] slices in [llength $rows] rows"
  result slice_gaps [expr {$widest <= 12.0}] [format "widest gap %.2f um, limit 12" $widest]
}

# Scan chains: from scan_in[c] through SI and QN, across buffers and inverters (clock inverters among
# them, which timing repair also uses on data), to scan_out[c]
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        # A slice chain, checked at its own level, leads from scan_in[k] to scan_out[k].
        set out [$inst findITerm "scan_out\[$index\]"]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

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

# A spare flop whose clock pin is still tied is unused and belongs to no chain. Once a metal change gives
# it a clock, it must be stitched like any other flop.
set spare_prefix spare_
set scan_flops {}
set unused_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]] && [clock_port [$inst findITerm CLK]] eq ""} {
    incr unused_spares
    continue
  }
  lappend scan_flops [$inst getName]
}
set stitched {}
set lengths {}
set domains {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set chain_clocks {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] links)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $item" }
      if {[regexp $sync_first_stage $last]} { lappend chain_faults "chain $chain ends on the first stage $last" }
      break
    }
    set name [$item getName]
    if {[regexp $sync_first_stage $last] && $name ne [regsub $sync_first_stage $last $sync_second_stage]} {
      lappend chain_faults "synchronizer $last is not followed by its second stage"
    }
    if {$name in $stitched} {
      lappend chain_faults "$name is stitched twice"
      break
    }
    lappend stitched $name
    lappend chain_clocks [clock_port [$item findITerm CLK]]
    incr length
    set last $name
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain ends at $name without an output"
      break
    }
  }
  set chain_clocks [lsort -unique $chain_clocks]
  if {[llength $chain_clocks] > 1} { lappend chain_faults "chain $chain mixes the clocks $chain_clocks" }
  lappend lengths $length
  lappend domains [lindex $chain_clocks 0]
}
set missing [expr {[llength $scan_flops] - [llength $stitched]}]

# At the top, the flops of the other clock fill a chain of their own, whatever its length, and the
# other chains must be balanced.
set balanced_lengths $lengths
if {[info exists scan_apart_clock]} {
  set apart [lsearch -all -exact $domains $scan_apart_clock]
  if {[llength $apart] != 1} {
    lappend chain_faults "the $scan_apart_clock flops fill [llength $apart] chains, not one"
  } else {
    set balanced_lengths [lreplace $lengths $apart $apart]
  }
}
set balanced [expr {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$balanced_lengths 0] - [tcl::mathfunc::min {*}$balanced_lengths] <= 2}]
result scan_chains [expr {[llength $chain_faults] == 0 && $missing == 0 && [llength $scan_flops] > 0 && $balanced}] \
  "lengths $lengths, clocks [lsort -unique $domains], [llength $scan_flops] scan flops, $missing not stitched, $unused_spares unused spare flops exempt, faults: [lrange $chain_faults 0 3]"

# Every flop is a scan flop
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
result scan_flops [expr {[llength $plain] == 0}] "[llength $plain] flops without scan [lrange $plain 0 4]"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
