name,figure,value
levanzo_tkf,bench_lanes,16
levanzo_tkf,bench_stream_beats,4800
levanzo_tkf,bench_stream_cycles,9599
levanzo_tkf,bench_window_end_ns,9315
levanzo_tkf,bench_window_start_ns,284
levanzo_tkf,cell_area_um2,7745.06
levanzo_tkf,core_area_um2,26762
levanzo_tkf,die_area_um2,28233.3
levanzo_tkf,excepted_endpoints,1180
levanzo_tkf,exceptions,12
levanzo_tkf,hold_slack_ns,0.002309
levanzo_tkf,max_delays_ns,0.941
levanzo_tkf,period_ns,0.941
levanzo_tkf,power_mw,31.4445
levanzo_tkf,setup_slack_ns,0.006474
levanzo_tkf,stream_efficiency,1.0001
levanzo_tkf,synth_cells,50591
levanzo_tkf,timed_endpoints,49212
levanzo_tkf,wire_length_um,457406
