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
