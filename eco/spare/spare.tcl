# Spare cells on a routed level: groups of spares placed where the level's logic lies, with every start
# cell locked, their inputs tied, the tie nets routed incrementally and fill placed again
source eco/eco.tcl
set dbu [$block getDefUnits]

# Group contents: kind, cell function and count. Inputs of the first set are tied low, the rest high.
set group_kinds {
  inv INVx1 2  nand2 NAND2x1 2  nor2 NOR2x1 2  and2 AND2x2 1  or2 OR2x2 1  ao21 AO21x1 1  oa21 OA21x2 1
  xor2 XOR2x1 1  buf BUFx12f 1  hold HB1xp67 1  flop SDFHx1 2  flopx2 SDFHx2 1  tielo TIELOx1 1  tiehi TIEHIx1 1
}
set tied_low {inv xor2 buf hold flop flopx2}

# Start: fill out, timing and the start's cells
remove_fillers
write_def $build/start.def
eco_extract
stage_report spare_before
eco_snapshot $build/start.cells
set clock_network [eco_clock_network]
set macros [eco_macros]

# Logic cells of the level: every counted cell, with its centre and its name without escapes
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set logic {}
foreach inst [$block getInsts] {
  if {![eco_counted $inst]} continue
  lappend logic [string map {\\ {}} [$inst getName]] {*}[cell_centre $inst]
}
puts "spare: [expr {[llength $logic] / 3}] logic cells"

# Each kind takes the threshold that most of the level's cells of its function have, RVT where none.
# Both tie cells count as one function.
proc cell_family {name} {
  regexp {^([A-Z]+[0-9]*)x} $name -> family
  regsub {^TIE(HI|LO)$} $family TIE
}
set thresholds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([A-Z]+[0-9]*x.*)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> function vt]} {
    dict incr thresholds "[cell_family $function] $vt"
  }
}
proc kind_master {function} {
  global thresholds
  set family [cell_family $function]
  set best R
  set most 0
  foreach vt {R L SL} {
    set count [expr {[dict exists $thresholds "$family $vt"] ? [dict get $thresholds "$family $vt"] : 0}]
    if {$count > $most} { set best $vt; set most $count }
  }
  return ${function}_ASAP7_75t_$best
}

# Cells whose name matches one of the patterns, inside a box {xmin ymin xmax ymax}
proc matching_cells {patterns {box {-1e12 -1e12 1e12 1e12}}} {
  global logic
  lassign $box xmin ymin xmax ymax
  set cells {}
  foreach {name x y} $logic {
    if {$x < $xmin || $x > $xmax || $y < $ymin || $y > $ymax} continue
    foreach pattern $patterns {
      if {[regexp $pattern $name]} { lappend cells [list $x $y]; break }
    }
  }
  return $cells
}

# Box of the macros whose names match a pattern
proc macro_box {pattern} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Slice: a unit's registers cut into columns of equal count and each column into rows, a group at the
# median of each part
proc unit_groups {patterns columns rows {box {-1e12 -1e12 1e12 1e12}}} {
  set cells [lsort -integer -index 0 [matching_cells $patterns $box]]
  if {[llength $cells] < $columns * $rows} { error "spare: [llength $cells] cells match $patterns" }
  set places {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $cells] / $columns}]
    set last [expr {($column + 1) * [llength $cells] / $columns - 1}]
    set part [lsort -integer -index 1 [lrange $cells $first $last]]
    for {set row 0} {$row < $rows} {incr row} {
      set piece [lrange $part [expr {$row * [llength $part] / $rows}] [expr {($row + 1) * [llength $part] / $rows - 1}]]
      lappend places [list [median [lmap cell $piece { lindex $cell 0 }]] [median [lmap cell $piece { lindex $cell 1 }]]]
    }
  }
  return $places
}

# Top: groups spaced evenly along a span of a corridor, on the corridor's middle row
proc span_groups {from to count y} {
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [list [expr {int($from + ($index + 0.5) * ($to - $from) / $count)}] $y]
  }
  return $places
}

proc percentile {values share} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}

