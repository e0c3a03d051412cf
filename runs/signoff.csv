name,figure,value
dogpf,bench_conflicts,2558
dogpf,bench_latency_cycles,297
dogpf,bench_latency_spread_cycles,0
dogpf,bench_mbist_cycles,2580
dogpf,bench_tile_cells,32
dogpf,bench_tile_cycles,258
dogpf,cell_area_um2,26801.9
dogpf,core_area_um2,67370.2
dogpf,die_area_um2,69695.8
dogpf,excepted_endpoints,19226
dogpf,exceptions,19
dogpf,hold_slack_ns,0.004351
dogpf,max_delays_ns,10.938
dogpf,period_ns,0.938
dogpf,power_mw,155.758
dogpf,setup_slack_ns,0.00501
dogpf,synth_cells,162009
dogpf,tile_cycles_over_stream,0
dogpf,timed_endpoints,346920
dogpf,wire_length_um,1.13877e+06
