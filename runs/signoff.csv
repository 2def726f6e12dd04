name,figure,value
attn_head,bench_chunk_cycles,4247
attn_head,cell_area_um2,5035.31
attn_head,core_area_um2,13079.2
attn_head,die_area_um2,13589.3
attn_head,excepted_endpoints,0
attn_head,exceptions,2
attn_head,hold_slack_ns,0.013948
attn_head,period_ns,1.0718
attn_head,power_mw,30.986
attn_head,setup_slack_ns,0.03879
attn_head,synth_cells,30019
attn_head,timed_endpoints,18552
attn_head,wire_length_um,182981
