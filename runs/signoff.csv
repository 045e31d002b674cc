name,figure,value
tks_tile,bench_cycles,5522
tks_tile,bench_fill_2_queries_per_cycle,0.914
tks_tile,bench_fill_4_queries_per_cycle,0.926
tks_tile,bench_scores_per_cycle,46.36
tks_tile,bench_single_query_inserts_per_cycle,0.5
tks_tile,cell_area_um2,1856.03
tks_tile,core_area_um2,2719.58
tks_tile,die_area_um2,2989.72
tks_tile,excepted_endpoints,0
tks_tile,exceptions,1
tks_tile,hold_slack_ns,0.005388
tks_tile,period_ns,0.909
tks_tile,power_mw,1.68301
tks_tile,setup_slack_ns,0.019163
tks_tile,synth_cells,8793
tks_tile,timed_endpoints,10870
tks_tile,wire_length_um,51832.2
tks_top,bench_cycles,33804
tks_top,bench_scores_per_cycle,60.58
tks_top,bench_single_query_inserts_per_cycle,0.5
tks_top,cell_area_um2,7168.15
tks_top,core_area_um2,40561.6
tks_top,die_area_um2,41574
tks_top,excepted_endpoints,0
tks_top,exceptions,1
tks_top,hold_slack_ns,0.005002
tks_top,period_ns,0.909
tks_top,power_mw,64.8908
tks_top,setup_slack_ns,0.000911
tks_top,synth_cells,31782
tks_top,timed_endpoints,40544
tks_top,wire_length_um,347871
