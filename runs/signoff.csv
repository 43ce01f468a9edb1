name,figure,value
rag_node,bench_sample_cycles,1.175
rag_node,cell_area_um2,335000
rag_node,core_area_um2,1.20131e+06
rag_node,die_area_um2,1.21724e+06
rag_node,excepted_endpoints,4268
rag_node,exceptions,21
rag_node,hold_slack_ns,0.045716
rag_node,max_delays_ns,8.5
rag_node,period_ns,8.5106
rag_node,power_mw,22.8358
rag_node,setup_slack_ns,0.64382
rag_node,synth_cells,19270
rag_node,timed_endpoints,19362
rag_node,wire_length_um,962914
rag_top,bench_sample_cycles,1.175
rag_top,cell_area_um2,195396
rag_top,core_area_um2,6.42823e+06
rag_top,die_area_um2,6.48882e+06
rag_top,excepted_endpoints,2710
rag_top,exceptions,24
rag_top,hold_slack_ns,0.075701
rag_top,max_delays_ns,8.5
rag_top,period_ns,8.5106
rag_top,power_mw,108.707
rag_top,setup_slack_ns,0.197179
rag_top,synth_cells,7299
rag_top,timed_endpoints,14993
rag_top,wire_length_um,1.20231e+06
