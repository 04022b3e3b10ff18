name,figure,value
levanzo_tkf,bench_d128_stalls,0
levanzo_tkf,bench_d128_stream_beats,1600
levanzo_tkf,bench_d128_stream_cycles,1600
levanzo_tkf,bench_d64_held_beats,1535
levanzo_tkf,bench_d64_held_cycles,2682
levanzo_tkf,bench_d64_onset_cycles,65
levanzo_tkf,bench_d64_stalls,1147
levanzo_tkf,bench_d64_stream_beats,1600
levanzo_tkf,bench_d64_stream_cycles,2747
levanzo_tkf,bench_d96_held_beats,2498
levanzo_tkf,bench_d96_held_cycles,2915
levanzo_tkf,bench_d96_onset_cycles,1102
levanzo_tkf,bench_d96_stalls,417
levanzo_tkf,bench_d96_stream_beats,3600
levanzo_tkf,bench_d96_stream_cycles,4017
levanzo_tkf,bench_lanes,32
levanzo_tkf,bench_stream_beats,4800
levanzo_tkf,bench_stream_cycles,4800
levanzo_tkf,bench_window_end_ns,4800
levanzo_tkf,bench_window_start_ns,284
levanzo_tkf,cell_area_um2,9249.09
levanzo_tkf,core_area_um2,28927.2
levanzo_tkf,die_area_um2,30456.1
levanzo_tkf,excepted_endpoints,1180
levanzo_tkf,exceptions,12
levanzo_tkf,hold_slack_ns,0.003748
levanzo_tkf,max_delays_ns,0.941
levanzo_tkf,period_ns,0.941
levanzo_tkf,power_mw,25.4914
levanzo_tkf,setup_slack_ns,0.008976
levanzo_tkf,stream_efficiency,1
levanzo_tkf,synth_cells,59605
levanzo_tkf,timed_endpoints,52389
levanzo_tkf,wire_length_um,487053
levanzo_tkf_eco,bench_d128_stalls,0
levanzo_tkf_eco,bench_d128_stream_beats,1600
levanzo_tkf_eco,bench_d128_stream_cycles,1600
levanzo_tkf_eco,bench_d64_held_beats,1535
levanzo_tkf_eco,bench_d64_held_cycles,2682
levanzo_tkf_eco,bench_d64_onset_cycles,65
levanzo_tkf_eco,bench_d64_stalls,1147
levanzo_tkf_eco,bench_d64_stream_beats,1600
levanzo_tkf_eco,bench_d64_stream_cycles,2747
levanzo_tkf_eco,bench_d96_held_beats,2498
levanzo_tkf_eco,bench_d96_held_cycles,2915
levanzo_tkf_eco,bench_d96_onset_cycles,1102
levanzo_tkf_eco,bench_d96_stalls,417
levanzo_tkf_eco,bench_d96_stream_beats,3600
levanzo_tkf_eco,bench_d96_stream_cycles,4017
levanzo_tkf_eco,bench_lanes,32
levanzo_tkf_eco,bench_stream_beats,4800
levanzo_tkf_eco,bench_stream_cycles,4800
levanzo_tkf_eco,bench_window_end_ns,4800
levanzo_tkf_eco,bench_window_start_ns,284
levanzo_tkf_eco,cell_area_um2,9249.09
levanzo_tkf_eco,core_area_um2,28927.2
levanzo_tkf_eco,die_area_um2,30456.1
levanzo_tkf_eco,excepted_endpoints,1186
levanzo_tkf_eco,exceptions,12
levanzo_tkf_eco,hold_slack_ns,0.003759
levanzo_tkf_eco,max_delays_ns,0.941
levanzo_tkf_eco,period_ns,0.941
levanzo_tkf_eco,power_mw,25.4939
levanzo_tkf_eco,setup_slack_ns,0.00895
levanzo_tkf_eco,stream_efficiency,1
levanzo_tkf_eco,synth_cells,59614
levanzo_tkf_eco,timed_endpoints,52392
levanzo_tkf_eco,wire_length_um,487198
