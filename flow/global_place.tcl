# Global placement, timing driven at the slow corner
set checkpoint 5_scan_swap
source flow/open.tcl

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/6_global_place.odb
