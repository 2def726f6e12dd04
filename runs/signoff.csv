name,figure,value
attn_engine,bench_chunk_cycles,4247
attn_engine,cell_area_um2,3065.58
attn_engine,core_area_um2,73360.5
attn_engine,die_area_um2,75729.2
attn_engine,excepted_endpoints,1146
attn_engine,exceptions,31
attn_engine,hold_slack_ns,0.00525
attn_engine,max_delays_ns,8.8404
attn_engine,period_ns,1.0718
attn_engine,power_mw,141.299
attn_engine,setup_slack_ns,0.020035
attn_engine,synth_cells,14577
attn_engine,timed_endpoints,22389
attn_engine,wire_length_um,298050
attn_engine_eco,bench_chunk_cycles,4247
attn_engine_eco,cell_area_um2,3065.62
attn_engine_eco,core_area_um2,73360.5
attn_engine_eco,die_area_um2,75729.2
attn_engine_eco,excepted_endpoints,1146
attn_engine_eco,exceptions,31
attn_engine_eco,hold_slack_ns,0.004416
attn_engine_eco,max_delays_ns,8.8404
attn_engine_eco,period_ns,1.0718
attn_engine_eco,power_mw,141.288
attn_engine_eco,setup_slack_ns,0.020034
attn_engine_eco,synth_cells,14577
attn_engine_eco,timed_endpoints,22389
attn_engine_eco,wire_length_um,281820
attn_head,bench_chunk_cycles,4247
attn_head,cell_area_um2,4995.94
attn_head,core_area_um2,13049.3
attn_head,die_area_um2,13558.7
attn_head,excepted_endpoints,0
attn_head,exceptions,1
attn_head,hold_slack_ns,0.019471
attn_head,period_ns,1.0718
attn_head,power_mw,30.551
attn_head,setup_slack_ns,0.019653
attn_head,synth_cells,29808
attn_head,timed_endpoints,22976
attn_head,wire_length_um,180255
