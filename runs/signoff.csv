name,figure,value
svt_part,bench_group_latency_cycles,65
svt_part,bench_idle_from_ns,24744
svt_part,bench_idle_to_ns,27744
svt_part,bench_symbol_cycles,12014
svt_part,cell_area_um2,6434.96
svt_part,core_area_um2,18599.4
svt_part,die_area_um2,19194.3
svt_part,excepted_endpoints,0
svt_part,exceptions,4
svt_part,hold_slack_ns,0.009744
svt_part,period_ns,1
svt_part,power_mw,19.1436
svt_part,setup_slack_ns,0.030732
svt_part,synth_cells,37018
svt_part,timed_endpoints,28624
svt_part,wire_length_um,425791
