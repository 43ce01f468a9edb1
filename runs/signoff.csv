name,figure,value
rag_node,bench_sample_cycles,1.175
rag_node,cell_area_um2,405758
rag_node,core_area_um2,1.25451e+06
rag_node,die_area_um2,1.27103e+06
rag_node,excepted_endpoints,5936
rag_node,exceptions,21
rag_node,hold_slack_ns,0.062459
rag_node,max_delays_ns,8.5
rag_node,period_ns,8.5106
rag_node,power_mw,15.7459
rag_node,setup_slack_ns,0.225563
rag_node,synth_cells,23268
rag_node,timed_endpoints,22677
rag_node,wire_length_um,1.14088e+06
rag_top,bench_sample_cycles,1.175
rag_top,cell_area_um2,227907
rag_top,core_area_um2,6.65867e+06
rag_top,die_area_um2,6.72031e+06
rag_top,excepted_endpoints,2942
rag_top,exceptions,24
rag_top,hold_slack_ns,0.107415
rag_top,max_delays_ns,8.5
rag_top,period_ns,8.5106
rag_top,power_mw,77.1367
rag_top,setup_slack_ns,0.232268
rag_top,synth_cells,8161
rag_top,timed_endpoints,16614
rag_top,wire_length_um,1.27439e+06