set places {}
if {$level eq "rco_slice"} {
  # The SRAM channels hold the interface flops and hold buffers of each side, and the band between the
  # sides the bucket counters, scan and pointer muxes.
  set west [macro_box $arrival_pattern]
  set east [macro_box $sorted_pattern]
  set band [list [lindex $west 2] -1e12 [lindex $east 0] 1e12]
  lappend places {*}[unit_groups {{^u_intake\.}} 2 2]
  lappend places {*}[unit_groups {{^u_scatter\.}} 2 2 $band]
  lappend places {*}[unit_groups {{^u_input_buffer\.}} 1 1]
  lappend places {*}[unit_groups {{^u_emitter\.}} 2 1]
  lappend places {*}[unit_groups {{.}} 1 2 $west]
  lappend places {*}[unit_groups {{.}} 1 2 $east]
} else {
  # Corridors from the rows: below and above the slices
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set corridors [dict create north {} south {}]
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    dict lappend corridors [expr {$y > $die_middle ? "north" : "south"}] $y [[$row getBBox] yMax]
  }
  # corridor: span patterns, groups in the span, groups west and east of it, and the control units that
  # get groups of their own over them, with their counts. The queues and launch FIFOs, which are most of
  # a span's cells, spread the span's groups evenly, so the AHB slave, the launch ports and the launch
  # arbiter's owner registers, where control fixes are likeliest, get groups of their own. A fix that
  # reads an owner register then adds little wire to its output, which lies on the top's worst paths.
  set corridor_plan {
    north {{^u_ahb_slave\.} {^g_port\[\d+\]\.} {^g_slice\[\d+\]\.u_queue\.} {^u_config_receive\.}} 10 4 3
      {{{^u_ahb_slave\.} {^u_config_receive\.}} 2}
    south {{^u_launch_arbiter\.} {^g_launch\[\d+\]\.} {^g_slice\[\d+\]\.u_launch_fifo\.}} 4 3 3
      {{{^u_launch_arbiter\.} {^g_launch\[\d+\]\.}} 2 {{^u_launch_arbiter\.owner}} 2}
  }
  foreach {corridor patterns middle west east focus} $corridor_plan {
    set ys [dict get $corridors $corridor]
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set y [expr {($ymin + $ymax) / 2 / $row_height * $row_height}]
    set box [list -1e12 $ymin 1e12 $ymax]
    set xs [lmap cell [matching_cells $patterns $box] { lindex $cell 0 }]
    set span_from [percentile $xs 0.05]
    set span_to [percentile $xs 0.95]
    set all [lmap cell [matching_cells {{.}} $box] { lindex $cell 0 }]
    set corridor_from [tcl::mathfunc::min {*}$all]
    set corridor_to [tcl::mathfunc::max {*}$all]
    puts [format "spare: %s corridor, logic %.1f to %.1f um, mid-strip span %.1f to %.1f um" $corridor \
      [expr {double($corridor_from) / $dbu}] [expr {double($corridor_to) / $dbu}] \
      [expr {double($span_from) / $dbu}] [expr {double($span_to) / $dbu}]]
    lappend places {*}[span_groups $corridor_from $span_from $west $y]
    lappend places {*}[span_groups $span_from $span_to $middle $y]
    lappend places {*}[span_groups $span_to $corridor_to $east $y]
    foreach {units count} $focus {
      lappend places {*}[unit_groups $units $count 1 $box]
    }
  }
}

