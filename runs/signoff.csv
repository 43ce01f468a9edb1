name,figure,value
rag_node,bench_sample_cycles,1.175
rag_node,cell_area_um2,381204
rag_node,core_area_um2,1.24269e+06
rag_node,die_area_um2,1.25908e+06
rag_node,excepted_endpoints,5720
rag_node,exceptions,21
rag_node,hold_slack_ns,0.074187
rag_node,max_delays_ns,8.5
rag_node,period_ns,8.5106
rag_node,power_mw,18.8771
rag_node,setup_slack_ns,0.283809
rag_node,synth_cells,22622
rag_node,timed_endpoints,21614
rag_node,wire_length_um,1.09284e+06
rag_top,bench_sample_cycles,1.175
rag_top,cell_area_um2,197833
rag_top,core_area_um2,6.60746e+06
rag_top,die_area_um2,6.66887e+06
rag_top,excepted_endpoints,2716
rag_top,exceptions,24
rag_top,hold_slack_ns,0.107594
rag_top,max_delays_ns,8.5
rag_top,period_ns,8.5106
rag_top,power_mw,89.5622
rag_top,setup_slack_ns,0.173169
rag_top,synth_cells,7404
rag_top,timed_endpoints,15033
rag_top,wire_length_um,1.25618e+06
