# rco_slice flow settings, by stage

# Floorplan: 52% utilization on the architecture's aspect (104 over 160), sized from the synthesized cells
set utilization 52
set aspect 0.65
set tap_share 0.01
set die_width auto
set core_margin 1.08
set site_name asap7sc7p5t

# SRAM columns: arrival on the west, sorted on the east, each side two columns facing across a channel
set sram_master fakeram_256x64
set arrival_pattern {*arrival*}
set sorted_pattern {*sorted*}
set sram_edge_gap 1.296
set sram_channel 12.224
set sram_stack_gap 0.96
set sram_halo 2.0

# Pins: the record, configuration, status, scan, clock and reset ports mid-north with the clock in the
# middle, and the waves mid-south
set pin_span 70.0
set clock_pin core_clk
set north_pins {scan_en scan_in[*] cfg_timeout[*] core_rst_n in_valid in_flush in_data[*] in_credit sts_batch_closed sts_empty scan_out[*]}
set south_pins {out_valid out_last out_data[*] out_credit}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Taps, with rows kept clear of the SRAMs by their halo
set row_halo [list $sram_halo $sram_halo]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid, ending on M6 with the block pins there
set grid_pin_layer M6
set strap_pitch 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan: chains by location in bands of flops, with a synchronizer's two stages kept in order
set scan_chains 4
set scan_band 10.8
set scan_clock core_clk
set scan_enable scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_tie_low TIELOx1_ASAP7_75t_R
set sync_first_stage {\.meta\$}
set sync_second_stage {.q$}

# Placement
set place_density 0.60
set place_seed 1

# Clock tree: core_clk on M5, from one large root buffer, with the SRAM clock pins hung on the register tree
set sram_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 45
set clock_insertion_target 265
set clock_skew_target 65

# Repair behind the tree, at the slow and fast corners
set hold_margin 12
set setup_margin 10

# Global route: share of each layer's tracks held back, and the slack below which detailed routing waits
# for a better placement (5% of the period in setup)
set route_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.2}
set route_setup_floor -45
set route_hold_floor 0

# Detailed route
set route_iterations 64

# Routed ECO: misses at either corner, with some margin against sign-off's own extraction
set eco_setup_margin 5
set eco_hold_margin 8

# Fill of each threshold, widest first. Decap cells keep the instance count down, and the router's check
# after fill shows that their M1 stays clear of the wires.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
