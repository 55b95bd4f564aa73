# Fill, final checks and the hand-off files of the routed level: DEF, netlist, parasitics and constraints
set checkpoint 12_eco
set corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
set stage 13_finish
set final $build/final
file mkdir $final

# Fill every gap in the rows, so that each n-well runs on to a tap
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/check_supply.tcl
drt::check_drc -output_file $build/$stage.drc.rpt
check_wiring

write_db $build/$stage.odb
write_def $final/$level.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/$level.v

# The kit has one set of extraction rules, so every corner's file holds the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $final/${level}_$corner.spef
}
write_sdc $final/$level.sdc
read_spef $final/${level}_slow.spef

source flow/report.tcl
stage_report $stage
source flow/clock_report.tcl
