name,figure,value
hati_svt,bench_group_latency_cycles,65
hati_svt,bench_idle_from_ns,24744
hati_svt,bench_idle_to_ns,27744
hati_svt,bench_symbol_cycles,12014
hati_svt,cell_area_um2,4515.15
hati_svt,core_area_um2,199634
hati_svt,die_area_um2,201679
hati_svt,excepted_endpoints,8
hati_svt,exceptions,8
hati_svt,hold_slack_ns,0.012179
hati_svt,max_delays_ns,1
hati_svt,period_ns,1
hati_svt,power_mw,157.346
hati_svt,setup_slack_ns,0.048879
hati_svt,synth_cells,20746
hati_svt,timed_endpoints,27908
hati_svt,wire_length_um,549269
svt_part,bench_group_latency_cycles,65
svt_part,bench_idle_from_ns,24744
svt_part,bench_idle_to_ns,27744
svt_part,bench_symbol_cycles,12014
svt_part,cell_area_um2,6307.42
svt_part,core_area_um2,18599.4
svt_part,die_area_um2,19194.3
svt_part,excepted_endpoints,0
svt_part,exceptions,4
svt_part,hold_slack_ns,0.012047
svt_part,period_ns,1
svt_part,power_mw,18.9254
svt_part,setup_slack_ns,0.035248
svt_part,synth_cells,36572
svt_part,timed_endpoints,28644
svt_part,wire_length_um,367198
