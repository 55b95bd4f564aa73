# Supply pins of new cells joined, then every supply pin on its net and each grid in one piece.
# Before legal placement only the grid itself is checked, since cells are not yet on the rails.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}[expr {[info exists grid_only] ? "-floorplanning" : ""}]
}
