name,figure,value
tks_tile,bench_cycles,5506
tks_tile,bench_fill_2_queries_per_cycle,0.958
tks_tile,bench_fill_4_queries_per_cycle,1
tks_tile,bench_fill_random_s1_2_queries_later_per_cycle,0.984
tks_tile,bench_fill_random_s1_2_queries_per_cycle,0.984
tks_tile,bench_fill_random_s1_4_queries_per_cycle,0.998
tks_tile,bench_fill_random_s2_2_queries_later_per_cycle,0.984
tks_tile,bench_fill_random_s2_2_queries_per_cycle,0.969
tks_tile,bench_fill_random_s2_4_queries_per_cycle,1
tks_tile,bench_fill_random_s3_2_queries_later_per_cycle,1
tks_tile,bench_fill_random_s3_2_queries_per_cycle,1
tks_tile,bench_fill_random_s3_4_queries_per_cycle,1
tks_tile,bench_fill_random_s4_2_queries_later_per_cycle,1
tks_tile,bench_fill_random_s4_2_queries_per_cycle,1
tks_tile,bench_fill_random_s4_4_queries_per_cycle,1
tks_tile,bench_fill_random_s5_2_queries_later_per_cycle,0.992
tks_tile,bench_fill_random_s5_2_queries_per_cycle,0.992
tks_tile,bench_fill_random_s5_4_queries_per_cycle,1
tks_tile,bench_fill_random_s6_2_queries_later_per_cycle,0.988
tks_tile,bench_fill_random_s6_2_queries_per_cycle,1
tks_tile,bench_fill_random_s6_4_queries_per_cycle,1
tks_tile,bench_scores_per_cycle,46.49
tks_tile,bench_single_query_inserts_per_cycle,0.5
tks_tile,cell_area_um2,1909.59
tks_tile,core_area_um2,2711.76
tks_tile,die_area_um2,2981.32
tks_tile,excepted_endpoints,0
tks_tile,exceptions,1
tks_tile,hold_slack_ns,0.007795
tks_tile,period_ns,0.909
tks_tile,power_mw,1.71018
tks_tile,setup_slack_ns,0.004856
tks_tile,synth_cells,9233
tks_tile,timed_endpoints,10950
tks_tile,wire_length_um,54540.5
tks_top,bench_cycles,5506
tks_top,bench_fill_2_queries_per_cycle,0.958
tks_top,bench_fill_4_queries_per_cycle,1
tks_top,bench_fill_random_s1_2_queries_later_per_cycle,0.984
tks_top,bench_fill_random_s1_2_queries_per_cycle,0.984
tks_top,bench_fill_random_s1_4_queries_per_cycle,0.998
tks_top,bench_fill_random_s2_2_queries_later_per_cycle,0.984
tks_top,bench_fill_random_s2_2_queries_per_cycle,0.969
tks_top,bench_fill_random_s2_4_queries_per_cycle,1
tks_top,bench_fill_random_s3_2_queries_later_per_cycle,1
tks_top,bench_fill_random_s3_2_queries_per_cycle,1
tks_top,bench_fill_random_s3_4_queries_per_cycle,1
tks_top,bench_fill_random_s4_2_queries_later_per_cycle,1
tks_top,bench_fill_random_s4_2_queries_per_cycle,1
tks_top,bench_fill_random_s4_4_queries_per_cycle,1
tks_top,bench_fill_random_s5_2_queries_later_per_cycle,0.992
tks_top,bench_fill_random_s5_2_queries_per_cycle,0.992
tks_top,bench_fill_random_s5_4_queries_per_cycle,1
tks_top,bench_fill_random_s6_2_queries_later_per_cycle,0.988
tks_top,bench_fill_random_s6_2_queries_per_cycle,1
tks_top,bench_fill_random_s6_4_queries_per_cycle,1
tks_top,bench_scores_per_cycle,46.49
tks_top,bench_single_query_inserts_per_cycle,0.5
tks_top,cell_area_um2,8358.93
tks_top,core_area_um2,40561.6
tks_top,die_area_um2,41574
tks_top,excepted_endpoints,0
tks_top,exceptions,1
tks_top,hold_slack_ns,0.005617
tks_top,period_ns,0.909
tks_top,power_mw,79.243
tks_top,setup_slack_ns,-0.02091
tks_top,synth_cells,39233
tks_top,timed_endpoints,43848
tks_top,wire_length_um,359617