# Lock every start cell, so that legalization places the spares around them
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Groups: cells side by side in three rows about the group's place, so that legalization moves them little
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set spares {}
set group 0
foreach place $places {
  set tag [format g%02d $group]
  lassign $place x y
  set column 0
  set offsets {0 0 0}
  set lo [odb::dbNet_create $block spare_${tag}_lo]
  set hi [odb::dbNet_create $block spare_${tag}_hi]
  foreach {kind function count} $group_kinds {
    set master [$db findMaster [kind_master $function]]
    if {$master eq "NULL"} { error "spare: no cell [kind_master $function]" }
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind in {tielo tiehi} ? "spare_${tag}_$kind" : "spare_${tag}_${kind}_$index"}]
      set inst [odb::dbInst_create $block $master $name]
      set row [expr {$column % 3}]
      $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + ($row - 1) * $row_height}]
      lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
      incr column
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$kind eq "tielo"} { $iterm connect $lo }
          if {$kind eq "tiehi"} { $iterm connect $hi }
        } elseif {$kind in $tied_low} {
          $iterm connect $lo
        } else {
          $iterm connect $hi
        }
      }
      $inst setDoNotTouch 1
      lappend spares [list $inst $tag $kind]
    }
  }
  $lo setDoNotTouch 1
  $hi setDoNotTouch 1
  puts [format "spare: group %s at %.2f %.2f um" $tag [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr group
}
puts "spare: [llength $spares] spare cells in $group groups"

# Legalize the spares alone, then give the start cells their own status back
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
set changes [eco_changes $build/start.cells]
eco_print_changes spare $changes
foreach kind {moved removed resized vt_swapped} {
  if {[dict get $changes $kind]} { error "spare: [dict get $changes $kind] start cells $kind" }
}
if {[dict get $changes added] != [llength $spares]} { error "spare: [dict get $changes added] cells added, not [llength $spares]" }

# Tie nets
global_connect

# Scan balance at the top. The floorplan check holds the top's own registers on the core_clk chains within
# two of each other. The launch revision's four core_clk registers joined chain 8 (860 against 856 on most
# others), so here the last register of the longest chain moves to the end of the nearest chain that holds
# the fewest, until the chains lie within two. The chains end side by side at the scan ports in the north
# corridor's mid-strip, so a moved register lies near the end of the chain that it joins. It takes its scan
# link along, with the link's hold buffers, and the register before it then drives its chain's path to the
# port. The scan enable is free in this stage's timing, so the new links are timed for hold and setup with
# the rest, and each one's worst paths are reported at the end. Chain 14 runs through slice 7 and is already
# the longest, so it takes none, and the hclk registers fill a chain of their own.
proc spare_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $held
}
# The clock port that a register's clock pin traces back to, through clock gates and buffers
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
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
# The first pin of a register's scan link: back from its scan input through buffers and inverters to the
# pin on the net that the register before it drives
proc spare_link_head {pin} {
  for {set step 0} {$step < 100} {incr step} {
    set driver NULL
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { error "spare: the scan link of [[$pin getInst] getName] has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $pin }
    set pin NULL
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set pin $iterm } }
    if {$pin eq "NULL"} { error "spare: the scan link through [$inst getName] has no input" }
  }
  error "spare: a scan link runs through more than 100 cells"
}
# Chains traced back from each scan_out port: port, the top's registers from the last to the first, and
# the pin on the last register's output net that leads to the port
proc spare_chains {} {
  global block
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set registers {}
    set tail_load NULL
    set load $bterm
    set net [$bterm getNet]
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set driver NULL
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![llength $registers]} { set tail_load $load }
        lappend registers $inst
        set load [$inst findITerm SI]
      } elseif {[$inst isBlock]} {
        set load [$inst findITerm [string map {scan_out scan_in} [[$driver getMTerm] getName]]]
      } else {
        set load NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set load $iterm }
        }
        if {$load eq "NULL"} break
      }
      set net [$load getNet]
    }
    lappend chains [list $index $registers $tail_load]
  }
  return [lsort -integer -index 0 $chains]
}
set balance_nets {}
set balance_moves {}
if {$level eq "riez_rco"} {
  set lengths_before {}
  for {set move 0} {1} {incr move} {
    set core {}
    foreach chain [spare_chains] {
      lassign $chain index registers tail_load
      if {$move == 0} { lappend lengths_before [llength $registers] }
      if {[llength $registers] && [spare_clock_port [lindex $registers 0]] eq "core_clk"} { lappend core $chain }
    }
    set counts [lmap chain $core { llength [lindex $chain 1] }]
    set fewest [tcl::mathfunc::min {*}$counts]
    set most [tcl::mathfunc::max {*}$counts]
    if {$most - $fewest <= 2} break
    if {$move >= 8} { error "spare: the core_clk chains still hold $fewest to $most of the top's registers" }
    set from [lindex $core [lsearch -exact $counts $most]]
    lassign $from from_index from_registers from_load
    lassign $from_registers moved before
    if {[string match *sync.meta* [$before getName]] || [string match *sync.meta* [$moved getName]]} {
      error "spare: chain $from_index would end on a synchronizer's first stage"
    }
    if {![string match *dbITerm* $from_load]} { error "spare: scan_out\[$from_index\] has no buffer" }
    lassign [cell_centre $moved] x y
    set best {}
    foreach chain $core {
      lassign $chain index registers tail_load
      if {$index == 14 || [llength $registers] != $fewest || ![string match *dbITerm* $tail_load]} continue
      lassign [cell_centre [lindex $registers 0]] tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $chain] }
    }
    if {![llength $best]} { error "spare: no chain with the fewest registers takes one" }
    lassign $best distance to
    lassign $to to_index to_registers to_load
    set link_head [spare_link_head [$moved findITerm SI]]
    set from_net [$link_head getNet]
    set to_net [$to_load getNet]
    set moved_net [[$moved findITerm QN] getNet]
    spare_connect $from_load $from_net
    spare_connect $link_head $to_net
    spare_connect $to_load $moved_net
    lappend balance_nets $from_net $to_net $moved_net
    lappend balance_moves [list [$moved getName] $from_index $to_index [[lindex $to_registers 0] getName] $distance]
    puts [format "spare scan: %s moves from the end of chain %d to the end of chain %d, after %s (%.1f um)" \
      [$moved getName] $from_index $to_index [[lindex $to_registers 0] getName] [expr {double($distance) / $dbu}]]
  }
  set lengths_after [lmap chain [spare_chains] { llength [lindex $chain 1] }]
  puts "spare scan: the top's registers on chains 0 to [expr {[llength $lengths_after] - 1}], before: $lengths_before"
  puts "spare scan: after: $lengths_after"
  foreach net [lsort -unique $balance_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

global_route -end_incremental
detailed_route -output_drc $build/spare.drc.rpt -droute_end_iter $route_iterations -verbose 1
eco_check_wiring

# Finish: fill, checks, and the start's clock network and macros
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/check_supply.tcl
drt::check_drc -output_file $build/spare.drc.rpt
eco_check_wiring
if {[file size $build/spare.drc.rpt] > 0} { error "spare: DRC violations in $build/spare.drc.rpt" }
if {[eco_clock_network] ne $clock_network} { error "spare: the clock network changed" }
if {[eco_macros] ne $macros} { error "spare: a macro moved" }

# Hand-off files
write_db $build/spare.odb
write_def $final/$level.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$level.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $final/${level}_$corner.spef
}
write_sdc $final/$level.sdc

