# Metal-only change on the spare revision's final top: the changed cones laid onto spare cells, the new
# registers joined to a clock leaf and a scan chain of their own clock, and the touched nets routed again.
# No cell is added, removed, resized or moved, and fill stays as it is.
source eco/eco.tcl
set prefix metal_eco
set spare_prefix spare_

# A new register must lie within this distance of every other sink of the clock leaf that it joins.
set leaf_reach_um 50

# Every instance with its master and place, fill and taps included
proc metal_snapshot {file} {
  global block
  set out [open $file w]
  foreach inst [$block getInsts] {
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  close $out
}

proc metal_um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDefUnits]} }

proc metal_centre {inst} {
  set box [$inst getBBox]
  list [metal_um [expr {([$box xMin] + [$box xMax]) / 2}]] [metal_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan chains from each scan_out port back through the registers and the slices, as lists of registers
proc metal_scan_chains {} {
  global block
  set chains {}
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend names [$bterm getName] }
  }
  foreach name [lsort -dictionary $names] {
    set flops {}
    set net [[$block findBTerm $name] getNet]
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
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
    lappend chains $name $flops
  }
  return $chains
}

proc metal_chain_lengths {chains} {
  set lengths {}
  dict for {name flops} $chains { lappend lengths $name [llength $flops] }
  return $lengths
}

# Start: parasitics, the start's instances, clock network, chains and failing ends
eco_extract
metal_snapshot $build/start.cells
stage_report eco_before
eco_failing_ends before
set clock_network [eco_clock_network]
set macros [eco_macros]
set chains_start [metal_scan_chains]
set chains_before $chains_start
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/start.v
set places [open $build/places.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  puts $places "[$inst getName] [join [metal_centre $inst]]"
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $places "[$bterm getName] [metal_um [expr {([$box xMin] + [$box xMax]) / 2}]] [metal_um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
close $places

# Register outputs and their buffered copies with their setup slack, so that the patch loads the
# copy with the most slack
proc metal_pin_slack {inst pin} {
  set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
  return [expr {[string is double -strict $slack] ? [format %.1f $slack] : "INF"}]
}
set taps [open $build/taps.txt w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  puts $taps "[$inst getName] [$output getName] 0 [metal_pin_slack $inst QN]"
  foreach load [$output getITerms] {
    set copy [$load getInst]
    if {![regexp {^(INV|BUF)x} [[$copy getMaster] getName] -> kind]} continue
    set net [[$copy findITerm Y] getNet]
    if {$net eq "NULL"} continue
    puts $taps "[$inst getName] [$net getName] [expr {$kind eq "INV"}] [metal_pin_slack $copy Y]"
  }
}
close $taps

# Patch from the cone file, checked against the synthesized netlist
exec $::env(PYTHON_EXE) eco/metal/spare_cones.py --layout $build/start.v --synth $::env(METAL_SYNTH) \
  --lib {*}$::env(FLOW_SLOW_LIBS) --places $build/places.txt --taps $build/taps.txt --cones eco/metal/cones.txt \
  --tcl $build/patch.tcl --report $build/patch.rpt --prefix $prefix --spare-prefix $spare_prefix >@ stdout 2>@ stderr

# Names from the netlist lose the escapes that the database keeps on brackets of escaped names.
proc patch_find {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} { set object [$block find$kind [string map {[ \\[ ] \\]} $name]] }
  return $object
}

proc patch_net {name} {
  global block
  set net [patch_find Net $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# Spares and their tie nets are dont_touch, so a join lifts that for the moment of the change.
proc metal_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::patch_old_nets $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $held
}

proc patch_join {inst pin net} {
  metal_connect [[patch_find Inst $inst] findITerm $pin] [patch_net $net]
}

# A tied input of a used spare takes the nearest tie cell of the value asked for.
proc patch_tie {inst pin value} {
  global block spare_prefix prefix
  set master [expr {$value ? "TIEHI*" : "TIELO*"}]
  lassign [metal_centre [$block findInst $inst]] x y
  set best {}
  foreach tie [$block getInsts] {
    if {![string match $spare_prefix* [$tie getName]] || ![string match $master [[$tie getMaster] getName]]} continue
    lassign [metal_centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $tie] }
  }
  if {![llength $best]} { error "metal: no tie cell for $inst/$pin" }
  set tie [lindex $best 1]
  set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {[$output getNet] eq "NULL"} { metal_connect $output [odb::dbNet_create $block "${prefix}_tie_[$tie getName]"] }
  set iterm [[$block findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne [$output getNet]} { metal_connect $iterm [$output getNet] }
}

source $build/patch.tcl
puts "metal patch: [llength $patch_spares] spare cells and [llength $patch_flops] spare registers used, [llength $patch_joined] register inputs joined"

# Clock leaves of a clock that no gate drives: the nets from the clock port through buffers alone
proc metal_ungated_leaves {clock} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {![llength $sinks]} continue
    set source $net
    set free 0
    for {set step 0} {$step < 64} {incr step} {
      if {[llength [$source getBTerms]]} {
        set free [expr {[[lindex [$source getBTerms] 0] getName] eq $clock}]
        break
      }
      set driver NULL
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} break
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} { set input $iterm }
      }
      if {$input eq "NULL"} break
      set source [$input getNet]
    }
    if {$free} { lappend leaves $net $sinks }
  }
  return $leaves
}

