# Launch port mask: the changed cones of the revision's synthesized netlist laid into the routed
# 1.15 GHz top, new cells beside their loads with every other cell locked, and an incremental route
source eco/eco.tcl
set eco_change_limit_pct 1.0
set prefix launch_eco
# A new gate takes over a cell left without a load of its kind within this distance of its place.
set reuse_reach_um 10

# Top registers of each scan chain, counted back from its scan_out pin through buffers and, at a slice,
# on from the slice's scan input of the same number
proc scan_chain_lengths {} {
  global block
  set lengths {}
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend names [$bterm getName] }
  }
  foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    set count 0
    set net [$bterm getNet]
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr count
        set net [[$inst findITerm SI] getNet]
      } elseif {[$inst isBlock]} {
        set pin [string map {scan_out scan_in} [[$driver getMTerm] getName]]
        set net [[$inst findITerm $pin] getNet]
      } else {
        set net NULL
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
        }
      }
    }
    lappend lengths [$bterm getName] $count
  }
  return $lengths
}

# Start: fill out, parasitics, the start's cells, clock network and failing ends
remove_fillers
eco_extract
eco_snapshot $build/start.cells
stage_report eco_before
eco_failing_ends before
set clock_network [eco_clock_network]
set macros [eco_macros]
set chains_before [scan_chain_lengths]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/start.v

# Patch from the two netlists
exec $::env(PYTHON_EXE) eco/launch/patch_cones.py --layout $build/start.v --synth $::env(LAUNCH_SYNTH) \
  --lib {*}$::env(FLOW_SLOW_LIBS) --tcl $build/patch.tcl --report $build/patch.rpt --prefix $prefix \
  --scan scan_out* u_slice*/scan_in* >@ stdout 2>@ stderr

global_route -start_incremental
source $build/patch.tcl
puts "eco patch: [llength $patch_added] cells added, [llength $patch_reused] cells left without a load reused, [llength $patch_flops] registers added, [llength $patch_joined] pins joined"

# Cells that the joins left without a load are taken out of the netlist, and so are nets left without a
# pin. They keep their places for now, since a new cell of their kind close by takes one over.
proc launch_sweep {nets} {
  global block
  set dead {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[catch { $net getName }]} continue
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [$inst isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} continue
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set other [$iterm getNet]
        if {[llength [$other getBTerms]]} { set live 1 }
        foreach load [$other getITerms] {
          if {![$load isOutputSignal]} { set live 1 }
        }
      }
      if {$live} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {![$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
        $iterm disconnect
      }
      lappend dead $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  return $dead
}
set dead [launch_sweep $patch_old_nets]
puts "eco sweep: [llength $dead] cells left without a load"

