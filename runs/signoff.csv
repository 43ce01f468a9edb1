name,figure,value
rag_node,bench_sample_cycles,1.175
rag_node,cell_area_um2,382483
rag_node,core_area_um2,1.24269e+06
rag_node,die_area_um2,1.25908e+06
rag_node,excepted_endpoints,5708
rag_node,exceptions,21
rag_node,hold_slack_ns,0.034801
rag_node,max_delays_ns,8.5
rag_node,period_ns,8.5106
rag_node,power_mw,23.7835
rag_node,setup_slack_ns,0.704408
rag_node,synth_cells,22642
rag_node,timed_endpoints,21602
rag_node,wire_length_um,1.12941e+06
rag_top,bench_sample_cycles,1.175
rag_top,cell_area_um2,194934
rag_top,core_area_um2,6.60746e+06
rag_top,die_area_um2,6.66887e+06
rag_top,excepted_endpoints,2712
rag_top,exceptions,24
rag_top,hold_slack_ns,0.103764
rag_top,max_delays_ns,8.5
rag_top,period_ns,8.5106
rag_top,power_mw,112.406
rag_top,setup_slack_ns,0.388363
rag_top,synth_cells,7335
rag_top,timed_endpoints,15017
rag_top,wire_length_um,1.19983e+06
