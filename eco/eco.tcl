# Timing ECO rounds: the routed level of the round before, timed at the ECO period, at both corners

set checkpoint start
set corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
read_sdc eco/uncertainty.sdc
free_scan_enable
source $::env(ECO_TOOL_SETTINGS)
source flow/report.tcl
set block [ord::get_db_block]
set final $build/final
file mkdir $final

# Share of the base's instances that the rounds together may change
set eco_change_limit_pct 3.0

# Failing ends and the worst slack of each corner and check
proc eco_failing_ends {label} {
  global corners build
  set report [open $build/$label.ends.rpt w]
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $side -format slack_only }
      set worst inf
      foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $slack)}]
      }
      with_output_to_variable text {
        report_checks -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
          -slack_max 0 -format end
      }
      set count 0
      foreach {line pin slack} [regexp -all -inline -line {^\s*(\S+).*\s(-[0-9.]+)\s+\(VIOLATED\)\s*$} $text] {
        incr count
        puts $report "$corner $check $pin $slack"
      }
      puts [format "eco %s %s %s: %d failing ends, worst slack %.1f ps" $label $corner $check $count $worst]
    }
  }
  close $report
}

# Cells that count: every placed instance but fill, taps and the macros, which must stay where they are
proc eco_counted {inst} {
  set master [$inst getMaster]
  expr {![$master isFiller] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}
}

proc eco_macros {} {
  global block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
  }
  return [lsort $macros]
}

# Table of the counted instances: name, master, origin and orientation
proc eco_snapshot {file} {
  global block
  set out [open $file w]
  foreach inst [$block getInsts] {
    if {![eco_counted $inst]} continue
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  close $out
}

proc eco_read_snapshot {file} {
  set table [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $table
}

# ASAP7 names a cell FUNCTIONxSIZE_ASAP7_75t_VT, so a threshold swap keeps the name up to the threshold.
proc eco_footprint {master} { regsub {_ASAP7_75t_[A-Z]+$} $master {} }

# Changes of the design against a table, by kind. A cell may be both resized and moved.
proc eco_changes {file} {
  global block
  set before [eco_read_snapshot $file]
  set counts [dict create resized 0 vt_swapped 0 added 0 moved 0 removed 0]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![eco_counted $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_master x y orient
    if {$old_master ne $master} {
      if {[eco_footprint $old_master] eq [eco_footprint $master]} {
        dict incr counts vt_swapped
      } else {
        dict incr counts resized
      }
    }
    if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
      dict incr counts moved
    }
  }
  dict for {name entry} $before {
    if {![dict exists $seen $name]} { dict incr counts removed }
  }
  dict set counts base [dict size $before]
  return $counts
}

proc eco_print_changes {label counts} {
  set total 0
  foreach kind {resized vt_swapped added moved removed} { incr total [dict get $counts $kind] }
  set share [expr {100.0 * $total / [dict get $counts base]}]
  puts [format "eco changes %s: resized %d, Vt-swapped %d, added %d, moved %d, removed %d; %d of %d instances, %.2f%%" \
    $label {*}[dict values [dict remove $counts base]] $total [dict get $counts base] $share]
  return $share
}

# The clock network: its nets and the buffers and gates that drive them, left as they are by every repair
proc eco_hold_clock_network {} {
  global block
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
    }
  }
  foreach inst $cells { $inst setDoNotTouch 1 }
  return [lsort -unique $cells]
}

# Clock cells, nets and sinks, to compare before and after a repair
proc eco_clock_network {} {
  global block
  set network {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        lappend network [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
      }
    }
    lappend network [list net [$net getName] [lsort $pins]]
  }
  return [lsort $network]
}

