name,figure,value
rop_slice,bench_cycles,14528
rop_slice,bench_lanes,4
rop_slice,bench_pixels_per_kcycle,500
rop_slice,cell_area_um2,13254.1
rop_slice,core_area_um2,32603.4
rop_slice,die_area_um2,33389.1
rop_slice,die_aspect_ratio,1.10435
rop_slice,excepted_endpoints,1816
rop_slice,exceptions,8
rop_slice,hold_slack_ns,0.005175
rop_slice,max_delays_ns,11.111
rop_slice,period_ns,1.111
rop_slice,power_mw,69.8091
rop_slice,setup_slack_ns,0.00635
rop_slice,synth_cells,92059
rop_slice,throughput_of_peak,1
rop_slice,timed_endpoints,53202
rop_slice,wire_length_um,617505
