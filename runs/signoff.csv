name,figure,value
sbuf_tile,bench_cycles,4725
sbuf_tile,bench_read_cells_per_cycle,4
sbuf_tile,bench_read_latency_max_cycles,8
sbuf_tile,bench_read_latency_min_cycles,8
sbuf_tile,bench_write_cells_per_cycle,4
sbuf_tile,cell_area_um2,3202.42
sbuf_tile,core_area_um2,26070.4
sbuf_tile,die_area_um2,26459.6
sbuf_tile,excepted_endpoints,0
sbuf_tile,exceptions,4
sbuf_tile,hold_slack_ns,0.004294
sbuf_tile,period_ns,1.111
sbuf_tile,power_mw,61.7605
sbuf_tile,setup_slack_ns,0.004219
sbuf_tile,synth_cells,18051
sbuf_tile,timed_endpoints,17436
sbuf_tile,wire_length_um,532832
