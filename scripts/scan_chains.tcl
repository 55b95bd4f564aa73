# Scan chains of a netlist, traced from each scan_in port, written as a header for the shift testbench
set top $::env(SCAN_TOP)
foreach lef $::env(SCAN_LEFS) { read_lef $lef }
foreach lib $::env(SCAN_LIBS) { read_liberty $lib }
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file readable $netlist]} {
    puts "FAIL scan_chains: cannot read $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# Buffers and inverters are told by their Liberty function, not their names, because timing repair
# also puts clock inverters (CKINVDC) on scan links.
proc repeater_kind {cell} {
  global repeater_kinds
  if {![info exists repeater_kinds($cell)]} {
    set repeater_kinds($cell) none
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell ne ""} {
      if {[$lib_cell is_buffer]} {
        set repeater_kinds($cell) buffer
      } elseif {[$lib_cell is_inverter]} {
        set repeater_kinds($cell) inverter
      }
    }
  }
  return $repeater_kinds($cell)
}

# Loads of a chain net: the next scan flop, or a scan_out port, through buffers and inverters.
# Each entry is {kind item inversions}.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[set kind [repeater_kind $cell]] ne "none"} {
        set step [expr {$kind eq "inverter"}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} {
  puts "FAIL scan_chains: $top has no scan_in port"
  exit 1
}

# Walk each chain to its scan_out port, counting flops and inverting stages
set lengths {}
set inverts {}
set faults 0
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while 1 {
    if {$net eq "NULL"} {
      puts "FAIL chain $chain: open after $length flops"
      incr faults
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      puts "FAIL chain $chain: [llength $loads] links after $length flops"
      incr faults
      break
    }
    lassign [lindex $loads 0] kind item step
    incr inversions $step
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain: ends at $item"
        incr faults
      }
      break
    }
    incr length
    dict set on_chain [$item getName] 1
    if {$length > 100000} {
      puts "FAIL chain $chain: loops"
      incr faults
      break
    }
    # The scan flops have QN only, so each one inverts.
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "in phase"}]"
  lappend lengths $length
  lappend inverts [expr {$inversions % 2}]
}

# Every scan flop must lie on a chain, except a spare flop whose clock pin is still tied (driven by a cell
# without inputs). A spare flop that a metal change clocked and stitched counts in its chain's length.
proc tied {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 1 }
  foreach pin [[$iterm getNet] getITerms] {
    if {![$pin isOutputSignal]} continue
    foreach input [[$pin getInst] getITerms] {
      if {[$input isInputSignal]} { return 0 }
    }
    return 1
  }
  return 0
}
set scan_flops 0
set unused_spares 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[dict exists $on_chain [$inst getName]]} continue
  if {[string match spare_* [lindex [split [$inst getName] /] end]] && [tied [$inst findITerm CLK]]} {
    incr unused_spares
  } else {
    lappend off_chain [$inst getName]
  }
}
puts "scan flops: $scan_flops, [dict size $on_chain] on the chains, $unused_spares unused spare flops with their clock tied"
if {[llength $off_chain] > 0} {
  puts "FAIL scan_chains: [llength $off_chain] scan flops on no chain [lrange $off_chain 0 4]"
  incr faults
}
if {$faults > 0} { exit 1 }

set header [open $::env(SCAN_HEADER) w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $header
exit 0
