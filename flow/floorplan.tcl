# Floorplan: outline, tracks, macros and pins
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc snap {value step} { expr {round($value / $step) * $step} }

# Outline. Unless the settings fix it, the outline comes from the netlist: cells with their scan flops,
# taps and SRAMs at the target utilization, on the architecture's aspect. Width snaps to 0.432 um (sites and
# M5 tracks) and height to 2.16 um (rows and M4 tracks).
if {$level eq "rco_slice" && $die_width eq "auto"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
      set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set area [expr {$area * (1.0 + $tap_share)}]
  set core_area [expr {$area / $utilization * 100.0}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
  set die_height [expr {ceil(($core_width * $aspect + 2 * $core_margin) / 2.16) * 2.16}]
  puts [format "outline: %.1f um2 of cells, taps and SRAMs at %.0f%% gives %.3f x %.3f um" \
    $area $utilization $die_width $die_height]
}
# The top's outline follows the slice: a row of slices with their gaps, and a corridor north and south.
# The core margin keeps the grid's rails off the die edge, where they would become pins.
if {$level eq "riez_rco"} {
  set master [[ord::get_db] findMaster $slice_master]
  set slice_width [expr {double([$master getWidth]) / $dbu}]
  set slice_height [expr {double([$master getHeight]) / $dbu}]
  set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
  }]]
  set die_width [expr {[llength $slices] * $slice_width + ([llength $slices] - 1) * $slice_gap + 2 * $core_margin}]
  set die_height [expr {$slice_height + 2 * $corridor}]
  puts [format "outline: %d slices of %.3f x %.3f um give %.3f x %.3f um" \
    [llength $slices] $slice_width $slice_height $die_width $die_height]
}

set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# SRAM columns of the slice, found by master and sorted by name
if {$level eq "rco_slice"} {
  set arrival {}
  set sorted {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[string match $arrival_pattern $name]} {
      lappend arrival $name
    } elseif {[string match $sorted_pattern $name]} {
      lappend sorted $name
    } else {
      error "SRAM $name is neither an arrival nor a sorted buffer"
    }
  }
  if {[llength $arrival] != 4 || [llength $sorted] != 4} {
    error "expected four arrival and four sorted SRAMs, found [llength $arrival] and [llength $sorted]"
  }
  set arrival [lsort -dictionary $arrival]
  set sorted [lsort -dictionary $sorted]

  # Column places. The pins of an SRAM are on its west edge, so a column turned MY has them on the east.
  # The two columns of a side face each other across the channel, and each column holds two SRAMs.
  # Places go on a 0.432 um grid in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks).
  set master [[ord::get_db] findMaster $sram_master]
  set sram_width [expr {double([$master getWidth]) / $dbu}]
  set sram_height [expr {double([$master getHeight]) / $dbu}]
  set west_outer [snap $sram_edge_gap 0.432]
  set west_inner [snap [expr {$west_outer + $sram_width + $sram_channel}] 0.432]
  set east_outer [snap [expr {$die_width - $sram_edge_gap - $sram_width}] 0.432]
  set east_inner [snap [expr {$east_outer - $sram_channel - $sram_width}] 0.432]
  # The two SRAMs of a column stand a few M4 tracks apart. Their lowest pin lies 48 nm above the edge, and
  # with the SRAMs abutted the router can reach it only past the lower SRAM's obstruction.
  set low_row [snap [expr {($die_height - $sram_stack_gap) / 2 - $sram_height}] 2.16]
  set high_row [expr {$low_row + $sram_height + $sram_stack_gap}]

  set columns [list \
    $west_outer MY [lrange $arrival 0 1] \
    $west_inner R0 [lrange $arrival 2 3] \
    $east_inner MY [lrange $sorted 0 1] \
    $east_outer R0 [lrange $sorted 2 3]]
  foreach {x orient names} $columns {
    foreach name $names y [list $high_row $low_row] {
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      [$block findInst $name] setPlacementStatus LOCKED
      puts "SRAM $name at $x $y $orient"
    }
  }
}

# Slices of the top in one row from west to east, each with its record pins to the north corridor
if {$level eq "riez_rco"} {
  set x $core_margin
  foreach name $slices {
    place_macro -macro_name $name -location [list $x $corridor] -orientation R0
    [$block findInst $name] setPlacementStatus LOCKED
    puts "slice $name at $x $corridor"
    set x [snap [expr {$x + $slice_width + $slice_gap}] 0.001]
  }
}

# Every macro inside the core, on the M4 track grid and clear of the others
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] - $core_margin * $dbu || [$box xMax] > [$core xMax] + $core_margin * $dbu ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu)} { error "macro [$inst getName] is off the M4 track grid" }
  foreach other $placed {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      error "macro [$inst getName] overlaps another"
    }
  }
  lappend placed $box
}

# Pins, evenly spread over the middle of the north and south edges on M5 tracks
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

proc spread_pins {names edge_y} {
  global die_width pin_span pin_layer_vertical
  set step [expr {max(0.048, floor($pin_span / [llength $names] / 0.048) * 0.048)}]
  set x [expr {0.012 + round(($die_width - $step * ([llength $names] - 1)) / 2 / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set north [port_names $north_pins]
set north [linsert $north [expr {[llength $north] / 2}] $clock_pin]
spread_pins $north $die_height
spread_pins [port_names $south_pins] 0

write_db $build/2_floorplan.odb