# The leaf whose sinks lie nearest a new register, judged by the farthest of them
proc metal_leaf {flop clock} {
  global leaf_reach_um
  lassign [metal_centre $flop] x y
  set best {}
  dict for {net sinks} [metal_ungated_leaves $clock] {
    set farthest 0
    foreach sink $sinks {
      if {[string match spare_* [$sink getName]]} continue
      lassign [metal_centre $sink] sx sy
      set farthest [expr {max($farthest, abs($sx - $x) + abs($sy - $y))}]
    }
    if {![llength $best] || $farthest < [lindex $best 0]} { set best [list $farthest $net] }
  }
  if {![llength $best] || [lindex $best 0] > $leaf_reach_um} {
    error "metal: no ungated $clock leaf within $leaf_reach_um um of every sink for [$flop getName] (best [lindex $best 0] um)"
  }
  return $best
}

# A new register goes into a chain of its own clock behind the nearest register of that chain whose scan
# output feeds the next scan input directly. core_clk's chain 14 is already the longest and takes none.
# A synchronizer's first stage feeds nothing but its second stage, in the chain too, so no register goes
# in behind one, and a new second stage goes in right behind its own first stage.
proc metal_stitch {flop clock chains {after {}}} {
  global block
  lassign [metal_centre $flop] x y
  set best {}
  # The chains of the clock that hold the fewest of the top's registers, or one more, take the new one.
  set shortest {}
  set lengths {}
  dict for {name registers} $chains {
    if {$name eq "scan_out\[14\]" || ![llength $registers]} continue
    set chain_clock ""
    foreach register $registers {
      set net [[[$block findInst $register] findITerm CLK] getNet]
      if {$net ne "NULL" && [dict exists $::leaf_clock [$net getName]]} { set chain_clock [dict get $::leaf_clock [$net getName]]; break }
    }
    if {$chain_clock ne $clock} continue
    set length [llength $registers]
    lappend lengths $name $length
  }
  if {[llength $lengths]} {
    set fewest [tcl::mathfunc::min {*}[dict values $lengths]]
    set shortest [list $fewest [dict keys [dict filter $lengths script {name length} { expr {$length <= $fewest + 1} }]]]
  }
  dict for {name registers} $chains {
    if {$name eq "scan_out\[14\]"} continue
    if {$after eq "" && [llength $shortest] && $name ni [lindex $shortest 1]} continue
    foreach register $registers {
      if {$after ne "" && $register ne $after} continue
      if {$after eq "" && ([string match *sync.meta* $register] || $register in $::new_first_stages)} continue
      set other [$block findInst $register]
      set clock_net [[$other findITerm CLK] getNet]
      if {$clock_net eq "NULL"} continue
      if {![dict exists $::leaf_clock [$clock_net getName]] || [dict get $::leaf_clock [$clock_net getName]] ne $clock} continue
      set next {}
      foreach load [[[$other findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} { lappend next $load }
      }
      if {[llength $next] != 1} continue
      lassign [metal_centre $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $other [lindex $next 0] $name] }
    }
  }
  if {![llength $best]} { error "metal: no chain register of $clock for [$flop getName]" }
  lassign $best distance previous next chain
  metal_connect [$flop findITerm SE] [[$previous findITerm SE] getNet]
  metal_connect [$flop findITerm SI] [[$previous findITerm QN] getNet]
  metal_connect $next [[$flop findITerm QN] getNet]
  puts [format "metal scan: %s joins %s after %s (%.1f um), before %s" [$flop getName] $chain [$previous getName] $distance [[$next getInst] getName]]
  return $chain
}

set leaf_clock [dict create]
foreach clock {core_clk hclk} {
  dict for {net sinks} [metal_ungated_leaves $clock] { dict set leaf_clock [$net getName] $clock }
}
set joins [open $build/joins.rpt w]
set new_flops {}
set flop_of_register [dict create]
set new_first_stages [lmap entry $patch_flops { expr {[string match *sync.meta [lindex $entry 1]] ? [lindex $entry 0] : [continue]} }]
foreach entry $patch_flops {
  lassign $entry name register clock
  set flop [$block findInst $name]
  lappend new_flops $name
  dict set flop_of_register $register $name
  lassign [metal_leaf $flop $clock] farthest leaf
  metal_connect [$flop findITerm CLK] $leaf
  dict set leaf_clock [$leaf getName] $clock
  set first_stage [regsub {\.q$} $register .meta]
  set after [expr {$first_stage ne $register && [dict exists $flop_of_register $first_stage] ? [dict get $flop_of_register $first_stage] : ""}]
  set chain [metal_stitch $flop $clock $chains_before $after]
  set chains_before [metal_scan_chains]
  puts $joins [format "%s %s %s leaf %s farthest sink %.1f um chain %s" $register $name $clock [$leaf getName] $farthest $chain]
}
close $joins

