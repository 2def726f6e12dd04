name,figure,value
attn_engine,bench_chunk_cycles,4247
attn_engine,cell_area_um2,3065.9
attn_engine,core_area_um2,73360.5
attn_engine,die_area_um2,75729.2
attn_engine,excepted_endpoints,1146
attn_engine,exceptions,31
attn_engine,hold_slack_ns,0.002524
attn_engine,max_delays_ns,8.8404
attn_engine,period_ns,1.0718
attn_engine,power_mw,141.405
attn_engine,setup_slack_ns,0.020028
attn_engine,synth_cells,14577
attn_engine,timed_endpoints,22389
attn_engine,wire_length_um,297259
attn_engine_a1,bench_chunk_cycles,4247
attn_engine_a1,cell_area_um2,3065.9
attn_engine_a1,core_area_um2,73360.5
attn_engine_a1,die_area_um2,75729.2
attn_engine_a1,excepted_endpoints,1146
attn_engine_a1,exceptions,31
attn_engine_a1,hold_slack_ns,0.002524
attn_engine_a1,max_delays_ns,8.8404
attn_engine_a1,period_ns,1.0718
attn_engine_a1,power_mw,141.404
attn_engine_a1,setup_slack_ns,0.020023
attn_engine_a1,synth_cells,14331
attn_engine_a1,timed_endpoints,22389
attn_engine_a1,wire_length_um,297385
attn_engine_eco,bench_chunk_cycles,4247
attn_engine_eco,cell_area_um2,3065.94
attn_engine_eco,core_area_um2,73360.5
attn_engine_eco,die_area_um2,75729.2
attn_engine_eco,excepted_endpoints,1146
attn_engine_eco,exceptions,31
attn_engine_eco,hold_slack_ns,0.001666
attn_engine_eco,max_delays_ns,8.8404
attn_engine_eco,period_ns,1.0718
attn_engine_eco,power_mw,141.394
attn_engine_eco,setup_slack_ns,0.020027
attn_engine_eco,synth_cells,14577
attn_engine_eco,timed_endpoints,22389
attn_engine_eco,wire_length_um,281054
attn_head,bench_chunk_cycles,4247
attn_head,cell_area_um2,4995.94
attn_head,core_area_um2,13049.3
attn_head,die_area_um2,13558.7
attn_head,excepted_endpoints,0
attn_head,exceptions,1
attn_head,hold_slack_ns,0.019535
attn_head,period_ns,1.0718
attn_head,power_mw,30.5783
attn_head,setup_slack_ns,0.020114
attn_head,synth_cells,29808
attn_head,timed_endpoints,22976
attn_head,wire_length_um,180255
