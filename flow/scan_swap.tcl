# Scan flop swap: each DFFHQN becomes the SDFH of its size and threshold, with SE on scan_en
set checkpoint 4_pdn
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $flop -> size vt]} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped swapped"

# Clock gates that synthesis inferred have SE tied low. Scan shift must open them too.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr joined
}
puts "clock gates: $joined joined to scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set grid_only 1
source flow/check_supply.tcl
write_db $build/5_scan_swap.odb