# Cells that the repair left as they were in a table are locked around legalization, so that only new and
# resized cells move. A locked cell is fixed to the repair, which would then add buffers alone.
proc eco_lock_unchanged {file} {
  global block
  set before [eco_read_snapshot $file]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Parasitics of the routed design, at every corner
proc eco_extract {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Hand-off files of the round, as the finish stage writes them
proc eco_write_final {} {
  global build final level platform
  write_db $build/eco.odb
  write_def $final/$level.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$level.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow typical fast} {
    write_spef $final/${level}_$corner.spef
  }
  write_sdc $final/$level.sdc
}

# Start of a round: fill out, parasitics, the start's instances and its failing ends
proc eco_start {} {
  global build clock_network macros
  remove_fillers
  eco_extract
  eco_snapshot $build/start.cells
  stage_report eco_before
  eco_failing_ends before
  set clock_network [eco_clock_network]
  set macros [eco_macros]
  eco_hold_clock_network
}

# Start cells that legalization moved, by the table of the round's start
proc eco_moved {file} {
  global block
  set before [eco_read_snapshot $file]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  return $moved
}

# A moved cell goes back to its start, in its start size, and is left alone by the next repair.
proc eco_restore {file cells} {
  set before [eco_read_snapshot $file]
  foreach inst $cells {
    lassign [dict get $before [$inst getName]] master x y orient
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setOrigin $x $y
    $inst setDoNotTouch 1
  }
}

# Repair where an end misses its margin at either corner, with the setup options given, then legalize
# with the cells that the repair left alone locked. Without moves, a resized cell that legalization had
# to move goes back to its start and the repair runs again around it, up to three times. The nets of new
# and changed cells are then routed again.
proc eco_repair {setup_margin hold_margin setup_options moves} {
  global build route_iterations eco_hold_options
  global_route -start_incremental
  for {set pass 1} {$pass <= 3} {incr pass} {
    set setup_miss [expr {[worst_slack -max] < $setup_margin}]
    set hold_miss [expr {[worst_slack -min] < $hold_margin}]
    puts "eco: pass $pass, setup [expr {$setup_miss ? "misses" : "meets"}] $setup_margin ps, hold [expr {$hold_miss ? "misses" : "meets"}] $hold_margin ps"
    if {!$setup_miss && !$hold_miss} break
    if {$setup_miss} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp {*}$setup_options
    }
    if {$hold_miss} {
      repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
    }
    set locked [eco_lock_unchanged $build/start.cells]
    detailed_placement
    eco_unlock $locked
    set moved [eco_moved $build/start.cells]
    if {$moves || [llength $moved] == 0} break
    puts "eco: pass $pass, [llength $moved] resized cells moved and go back"
    eco_restore $build/start.cells $moved
  }

  # New cells give way to the restored ones.
  set moved [eco_moved $build/start.cells]
  if {!$moves && [llength $moved]} {
    eco_restore $build/start.cells $moved
    set locked [eco_lock_unchanged $build/start.cells]
    foreach inst $moved { $inst setPlacementStatus LOCKED }
    detailed_placement
    eco_unlock [concat $locked $moved]
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
  eco_check_wiring
}

# End of a round: fill, checks, the changes against the round's start and the base, and the hand-off files
proc eco_finish {} {
  global build fill_cells clock_network macros eco_change_limit_pct stage
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  source flow/check_supply.tcl
  drt::check_drc -output_file $build/eco.drc.rpt
  eco_check_wiring

  if {[eco_clock_network] ne $clock_network} {
    error "eco: the clock network changed"
  }
  if {[eco_macros] ne $macros} {
    error "eco: a macro moved"
  }

  eco_print_changes round [eco_changes $build/start.cells]
  set share [eco_print_changes base [eco_changes $::env(ECO_BASE_CELLS)]]

  eco_write_final
  eco_extract
  set stage eco
  stage_report eco
  eco_failing_ends after
  uplevel #0 source flow/clock_report.tcl

  if {$share > $eco_change_limit_pct} {
    error [format "eco: %.2f%% of the base's instances changed, over %.1f%%" $share $eco_change_limit_pct]
  }
}
