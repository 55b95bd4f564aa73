name,figure,value
rco_slice,bench_arrival_latency_cycles,6
rco_slice,bench_roundrobin_launched_x1000,1000
rco_slice,bench_roundrobin_rate_x1000,1000
rco_slice,bench_scatter_rows_cycles,445
rco_slice,bench_scatter_sorted_cycles,461
rco_slice,bench_single_launched_x1000,998
rco_slice,bench_single_rate_x1000,1000
rco_slice,bench_spread_launched_x1000,4000
rco_slice,bench_spread_rate_x1000,4000
rco_slice,bench_stalled_port_launched_x1000,2908
rco_slice,bench_stalled_port_settled_x1000,0
rco_slice,cell_area_um2,4356.74
rco_slice,core_area_um2,18607.3
rco_slice,die_area_um2,19214.8
rco_slice,excepted_endpoints,0
rco_slice,exceptions,1
rco_slice,hold_slack_ns,0.010742
rco_slice,period_ns,0.909
rco_slice,power_mw,41.0983
rco_slice,setup_slack_ns,0.050307
rco_slice,synth_cells,22014
rco_slice,timed_endpoints,32466
rco_slice,wire_length_um,163335
rco_slice_eco,bench_arrival_latency_cycles,6
rco_slice_eco,bench_roundrobin_launched_x1000,1000
rco_slice_eco,bench_roundrobin_rate_x1000,1000
rco_slice_eco,bench_scatter_rows_cycles,445
rco_slice_eco,bench_scatter_sorted_cycles,461
rco_slice_eco,bench_single_launched_x1000,998
rco_slice_eco,bench_single_rate_x1000,1000
rco_slice_eco,bench_spread_launched_x1000,4000
rco_slice_eco,bench_spread_rate_x1000,4000
rco_slice_eco,bench_stalled_port_launched_x1000,2908
rco_slice_eco,bench_stalled_port_settled_x1000,0
rco_slice_eco,cell_area_um2,4356.74
rco_slice_eco,core_area_um2,18607.3
rco_slice_eco,die_area_um2,19214.8
rco_slice_eco,eco_changes_pct,0.0114142
rco_slice_eco,excepted_endpoints,0
rco_slice_eco,exceptions,1
rco_slice_eco,hold_slack_ns,0.010742
rco_slice_eco,period_ns,0.8695
rco_slice_eco,power_mw,42.3581
rco_slice_eco,setup_slack_ns,0.011291
rco_slice_eco,synth_cells,22014
rco_slice_eco,timed_endpoints,32466
rco_slice_eco,wire_length_um,163336
rco_slice_spare,bench_arrival_latency_cycles,6
rco_slice_spare,bench_roundrobin_launched_x1000,1000
rco_slice_spare,bench_roundrobin_rate_x1000,1000
rco_slice_spare,bench_scatter_rows_cycles,445
rco_slice_spare,bench_scatter_sorted_cycles,461
rco_slice_spare,bench_single_launched_x1000,998
rco_slice_spare,bench_single_rate_x1000,1000
rco_slice_spare,bench_spread_launched_x1000,4000
rco_slice_spare,bench_spread_rate_x1000,4000
rco_slice_spare,bench_stalled_port_launched_x1000,2908
rco_slice_spare,bench_stalled_port_settled_x1000,0
rco_slice_spare,cell_area_um2,4394.13
rco_slice_spare,core_area_um2,18607.3
rco_slice_spare,die_area_um2,19214.8
rco_slice_spare,excepted_endpoints,0
rco_slice_spare,exceptions,1
rco_slice_spare,hold_slack_ns,0.010742
rco_slice_spare,period_ns,0.8695
rco_slice_spare,power_mw,42.3585
rco_slice_spare,setup_slack_ns,0.011291
rco_slice_spare,spare_changes,0
rco_slice_spare,synth_cells,22014
rco_slice_spare,timed_endpoints,32466
rco_slice_spare,wire_length_um,163572
riez_rco,bench_arrival_latency_cycles,6
riez_rco,bench_roundrobin_launched_x1000,1000
riez_rco,bench_roundrobin_rate_x1000,1000
riez_rco,bench_scatter_rows_cycles,445
riez_rco,bench_scatter_sorted_cycles,461
riez_rco,bench_single_launched_x1000,998
riez_rco,bench_single_rate_x1000,1000
riez_rco,bench_spread_launched_x1000,4000
riez_rco,bench_spread_rate_x1000,4000
riez_rco,bench_stalled_port_launched_x1000,2908
riez_rco,bench_stalled_port_settled_x1000,0
riez_rco,cell_area_um2,9619.02
riez_rco,core_area_um2,228671
riez_rco,die_area_um2,232149
riez_rco,excepted_endpoints,441
riez_rco,exceptions,18
riez_rco,hold_slack_ns,0.009861
riez_rco,max_delays_ns,41.368
riez_rco,period_ns,0.909
riez_rco,power_mw,354.653
riez_rco,setup_slack_ns,0.006545
riez_rco,synth_cells,38955
riez_rco,timed_endpoints,70941
riez_rco,wire_length_um,741572
riez_rco_eco,bench_arrival_latency_cycles,6
riez_rco_eco,bench_roundrobin_launched_x1000,1000
riez_rco_eco,bench_roundrobin_rate_x1000,1000
riez_rco_eco,bench_scatter_rows_cycles,445
riez_rco_eco,bench_scatter_sorted_cycles,461
riez_rco_eco,bench_single_launched_x1000,998
riez_rco_eco,bench_single_rate_x1000,1000
riez_rco_eco,bench_spread_launched_x1000,4000
riez_rco_eco,bench_spread_rate_x1000,4000
riez_rco_eco,bench_stalled_port_launched_x1000,2908
riez_rco_eco,bench_stalled_port_settled_x1000,0
riez_rco_eco,cell_area_um2,9618.69
riez_rco_eco,core_area_um2,228671
riez_rco_eco,die_area_um2,232149
riez_rco_eco,eco_changes_pct,0.0341346
riez_rco_eco,excepted_endpoints,441
riez_rco_eco,exceptions,18
riez_rco_eco,hold_slack_ns,0.009861
riez_rco_eco,max_delays_ns,41.289
riez_rco_eco,period_ns,0.8695
riez_rco_eco,power_mw,365.883
riez_rco_eco,setup_slack_ns,0.000679
riez_rco_eco,synth_cells,38955
riez_rco_eco,timed_endpoints,70941
riez_rco_eco,wire_length_um,741573
riez_rco_launch,bench_arrival_latency_cycles,6
riez_rco_launch,bench_masked_port_rate_x1000,3000
riez_rco_launch,bench_roundrobin_launched_x1000,1000
riez_rco_launch,bench_roundrobin_rate_x1000,1000
riez_rco_launch,bench_scatter_rows_cycles,445
riez_rco_launch,bench_scatter_sorted_cycles,461
riez_rco_launch,bench_single_launched_x1000,998
riez_rco_launch,bench_single_rate_x1000,1000
riez_rco_launch,bench_spread_launched_x1000,4000
riez_rco_launch,bench_spread_rate_x1000,4000
riez_rco_launch,bench_stalled_port_launched_x1000,3000
riez_rco_launch,bench_stalled_port_masked_x1000,0
riez_rco_launch,bench_stalled_port_settled_x1000,263
riez_rco_launch,cell_area_um2,9749.44
riez_rco_launch,core_area_um2,228671
riez_rco_launch,die_area_um2,232149
riez_rco_launch,excepted_endpoints,471
riez_rco_launch,exceptions,18
riez_rco_launch,hold_slack_ns,0.010981
riez_rco_launch,max_delays_ns,41.289
riez_rco_launch,period_ns,0.8695
riez_rco_launch,power_mw,366.41
riez_rco_launch,setup_slack_ns,0.021892
riez_rco_launch,synth_cells,39390
riez_rco_launch,timed_endpoints,70754
riez_rco_launch,wire_length_um,743413
riez_rco_metal,bench_arrival_latency_cycles,6
riez_rco_metal,bench_masked_port_rate_x1000,3000
riez_rco_metal,bench_roundrobin_launched_x1000,1000
riez_rco_metal,bench_roundrobin_rate_x1000,1000
riez_rco_metal,bench_scatter_rows_cycles,445
riez_rco_metal,bench_scatter_sorted_cycles,461
riez_rco_metal,bench_single_launched_x1000,998
riez_rco_metal,bench_single_rate_x1000,1000
riez_rco_metal,bench_spread_launched_x1000,4000
riez_rco_metal,bench_spread_rate_x1000,4000
riez_rco_metal,bench_stalled_port_launched_x1000,3000
riez_rco_metal,bench_stalled_port_masked_x1000,0
riez_rco_metal,bench_stalled_port_settled_x1000,263
riez_rco_metal,cell_area_um2,9831.72
riez_rco_metal,core_area_um2,228671
riez_rco_metal,die_area_um2,232149
riez_rco_metal,excepted_endpoints,503
riez_rco_metal,exceptions,18
riez_rco_metal,hold_slack_ns,0.002691
riez_rco_metal,max_delays_ns,41.289
riez_rco_metal,metal_cell_changes,0
riez_rco_metal,period_ns,0.8695
riez_rco_metal,power_mw,366.441
riez_rco_metal,setup_slack_ns,0.022045
riez_rco_metal,synth_cells,39083
riez_rco_metal,timed_endpoints,70814
riez_rco_metal,wire_length_um,748363
riez_rco_spare,bench_arrival_latency_cycles,6
riez_rco_spare,bench_masked_port_rate_x1000,3000
riez_rco_spare,bench_roundrobin_launched_x1000,1000
riez_rco_spare,bench_roundrobin_rate_x1000,1000
riez_rco_spare,bench_scatter_rows_cycles,445
riez_rco_spare,bench_scatter_sorted_cycles,461
riez_rco_spare,bench_single_launched_x1000,998
riez_rco_spare,bench_single_rate_x1000,1000
riez_rco_spare,bench_spread_launched_x1000,4000
riez_rco_spare,bench_spread_rate_x1000,4000
riez_rco_spare,bench_stalled_port_launched_x1000,3000
riez_rco_spare,bench_stalled_port_masked_x1000,0
riez_rco_spare,bench_stalled_port_settled_x1000,263
riez_rco_spare,cell_area_um2,9831.72
riez_rco_spare,core_area_um2,228671
riez_rco_spare,die_area_um2,232149
riez_rco_spare,excepted_endpoints,471
riez_rco_spare,exceptions,18
riez_rco_spare,hold_slack_ns,0.010981
riez_rco_spare,max_delays_ns,41.289
riez_rco_spare,period_ns,0.8695
riez_rco_spare,power_mw,366.415
riez_rco_spare,setup_slack_ns,0.021824
riez_rco_spare,spare_changes,0
riez_rco_spare,synth_cells,39390
riez_rco_spare,timed_endpoints,70754
riez_rco_spare,wire_length_um,743908