# Spare list for the metal change
set report [open $build/spares.rpt w]
puts $report [format "%-28s %-22s %-5s %9s %9s  %s" instance master group x_um y_um ties]
foreach entry $spares {
  lassign $entry inst tag kind
  lassign [$inst getLocation] x y
  set ties {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} continue
    lappend ties "[$mterm getName]=[[$iterm getNet] getName]"
  }
  puts $report [format "%-28s %-22s %-5s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] $tag \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $ties " "]]
}
close $report

# Largest distance from a logic cell to the nearest spare of each kind, along x and y
set kind_places [dict create]
foreach entry $spares {
  lassign $entry inst tag kind
  dict lappend kind_places $kind {*}[cell_centre $inst]
}
dict for {kind points} $kind_places {
  set worst 0
  set worst_cell {}
  foreach {name x y} $logic {
    set nearest inf
    foreach {sx sy} $points {
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest; set worst_cell $name }
  }
  puts [format "spare distance %s: %.1f um, at %s" $kind [expr {double($worst) / $dbu}] $worst_cell]
}

# Utilization of the final database: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "spare utilization: %.1f%% (%.1f of %.1f um2)" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] \
  [expr {$used / $dbu / $dbu}] [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

# Timing after, at both corners
eco_extract
set stage spare
stage_report spare
uplevel #0 source flow/clock_report.tcl

# The moved registers' scan links: the worst path into each one's scan input and into the two chains'
# scan_out ports, at both corners
foreach entry $balance_moves {
  lassign $entry name from to after distance
  foreach corner {slow fast} {
    set slacks {}
    foreach side {max min} {
      foreach pins [list [get_pins "[string map {[ \\[ ] \\]} $name]/SI"] [get_ports "scan_out\\\[$from\\\]"] \
          [get_ports "scan_out\\\[$to\\\]"]] {
        set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $corner] 0]
        if {$path eq ""} { error "spare: no [expr {$side eq "max" ? "setup" : "hold"}] path of the moved register $name at $corner" }
        lappend slacks [format %.1f [get_property $path slack]]
      }
    }
    puts [format "spare scan %s: %s setup %s ps, hold %s ps (scan input, scan_out\[%d\], scan_out\[%d\])" $corner $name \
      [join [lrange $slacks 0 2] /] [join [lrange $slacks 3 5] /] $from $to]
  }
}
