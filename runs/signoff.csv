name,figure,value
rsu_slice,bench_drain_cycles_4k,127
rsu_slice,bench_first_beat_cycles,12
rsu_slice,bench_virus_end_ns,3997
rsu_slice,bench_virus_start_ns,221
rsu_slice,cell_area_um2,7315.31
rsu_slice,core_area_um2,35165.6
rsu_slice,die_area_um2,36804.6
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,2
rsu_slice,hold_slack_ns,0.002811
rsu_slice,period_ns,0.943
rsu_slice,power_mw,70.5484
rsu_slice,setup_slack_ns,0.004824
rsu_slice,synth_cells,44665
rsu_slice,timed_endpoints,41342
rsu_slice,wire_length_um,443472
rsu_top,bench_drain_cycles_4k,128
rsu_top,bench_virus_end_ns,5219
rsu_top,bench_virus_start_ns,1344
rsu_top,cell_area_um2,5756.64
rsu_top,core_area_um2,335213
rsu_top,die_area_um2,340489
rsu_top,excepted_endpoints,1156
rsu_top,exceptions,8
rsu_top,hold_slack_ns,0.003073
rsu_top,max_delays_ns,0.943
rsu_top,period_ns,0.943
rsu_top,power_mw,572.001
rsu_top,setup_slack_ns,0.004142
rsu_top,synth_cells,27977
rsu_top,timed_endpoints,37544
rsu_top,wire_length_um,750256
