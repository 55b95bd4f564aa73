# Rows cut around the macros, end caps and taps
set checkpoint 2_floorplan
source flow/open.tcl

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] -row_min_width 2

write_db $build/3_tapcell.odb
