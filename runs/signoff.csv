name,figure,value
rop_slice,bench_cycles,18262
rop_slice,bench_lanes,3
rop_slice,bench_pixels_per_kcycle,375
rop_slice,cell_area_um2,12117.1
rop_slice,core_area_um2,31370.2
rop_slice,die_area_um2,32140.3
rop_slice,die_aspect_ratio,1.06304
rop_slice,excepted_endpoints,1836
rop_slice,exceptions,8
rop_slice,hold_slack_ns,0.005046
rop_slice,max_delays_ns,11.111
rop_slice,period_ns,1.111
rop_slice,power_mw,66.7635
rop_slice,setup_slack_ns,0.017725
rop_slice,synth_cells,87604
rop_slice,throughput_of_peak,1
rop_slice,timed_endpoints,52100
rop_slice,wire_length_um,572503
rop_slice-minmax,bench_cycles,18262
rop_slice-minmax,bench_lanes,3
rop_slice-minmax,bench_pixels_per_kcycle,375
rop_slice-minmax,cell_area_um2,12184.5
rop_slice-minmax,core_area_um2,31370.2
rop_slice-minmax,die_area_um2,32140.3
rop_slice-minmax,die_aspect_ratio,1.06304
rop_slice-minmax,excepted_endpoints,1836
rop_slice-minmax,exceptions,8
rop_slice-minmax,hold_slack_ns,0.005548
rop_slice-minmax,max_delays_ns,11.111
rop_slice-minmax,period_ns,1.111
rop_slice-minmax,power_mw,67.0708
rop_slice-minmax,setup_slack_ns,0.017364
rop_slice-minmax,synth_cells,87866
rop_slice-minmax,throughput_of_peak,1
rop_slice-minmax,timed_endpoints,52100
rop_slice-minmax,wire_length_um,582686
rop_slice-power,bench_cycles,18262
rop_slice-power,bench_lanes,3
rop_slice-power,bench_pixels_per_kcycle,375
rop_slice-power,cell_area_um2,12059
rop_slice-power,core_area_um2,31370.2
rop_slice-power,die_area_um2,32140.3
rop_slice-power,die_aspect_ratio,1.06304
rop_slice-power,excepted_endpoints,1836
rop_slice-power,exceptions,8
rop_slice-power,hold_slack_ns,0.005396
rop_slice-power,max_delays_ns,11.111
rop_slice-power,period_ns,1.111
rop_slice-power,power_mw,63.5032
rop_slice-power,setup_slack_ns,0.010715
rop_slice-power,synth_cells,87866
rop_slice-power,throughput_of_peak,1
rop_slice-power,timed_endpoints,52100
rop_slice-power,wire_length_um,582731
rop_slice-spare,bench_cycles,18262
rop_slice-spare,bench_lanes,3
rop_slice-spare,bench_pixels_per_kcycle,375
rop_slice-spare,cell_area_um2,12229.8
rop_slice-spare,core_area_um2,31370.2
rop_slice-spare,die_area_um2,32140.3
rop_slice-spare,die_aspect_ratio,1.06304
rop_slice-spare,excepted_endpoints,1836
rop_slice-spare,exceptions,8
rop_slice-spare,hold_slack_ns,0.006089
rop_slice-spare,max_delays_ns,11.111
rop_slice-spare,period_ns,1.111
rop_slice-spare,power_mw,63.5105
rop_slice-spare,setup_slack_ns,0.011053
rop_slice-spare,synth_cells,87866
rop_slice-spare,throughput_of_peak,1
rop_slice-spare,timed_endpoints,52100
rop_slice-spare,wire_length_um,583588
