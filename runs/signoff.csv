name,figure,value
sbuf_slice,bench_cycles,4725
sbuf_slice,bench_read_cells_per_cycle,4
sbuf_slice,bench_read_latency_max_cycles,8
sbuf_slice,bench_read_latency_min_cycles,8
sbuf_slice,bench_write_cells_per_cycle,4
sbuf_slice,cell_area_um2,9435.68
sbuf_slice,core_area_um2,148237
sbuf_slice,die_area_um2,149167
sbuf_slice,excepted_endpoints,336
sbuf_slice,exceptions,16
sbuf_slice,hold_slack_ns,0.003745
sbuf_slice,max_delays_ns,1.111
sbuf_slice,period_ns,1.111
sbuf_slice,power_mw,288.784
sbuf_slice,read_latency_spread_cycles,0
sbuf_slice,setup_slack_ns,0.009953
sbuf_slice,synth_cells,40107
sbuf_slice,timed_endpoints,75004
sbuf_slice,wire_length_um,1.34614e+06
sbuf_tile,bench_cycles,4725
sbuf_tile,bench_read_cells_per_cycle,4
sbuf_tile,bench_read_latency_max_cycles,8
sbuf_tile,bench_read_latency_min_cycles,8
sbuf_tile,bench_write_cells_per_cycle,4
sbuf_tile,cell_area_um2,3186.01
sbuf_tile,core_area_um2,26070.4
sbuf_tile,die_area_um2,26459.6
sbuf_tile,excepted_endpoints,0
sbuf_tile,exceptions,4
sbuf_tile,hold_slack_ns,0.007084
sbuf_tile,period_ns,1.111
sbuf_tile,power_mw,61.7278
sbuf_tile,setup_slack_ns,0.006075
sbuf_tile,synth_cells,18051
sbuf_tile,timed_endpoints,17436
sbuf_tile,wire_length_um,530747