# A new register's scan output reaches the next register of its chain through a spare hold buffer, since
# that register may sit on a leaf that is clocked later. On the metal layout of the mended RTL, the link
# from the port 2 busy flag missed hold by 7.4 ps at the fast corner without one.
set used_spares [lmap entry $patch_spares { lindex $entry 0 }]
set scan_holds {}
foreach name $new_flops {
  set flop [$block findInst $name]
  set output [[$flop findITerm QN] getNet]
  set next {}
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "SI" && [[$load getInst] getName] ni $new_flops} { lappend next $load }
  }
  if {![llength $next]} continue
  if {[llength $next] != 1} { error "metal: $name drives [llength $next] scan inputs" }
  set next [lindex $next 0]
  lassign [metal_centre [$next getInst]] x y
  set best {}
  foreach inst [$block getInsts] {
    set spare [$inst getName]
    if {![string match ${spare_prefix}*_hold_* $spare] || $spare in $used_spares || $spare in $scan_holds} continue
    lassign [metal_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {![llength $best]} { error "metal: no spare hold buffer left for $name" }
  lassign $best distance hold
  lappend scan_holds [$hold getName]
  set link [odb::dbNet_create $block "${prefix}_scan_[llength $scan_holds]"]
  metal_connect [$hold findITerm A] $output
  metal_connect [$hold findITerm Y] $link
  metal_connect $next $link
  puts [format "metal scan: %s reaches %s through %s, %.1f um from it" $name [[$next getInst] getName] \
    [$hold getName] $distance]
}

# Spare cells that the patch used are no longer spare, but stay dont_touch like the rest of the patch.
set patch_nets [dict create]
foreach net $patch_old_nets {
  if {![catch { $net getName }]} { dict set patch_nets [$net getName] $net }
}
foreach name [concat $used_spares $new_flops $scan_holds] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set patch_nets [$net getName] $net }
  }
}
foreach entry $patch_joined {
  set net [[[patch_find Inst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
  dict set patch_nets [$net getName] $net
}

# Nets left without any pin go, and the touched nets lose their wires and are routed again.
global_route -start_incremental
set wired 0
dict for {name net} $patch_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset patch_nets $name
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr wired }
}
puts "metal route: [dict size $patch_nets] nets routed again, $wired of them lose their wires"
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
eco_check_wiring

# Every instance, fill included, must be where it was, in its master.
proc metal_compare_cells {file} {
  global block
  set before [eco_read_snapshot $file]
  set differ {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { lappend differ "$name added"; continue }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} { lappend differ "$name changed" }
    dict unset before $name
  }
  dict for {name entry} $before { lappend differ "$name removed" }
  return $differ
}
set differ [metal_compare_cells $build/start.cells]
if {[llength $differ]} { error "metal: cells changed: [lrange $differ 0 9]" }

# Finish: checks, and the clock network, which may differ from the start by the new registers' clock pins
global_connect
check_placement -verbose
source flow/check_supply.tcl
drt::check_drc -output_file $build/eco.drc.rpt
eco_check_wiring
set network {}
foreach entry [eco_clock_network] {
  if {[lindex $entry 0] eq "net"} {
    set pins {}
    foreach pin [lindex $entry 2] {
      if {[lindex $pin 0] ni $new_flops} { lappend pins $pin }
    }
    set entry [list net [lindex $entry 1] $pins]
  }
  lappend network $entry
}
set start_network {}
foreach entry $clock_network {
  if {[lindex $entry 0] eq "net"} {
    set pins {}
    foreach pin [lindex $entry 2] {
      if {[lindex $pin 0] ni $new_flops} { lappend pins $pin }
    }
    set entry [list net [lindex $entry 1] $pins]
  }
  lappend start_network $entry
}
if {$network ne $start_network} { error "metal: the clock network changed beyond the new registers' clock pins" }
if {[eco_macros] ne $macros} { error "metal: a macro moved" }

set record [open $build/changes.rpt w]
puts $record "spare cells used [llength $patch_spares], spare registers used [llength $new_flops], spare hold buffers on scan links [llength $scan_holds]"
puts $record "scan chains before: [metal_chain_lengths $chains_start]"
puts $record "scan chains after: [metal_chain_lengths [metal_scan_chains]]"
close $record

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
    foreach entry [concat $patch_joined [lmap name $new_flops { list $name D }]] {
      lassign $entry inst pin
      set path [lindex [find_timing_paths -to [get_pins "[string map {[ \\[ ] \\]} $inst]/$pin"] -path_delay $side -scenes $corner] 0]
      if {$path eq "" && $check eq "setup"} { error "metal: no setup path to $inst/$pin at $corner" }
      # Crossings into hclk have no hold check.
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $cones [format "%s %s %s/%s %s" $corner $check $inst $pin $slack]
    }
  }
}
close $cones
