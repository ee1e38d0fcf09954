name,figure,value
vrf_slice,bench_permute_elements_per_cycle,16
vrf_slice,bench_read_latency_cycles,6
vrf_slice,bench_segment_elements_per_cycle,15.75
vrf_slice,cell_area_um2,4339.75
vrf_slice,core_area_um2,14556.7
vrf_slice,die_area_um2,15105.3
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,1
vrf_slice,hold_slack_ns,0.017635
vrf_slice,period_ns,1
vrf_slice,power_mw,65.6425
vrf_slice,setup_slack_ns,0.036394
vrf_slice,synth_cells,19572
vrf_slice,timed_endpoints,35848
vrf_slice,wire_length_um,282409
vrf_slice_revb,bench_permute_elements_per_cycle,16
vrf_slice_revb,bench_read_latency_cycles,6
vrf_slice_revb,bench_segment_elements_per_cycle,15.75
vrf_slice_revb,cell_area_um2,4352.76
vrf_slice_revb,core_area_um2,14556.7
vrf_slice_revb,die_area_um2,15105.3
vrf_slice_revb,excepted_endpoints,0
vrf_slice_revb,exceptions,1
vrf_slice_revb,hold_slack_ns,0.017635
vrf_slice_revb,period_ns,1
vrf_slice_revb,power_mw,65.656
vrf_slice_revb,setup_slack_ns,0.027391
vrf_slice_revb,synth_cells,19660
vrf_slice_revb,timed_endpoints,35918
vrf_slice_revb,wire_length_um,282960
vrf_top,bench_permute_elements_per_cycle,16
vrf_top,bench_read_latency_cycles,6
vrf_top,bench_segment_elements_per_cycle,15.75
vrf_top,cell_area_um2,11467.5
vrf_top,core_area_um2,254697
vrf_top,die_area_um2,257209
vrf_top,excepted_endpoints,378
vrf_top,exceptions,13
vrf_top,hold_slack_ns,0.004644
vrf_top,max_delays_ns,1
vrf_top,period_ns,1
vrf_top,power_mw,550.894
vrf_top,setup_slack_ns,0.004341
vrf_top,synth_cells,46749
vrf_top,timed_endpoints,74193
vrf_top,wire_length_um,1.33944e+06
vrf_top_revb,bench_permute_elements_per_cycle,16
vrf_top_revb,bench_read_latency_cycles,6
vrf_top_revb,bench_segment_elements_per_cycle,15.75
vrf_top_revb,cell_area_um2,11468.7
vrf_top_revb,core_area_um2,254697
vrf_top_revb,die_area_um2,257209
vrf_top_revb,excepted_endpoints,378
vrf_top_revb,exceptions,13
vrf_top_revb,hold_slack_ns,0.003729
vrf_top_revb,max_delays_ns,1
vrf_top_revb,period_ns,1
vrf_top_revb,power_mw,550.314
vrf_top_revb,setup_slack_ns,0.004164
vrf_top_revb,synth_cells,46641
vrf_top_revb,timed_endpoints,74193
vrf_top_revb,wire_length_um,1.33945e+06
vrf_top_revb_metal,bench_permute_elements_per_cycle,16
vrf_top_revb_metal,bench_read_latency_cycles,6
vrf_top_revb_metal,bench_segment_elements_per_cycle,15.75
vrf_top_revb_metal,cell_area_um2,11468.7
vrf_top_revb_metal,core_area_um2,254697
vrf_top_revb_metal,die_area_um2,257209
vrf_top_revb_metal,excepted_endpoints,378
vrf_top_revb_metal,exceptions,13
vrf_top_revb_metal,hold_slack_ns,0.003729
vrf_top_revb_metal,max_delays_ns,1
vrf_top_revb_metal,period_ns,1
vrf_top_revb_metal,power_mw,550.314
vrf_top_revb_metal,setup_slack_ns,0.004164
vrf_top_revb_metal,synth_cells,46585
vrf_top_revb_metal,timed_endpoints,74193
vrf_top_revb_metal,wire_length_um,1.33994e+06
