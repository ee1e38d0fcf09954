name,figure,value
vrf_slice,bench_permute_elements_per_cycle,16
vrf_slice,bench_read_latency_cycles,6
vrf_slice,bench_segment_elements_per_cycle,15.75
vrf_slice,cell_area_um2,4129.71
vrf_slice,core_area_um2,12955.4
vrf_slice,die_area_um2,13490.1
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,2
vrf_slice,hold_slack_ns,0.017861
vrf_slice,period_ns,1
vrf_slice,power_mw,65.5395
vrf_slice,setup_slack_ns,0.039346
vrf_slice,synth_cells,18427
vrf_slice,timed_endpoints,28190
vrf_slice,wire_length_um,280911
vrf_top,bench_permute_elements_per_cycle,16
vrf_top,bench_read_latency_cycles,6
vrf_top,bench_segment_elements_per_cycle,15.75
vrf_top,cell_area_um2,11313
vrf_top,core_area_um2,226095
vrf_top,die_area_um2,228388
vrf_top,hold_slack_ns,0.000466
vrf_top,period_ns,1
vrf_top,power_mw,547.309
vrf_top,setup_slack_ns,0.002889
vrf_top,synth_cells,45698
vrf_top,wire_length_um,1.20415e+06
