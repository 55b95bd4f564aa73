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

# Power grid: corridor rails and straps up to M6, M7 to M9 over the whole die, pins on M9
set grid_pin_layer M9
set strap_pitch 5.4
set mesh_pitch_m7 10.8
set mesh_pitch 27.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan: sixteen chains. Chains 0 to 14 hold the core_clk flops and run through the slice chains,
# and chain 15 holds the hclk flops alone.
set scan_chains 16
set scan_band 10.8
set scan_clock core_clk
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
