name,figure,value
rag_node,bench_sample_cycles,1.175
rag_node,cell_area_um2,389116
rag_node,core_area_um2,1.24269e+06
rag_node,die_area_um2,1.25908e+06
rag_node,excepted_endpoints,5720
rag_node,exceptions,21
rag_node,hold_slack_ns,0.061679
rag_node,max_delays_ns,8.5
rag_node,period_ns,8.5106
rag_node,power_mw,18.9552
rag_node,setup_slack_ns,0.692577
rag_node,synth_cells,22587
rag_node,timed_endpoints,21614
rag_node,wire_length_um,1.1509e+06
rag_node-eco,bench_sample_cycles,1.175
rag_node-eco,cell_area_um2,389116
rag_node-eco,core_area_um2,1.24269e+06
rag_node-eco,die_area_um2,1.25908e+06
rag_node-eco,excepted_endpoints,5720
rag_node-eco,exceptions,21
rag_node-eco,hold_slack_ns,0.06168
rag_node-eco,max_delays_ns,8.5
rag_node-eco,period_ns,8.5106
rag_node-eco,power_mw,15.362
rag_node-eco,setup_slack_ns,0.519472
rag_node-eco,synth_cells,22724
rag_node-eco,timed_endpoints,21614
rag_node-eco,wire_length_um,1.15381e+06
rag_top,bench_sample_cycles,1.175
rag_top,cell_area_um2,208208
rag_top,core_area_um2,6.60746e+06
rag_top,die_area_um2,6.66887e+06
rag_top,excepted_endpoints,2716
rag_top,exceptions,24
rag_top,hold_slack_ns,0.070484
rag_top,max_delays_ns,8.5
rag_top,period_ns,8.5106
rag_top,power_mw,89.8877
rag_top,setup_slack_ns,0.244106
rag_top,synth_cells,7404
rag_top,timed_endpoints,15033
rag_top,wire_length_um,1.2365e+06
rag_top-eco,bench_sample_cycles,1.175
rag_top-eco,cell_area_um2,208208
rag_top-eco,core_area_um2,6.60746e+06
rag_top-eco,die_area_um2,6.66887e+06
rag_top-eco,excepted_endpoints,2716
rag_top-eco,exceptions,24
rag_top-eco,hold_slack_ns,0.070484
rag_top-eco,max_delays_ns,8.5
rag_top-eco,period_ns,8.5106
rag_top-eco,power_mw,75.5149
rag_top-eco,setup_slack_ns,0.244106
rag_top-eco,synth_cells,7404
rag_top-eco,timed_endpoints,15033
rag_top-eco,wire_length_um,1.2365e+06
