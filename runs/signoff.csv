name,figure,value
home_bank,bench_post_permille,1000
home_bank,bench_read_latency_cycles,7
home_bank,bench_read_permille,1000
home_bank,cell_area_um2,3071.54
home_bank,core_area_um2,18351
home_bank,die_area_um2,19000
home_bank,excepted_endpoints,4
home_bank,exceptions,3
home_bank,hold_slack_ns,0.01086
home_bank,period_ns,1.111
home_bank,power_mw,51.4002
home_bank,setup_slack_ns,0.002648
home_bank,synth_cells,16405
home_bank,timed_endpoints,19198
home_bank,wire_length_um,181510
home_bank_b0,bench_post_permille,1000
home_bank_b0,bench_read_latency_cycles,7
home_bank_b0,bench_read_permille,1000
home_bank_b0,cell_area_um2,3081.8
home_bank_b0,core_area_um2,18351
home_bank_b0,die_area_um2,19000
home_bank_b0,eco_cells_pct,0.662345
home_bank_b0,excepted_endpoints,4
home_bank_b0,exceptions,3
home_bank_b0,hold_slack_ns,0.007489
home_bank_b0,period_ns,1.111
home_bank_b0,power_mw,51.4022
home_bank_b0,setup_slack_ns,0.008661
home_bank_b0,synth_cells,16405
home_bank_b0,timed_endpoints,19198
home_bank_b0,wire_length_um,181637
home_bank_c0,bench_post_permille,1000
home_bank_c0,bench_read_latency_cycles,7
home_bank_c0,bench_read_permille,1000
home_bank_c0,cell_area_um2,3283.5
home_bank_c0,core_area_um2,18351
home_bank_c0,die_area_um2,19000
home_bank_c0,eco_cells_pct,4.66679
home_bank_c0,excepted_endpoints,4
home_bank_c0,exceptions,3
home_bank_c0,hold_slack_ns,0.006113
home_bank_c0,period_ns,1.111
home_bank_c0,power_mw,51.5075
home_bank_c0,setup_slack_ns,0.006965
home_bank_c0,synth_cells,17265
home_bank_c0,timed_endpoints,20326
home_bank_c0,wire_length_um,199338
post_engine,bench_post_permille,1000
post_engine,bench_read_latency_cycles,7
post_engine,bench_read_permille,1000
post_engine,cell_area_um2,2504.52
post_engine,core_area_um2,5493.92
post_engine,die_area_um2,5826.6
post_engine,excepted_endpoints,4
post_engine,exceptions,3
post_engine,hold_slack_ns,0.003394
post_engine,period_ns,1.111
post_engine,power_mw,12.978
post_engine,setup_slack_ns,0.02013
post_engine,synth_cells,10137
post_engine,timed_endpoints,17480
post_engine,wire_length_um,78348.8
post_engine_b0,bench_post_permille,1000
post_engine_b0,bench_read_latency_cycles,7
post_engine_b0,bench_read_permille,1000
post_engine_b0,cell_area_um2,2509.25
post_engine_b0,core_area_um2,5493.92
post_engine_b0,die_area_um2,5826.6
post_engine_b0,eco_cells_pct,0.498876
post_engine_b0,excepted_endpoints,4
post_engine_b0,exceptions,3
post_engine_b0,hold_slack_ns,0.003107
post_engine_b0,period_ns,1.111
post_engine_b0,power_mw,12.9788
post_engine_b0,setup_slack_ns,0.00703
post_engine_b0,synth_cells,10137
post_engine_b0,timed_endpoints,17480
post_engine_b0,wire_length_um,78430
post_engine_c0,bench_post_permille,1000
post_engine_c0,bench_read_latency_cycles,7
post_engine_c0,bench_read_permille,1000
post_engine_c0,cell_area_um2,2509.76
post_engine_c0,core_area_um2,5493.92
post_engine_c0,die_area_um2,5826.6
post_engine_c0,eco_cells_pct,0.503391
post_engine_c0,excepted_endpoints,4
post_engine_c0,exceptions,3
post_engine_c0,hold_slack_ns,0.003309
post_engine_c0,period_ns,1.111
post_engine_c0,power_mw,12.9802
post_engine_c0,setup_slack_ns,0.007416
post_engine_c0,synth_cells,10042
post_engine_c0,timed_endpoints,17480
post_engine_c0,wire_length_um,78479.9
visalia_cq,bench_post_permille,1000
visalia_cq,bench_read_latency_cycles,7
visalia_cq,bench_read_permille,1000
visalia_cq,cell_area_um2,2611.85
visalia_cq,core_area_um2,101855
visalia_cq,die_area_um2,103462
visalia_cq,excepted_endpoints,488
visalia_cq,exceptions,10
visalia_cq,hold_slack_ns,0.009554
visalia_cq,max_delays_ns,13.611
visalia_cq,period_ns,1.111
visalia_cq,power_mw,220.74
visalia_cq,setup_slack_ns,0.039008
visalia_cq,synth_cells,7113
visalia_cq,timed_endpoints,11624
visalia_cq,wire_length_um,501396
visalia_cq_b0,bench_post_permille,1000
visalia_cq_b0,bench_read_latency_cycles,7
visalia_cq_b0,bench_read_permille,1000
visalia_cq_b0,cell_area_um2,2614.34
visalia_cq_b0,core_area_um2,101855
visalia_cq_b0,die_area_um2,103462
visalia_cq_b0,eco_cells_pct,1.71974
visalia_cq_b0,excepted_endpoints,488
visalia_cq_b0,exceptions,10
visalia_cq_b0,hold_slack_ns,0.004554
visalia_cq_b0,max_delays_ns,13.611
visalia_cq_b0,period_ns,1.111
visalia_cq_b0,power_mw,220.772
visalia_cq_b0,setup_slack_ns,0.039013
visalia_cq_b0,synth_cells,7113
visalia_cq_b0,timed_endpoints,11624
visalia_cq_b0,wire_length_um,500781
visalia_cq_c0,bench_post_permille,1000
visalia_cq_c0,bench_read_latency_cycles,7
visalia_cq_c0,bench_read_permille,1000
visalia_cq_c0,cell_area_um2,2614.34
visalia_cq_c0,core_area_um2,101855
visalia_cq_c0,die_area_um2,103462
visalia_cq_c0,eco_cells_pct,1.71974
visalia_cq_c0,excepted_endpoints,488
visalia_cq_c0,exceptions,10
visalia_cq_c0,hold_slack_ns,0.004554
visalia_cq_c0,max_delays_ns,13.611
visalia_cq_c0,period_ns,1.111
visalia_cq_c0,power_mw,221.2
visalia_cq_c0,setup_slack_ns,0.039013
visalia_cq_c0,synth_cells,7113
visalia_cq_c0,timed_endpoints,11624
visalia_cq_c0,wire_length_um,500781