# New cells go to the middle of the cells that they connect, over nets of up to 32 pins, in passes so
# that a cell fed only by new cells follows them.
proc launch_centre {inst placed {with_registers 0}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || (!$with_registers && [dict exists $::new_flop_places [$neighbour getName]])} continue
      if {![dict exists $placed [$neighbour getName]] && [$neighbour getPlacementStatus] eq "NONE"} continue
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set new_cells {}
foreach name $patch_added { lappend new_cells [$block findInst $name] }
foreach entry $patch_flops { lappend new_cells [$block findInst [lindex $entry 0]] }
# New registers go beside the sibling whose clock net they share, so that the clock tree's leaf reaches
# them as it reaches its other registers. The gates follow their other connections: a mask register
# changes only under software, and its output reaches the arbiter's late terms well ahead of them, so
# the gates stay by the arbiter and the long wire is the register's.
set placed [dict create]
set new_flop_places [dict create]
foreach entry $patch_flops {
  lassign $entry name sibling
  set inst [$block findInst $name]
  $inst setLocation {*}[[$block findInst $sibling] getLocation]
  $inst setPlacementStatus PLACED
  dict set placed $name 1
  dict set new_flop_places $name 1
}
for {set pass 0} {$pass < 8 && [dict size $placed] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set centre [launch_centre $inst $placed]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
# A gate that meets only new registers (the mask's own next-value logic) goes beside them.
for {set pass 0} {$pass < 4 && [dict size $placed] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set centre [launch_centre $inst $placed 1]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] < [llength $new_cells]} { error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells found no place" }

# A new gate whose place lies within reach of a cell left without a load, of the same kind and size,
# takes that cell over: the old cell gets the new one's connections, and its threshold if that differs.
set reach [expr {$reuse_reach_um * [$block getDefUnits]}]
proc footprint {master} { regsub {_ASAP7_75t_[A-Z]+$} $master {} }
set patch_reused {}
set remaining {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} { lappend remaining $inst; continue }
  lassign [$inst getLocation] x y
  set best {}
  foreach candidate $dead {
    if {[footprint [[$candidate getMaster] getName]] ne [footprint $master]} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $reach} continue
    set exact [expr {[[$candidate getMaster] getName] eq $master ? 0 : 1}]
    if {![llength $best] || [list $exact $distance] < [lrange $best 0 1]} { set best [list $exact $distance $candidate] }
  }
  if {![llength $best]} { lappend remaining $inst; continue }
  set old [lindex $best 2]
  set dead [lsearch -all -inline -not -exact $dead $old]
  if {[lindex $best 0]} { $old swapMaster [$inst getMaster] }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    $iterm disconnect
    [$old findITerm [[$iterm getMTerm] getName]] connect $net
  }
  lappend patch_reused [$old getName]
  odb::dbInst_destroy $inst
}
set new_cells $remaining
set removed {}
foreach inst $dead {
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
puts "eco reuse: [llength $patch_reused] new gates took over a cell left without a load within $reuse_reach_um um, [llength $new_cells] cells added, [llength $removed] removed"

# New registers join a scan chain of their own clock: each goes in behind a register on the same clock
# net whose scan output feeds the next scan input directly, the nearest one.
proc launch_stitch {flop} {
  global block
  set clock [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  set best {}
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    set output [[$other findITerm QN] getNet]
    set next {}
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} { lappend next $load }
    }
    if {[llength $next] != 1} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $other [lindex $next 0]] }
  }
  if {![llength $best]} { error "eco: no scan chain register beside [$flop getName] on its clock" }
  lassign $best distance previous next
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  puts "eco scan: [$flop getName] after [$previous getName], before [[$next getInst] getName]"
}
foreach entry $patch_flops { launch_stitch [$block findInst [lindex $entry 0]] }

# Legalize the new cells with every start cell locked, those that the patch reused in another threshold too
proc launch_lock_start {} {
  global block build
  set start_cells [eco_read_snapshot $build/start.cells]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
    if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] || $name in $::patch_reused} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [launch_lock_start]
detailed_placement
eco_unlock $locked
set moved [eco_moved $build/start.cells]
if {[llength $moved]} { error "eco: legalization moved [llength $moved] start cells" }

# Nets of new and changed cells, and those that the joins left, lose their wires and are routed again.
proc launch_route {extra_nets} {
  global block build route_iterations
  set start_cells [eco_read_snapshot $build/start.cells]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master x y orient
      if {$master eq [[$inst getMaster] getName] && [list $x $y $orient] eq [list {*}[$inst getOrigin] [$inst getOrient]]} continue
    } elseif {![eco_counted $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  foreach net $extra_nets {
    if {![catch { $net getName }]} { dict set touched [$net getName] $net }
  }
  set wired 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr wired }
  }
  puts "eco route: [dict size $touched] nets routed again, $wired of them lose their wires"
  global_route -end_incremental
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
  eco_check_wiring
}

