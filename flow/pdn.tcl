# Power grid: M1 and M2 rails, M5 and M6 straps, and at the top M7 to M9 over the slices
set checkpoint 3_tapcell
source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM pins on M4, joined from the M5 straps over them
if {$level eq "rco_slice"} {
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Top mesh on M7 to M9, fed at the bumps on M9, and the slices' M6 pins joined from M7. The cut pitches
# keep the V6 and V8 arrays at the spacing that the rule deck wants, where pdngen's default is too tight.
if {$level eq "riez_rco"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $mesh_pitch_m7 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $mesh_width_m8 -spacing 1.0 -pitch $mesh_pitch_m8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width $mesh_width_m9 -spacing 1.0 -pitch $mesh_pitch_m9 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The corridors' M6 straps end on an M7 strap, which at the 5.4 um M7 pitch came within the M6 spacing
  # of a slice's own M6 pins (0.056 um at the west edge of slice 4). A 1 um halo east and west of each
  # slice moves those ends; in this floorplan the nearest is then 0.70 um from a slice.
  define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE -halo {1.0 0.0}
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
}

pdngen

set grid_only 1
source flow/check_supply.tcl

write_db $build/4_pdn.odb
