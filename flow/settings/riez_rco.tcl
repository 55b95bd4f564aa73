# riez_rco flow settings, by stage

# Floorplan: the slices in one row, west to east, with north and south corridors for the top's logic
set slice_master rco_slice
set slice_pattern {u_slice*}
set slice_gap 11.664
set corridor 23.76
set core_margin 1.08
set site_name asap7sc7p5t

# Pins: record, AHB, sideband, scan, clocks and reset mid-north with core_clk in the middle, launch
# ports mid-south
set pin_span 180.0
set clock_pin core_clk
set north_pins {rec_valid[*] rec_ready[*] rec_data[*] sb_flush sb_idle core_rst_n scan_en scan_in[*] scan_out[*] hclk ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*]}
set south_pins {lch_valid[*] lch_ready[*] lch_last[*] lch_data[*]}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Taps. No rows are made in the gaps between slices, which are narrower than twice the halo.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo {6.0 1.08}

# Power grid: corridor rails and straps up to M6, M7 to M9 over the whole die, pins on M9. The slices'
# current enters their M6 pins from M7, so M7 runs at the slices' own strap pitch, one strap pair over
# each of their M6 pairs. M8 is at its widest (2 um), and M9, which has no width limit, at 4 um. The
# M9 pitch divides the 50 um bump pitch, so each bump has the same straps under it.
set grid_pin_layer M9
set strap_pitch 5.4
set mesh_pitch_m7 5.4
set mesh_width_m8 2.0
set mesh_pitch_m8 6.0
set mesh_width_m9 4.0
set mesh_pitch_m9 10.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan: sixteen chains. Chains 0 to 14 hold the core_clk flops and run through the slice chains,
# and chain 15 holds the hclk flops alone.
set scan_chains 16
set scan_band 10.8
set scan_clock core_clk
set scan_enable scan_en
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_apart_clock hclk
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_tie_low TIELOx1_ASAP7_75t_R
set sync_first_stage {\.meta\$}
set sync_second_stage {.q$}

# Placement
set place_density 0.60
set place_seed 1
set place_setup_margin 20
set place_max_utilization 80

# Clock tree: an H-tree of core_clk on M6 along the north corridor, from the pin to a tap above each
# slice's clock pin, with repeaters at most trunk_step um apart. Each tap also drives the top's own
# registers nearest it, through a local tree that is delayed to the slice registers' arrival.
set slice_clock_pin core_clk
# SLVT repeaters keep the trunk within its 300 ps, where LVT ones took 335 ps after routing.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_layer M6
set trunk_step 100.0
set trunk_offset 4.32
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_max_skew 45
set trunk_skew_target 30
set trunk_insertion_target 300
set clock_insertion_target 595
set clock_skew_target 100

# The shared clock report lists the slices' clock pins where a slice lists its SRAMs.
set sram_master rco_slice

# Repair behind the tree, at the slow and fast corners
set hold_margin 12
set setup_margin 10
# Flat timing gives the slice-to-top ends up to 15 ps less hold than the slices' timing views do
set slice_output_hold_margin 20

# Global route to M7, and the slack below which detailed routing waits
set route_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_setup_floor -45
set route_hold_floor 0

# Detailed route
set route_iterations 64

# Routed ECO
set eco_setup_margin 5
set eco_hold_margin 8

# Fill of each threshold, widest first
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