# Repairs resize and buffer only the new cells: every start cell is held as it is. Nets of start cells
# may take buffers, since the new cells load some of them.
proc launch_hold_start {} {
  global block build
  set start_cells [eco_read_snapshot $build/start.cells]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

eco_print_changes placed [eco_changes $build/start.cells]

# Timing of the changed cones is judged on the routed, extracted layout. Where an end misses the round's
# margins, repair, legalize with the start cells locked and route again, up to twice.
# The hclk inputs are repaired for hold as if they arrived 20 ps early, so that a neighbour clocked 30 ps
# before the mean arrival still meets hold at the fast corner: the hand-off constraints count from the
# mean, 5.1 ps after the reference register's early arrival there, and the repair keeps its 8 ps margin
# on top. The committed minimum delay comes back before the hand-off files are written.
set ahb_hold_ports [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
proc launch_ahb_hold {delay} {
  global ahb_hold_ports
  set_input_delay {*}[port_register_reference hclk [get_ports {ahb_*}]] -min $delay $ahb_hold_ports
}

eco_hold_clock_network
set reused_nets {}
foreach name $patch_reused {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend reused_nets [$iterm getNet] }
  }
}
launch_route [concat $patch_old_nets $reused_nets]
write_db $build/routed.odb
for {set pass 1} {$pass <= 3} {incr pass} {
  eco_extract
  launch_ahb_hold -20
  eco_failing_ends pass$pass
  set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
  set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
  puts "eco: pass $pass, setup [expr {$setup_miss ? "misses" : "meets"}] $eco_setup_margin ps, hold [expr {$hold_miss ? "misses" : "meets"}] $eco_hold_margin ps"
  if {!$setup_miss && !$hold_miss} break
  if {$pass == 3} { puts "eco: margins still missed after two repairs"; break }
  global_route -start_incremental
  set held [launch_hold_start]
  # A first call sets far-behind ends apart, so a second one takes them up.
  for {set call 0} {$call < 3 && [worst_slack -max] < $eco_setup_margin} {incr call} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer clone}
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  }
  foreach object $held { $object setDoNotTouch 0 }
  eco_hold_clock_network
  set locked [launch_lock_start]
  detailed_placement
  eco_unlock $locked

  # A start cell that the repair resized and legalization then moved goes back to its start, and the
  # new cells give way to it.
  set moved [eco_moved $build/start.cells]
  if {[llength $moved]} {
    puts "eco: [llength $moved] start cells moved and go back: [lmap inst $moved { $inst getName }]"
    eco_restore $build/start.cells $moved
    set locked [eco_lock_unchanged $build/start.cells]
    foreach inst $moved { $inst setPlacementStatus LOCKED }
    detailed_placement
    eco_unlock [concat $locked $moved]
    foreach inst $moved { $inst setDoNotTouch 0 }
    eco_hold_clock_network
  }
  check_placement -verbose
  launch_route {}
}

launch_ahb_hold 0

# Finish: fill, checks, and the clock network, which may differ from the start by the new registers'
# clock pins alone
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/check_supply.tcl
drt::check_drc -output_file $build/eco.drc.rpt
eco_check_wiring
set new_flop_names {}
foreach entry $patch_flops { lappend new_flop_names [lindex $entry 0] }
set network {}
foreach entry [eco_clock_network] {
  if {[lindex $entry 0] eq "net"} {
    set pins {}
    foreach pin [lindex $entry 2] {
      if {[lindex $pin 0] ni $new_flop_names} { lappend pins $pin }
    }
    set entry [list net [lindex $entry 1] $pins]
  }
  lappend network $entry
}
if {$network ne $clock_network} { error "eco: the clock network changed beyond the new registers' clock pins" }
if {[eco_macros] ne $macros} { error "eco: a macro moved" }

# Changes, by kind and by cell
set start_cells [eco_read_snapshot $build/start.cells]
set added {}
foreach inst [$block getInsts] {
  if {![eco_counted $inst] || [dict exists $start_cells [$inst getName]]} continue
  lappend added [list [$inst getName] [[$inst getMaster] getName]]
}
set gone {}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} { lappend gone [list $name [lindex $entry 0]] }
}
set record [open $build/changes.rpt w]
foreach {label list} [list added $added removed $gone] {
  set kinds [dict create]
  foreach item $list { dict incr kinds [regsub {_ASAP7_75t_\w+$} [lindex $item 1] {}] }
  puts $record "$label [llength $list]: [lsort -stride 2 [dict get $kinds]]"
  foreach item [lsort -index 0 $list] { puts $record "  $label [lindex $item 0] [lindex $item 1]" }
}
puts $record "scan chains before: $chains_before"
puts $record "scan chains after: [scan_chain_lengths]"
close $record
set share [eco_print_changes launch [eco_changes $build/start.cells]]

eco_write_final
eco_extract
set stage eco
stage_report eco
eco_failing_ends after
uplevel #0 source flow/clock_report.tcl

# The changed cones at the ECO period: the worst path into each joined pin and each new register
set cones [open $build/cones.rpt w]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    foreach entry [concat $patch_joined [lmap name $new_flop_names { list $name D }]] {
      lassign $entry inst pin
      set path [lindex [find_timing_paths -to [get_pins "[string map {[ \\[ ] \\]} $inst]/$pin"] -path_delay $side -scenes $corner] 0]
      if {$path eq "" && $check eq "setup"} { error "eco: no setup path to $inst/$pin at $corner" }
      # Crossings from hclk have no hold check.
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $cones [format "%s %s %s/%s %s" $corner $check $inst $pin $slack]
    }
  }
}
close $cones

if {$share > $eco_change_limit_pct} {
  error [format "eco: %.2f%% of the start's instances changed, over %.1f%%" $share $eco_change_limit_pct]
}
