name,figure,value
home_bank,bench_post_permille,1000
home_bank,bench_read_latency_cycles,7
home_bank,bench_read_permille,1000
home_bank,cell_area_um2,3056.06
home_bank,core_area_um2,18351
home_bank,die_area_um2,19000
home_bank,excepted_endpoints,4
home_bank,exceptions,3
home_bank,hold_slack_ns,0.01086
home_bank,period_ns,1.111
home_bank,power_mw,51.3507
home_bank,setup_slack_ns,0.002648
home_bank,synth_cells,16401
home_bank,timed_endpoints,19174
home_bank,wire_length_um,180303
home_bank_b0,bench_post_permille,1000
home_bank_b0,bench_read_latency_cycles,7
home_bank_b0,bench_read_permille,1000
home_bank_b0,cell_area_um2,3066.87
home_bank_b0,core_area_um2,18351
home_bank_b0,die_area_um2,19000
home_bank_b0,eco_cells_pct,0.662252
home_bank_b0,excepted_endpoints,4
home_bank_b0,exceptions,3
home_bank_b0,hold_slack_ns,0.007489
home_bank_b0,period_ns,1.111
home_bank_b0,power_mw,51.3524
home_bank_b0,setup_slack_ns,0.008661
home_bank_b0,synth_cells,16401
home_bank_b0,timed_endpoints,19174
home_bank_b0,wire_length_um,180456
home_bank_c0,bench_post_permille,1000
home_bank_c0,bench_read_latency_cycles,7
home_bank_c0,bench_read_permille,1000
home_bank_c0,cell_area_um2,3258.32
home_bank_c0,core_area_um2,18351
home_bank_c0,die_area_um2,19000
home_bank_c0,eco_cells_pct,4.94642
home_bank_c0,excepted_endpoints,4
home_bank_c0,exceptions,3
home_bank_c0,hold_slack_ns,0.005332
home_bank_c0,period_ns,1.111
home_bank_c0,power_mw,51.4414
home_bank_c0,setup_slack_ns,0.00619
home_bank_c0,synth_cells,17265
home_bank_c0,timed_endpoints,20326
home_bank_c0,wire_length_um,199249
post_engine,bench_post_permille,1000
post_engine,bench_read_latency_cycles,7
post_engine,bench_read_permille,1000
post_engine,cell_area_um2,2406.6
post_engine,core_area_um2,5493.92
post_engine,die_area_um2,5826.6
post_engine,excepted_endpoints,4
post_engine,exceptions,3
post_engine,hold_slack_ns,0.005693
post_engine,period_ns,1.111
post_engine,power_mw,12.9923
post_engine,setup_slack_ns,0.012457
post_engine,synth_cells,9647
post_engine,timed_endpoints,16906
post_engine,wire_length_um,76343.7
post_engine_b0,bench_post_permille,1000
post_engine_b0,bench_read_latency_cycles,7
post_engine_b0,bench_read_permille,1000
post_engine_b0,cell_area_um2,2411.43
post_engine_b0,core_area_um2,5493.92
post_engine_b0,die_area_um2,5826.6
post_engine_b0,eco_cells_pct,0.510681
post_engine_b0,excepted_endpoints,4
post_engine_b0,exceptions,3
post_engine_b0,hold_slack_ns,0.003151
post_engine_b0,period_ns,1.111
post_engine_b0,power_mw,12.9934
post_engine_b0,setup_slack_ns,0.011745
post_engine_b0,synth_cells,9647
post_engine_b0,timed_endpoints,16906
post_engine_b0,wire_length_um,76411.2
post_engine_c0,bench_post_permille,1000
post_engine_c0,bench_read_latency_cycles,7
post_engine_c0,bench_read_permille,1000
post_engine_c0,cell_area_um2,2509.76
post_engine_c0,core_area_um2,5493.92
post_engine_c0,die_area_um2,5826.6
post_engine_c0,eco_cells_pct,0.515243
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
visalia_cq,cell_area_um2,2672.05
visalia_cq,core_area_um2,101855
visalia_cq,die_area_um2,103462
visalia_cq,excepted_endpoints,480
visalia_cq,exceptions,8
visalia_cq,hold_slack_ns,0.004004
visalia_cq,max_delays_ns,11.111
visalia_cq,period_ns,1.111
visalia_cq,power_mw,220.578
visalia_cq,setup_slack_ns,0.052789
visalia_cq,synth_cells,7115
visalia_cq,timed_endpoints,11624
visalia_cq,wire_length_um,498671
visalia_cq_b0,bench_post_permille,1000
visalia_cq_b0,bench_read_latency_cycles,7
visalia_cq_b0,bench_read_permille,1000
visalia_cq_b0,cell_area_um2,2678.19
visalia_cq_b0,core_area_um2,101855
visalia_cq_b0,die_area_um2,103462
visalia_cq_b0,eco_cells_pct,2.74748
visalia_cq_b0,excepted_endpoints,480
visalia_cq_b0,exceptions,8
visalia_cq_b0,hold_slack_ns,0.005406
visalia_cq_b0,max_delays_ns,11.111
visalia_cq_b0,period_ns,1.111
visalia_cq_b0,power_mw,220.615
visalia_cq_b0,setup_slack_ns,0.052761
visalia_cq_b0,synth_cells,7115
visalia_cq_b0,timed_endpoints,11624
visalia_cq_b0,wire_length_um,497137
visalia_cq_c0,bench_post_permille,1000
visalia_cq_c0,bench_read_latency_cycles,7
visalia_cq_c0,bench_read_permille,1000
visalia_cq_c0,cell_area_um2,2678.19
visalia_cq_c0,core_area_um2,101855
visalia_cq_c0,die_area_um2,103462
visalia_cq_c0,eco_cells_pct,2.74748
visalia_cq_c0,excepted_endpoints,480
visalia_cq_c0,exceptions,8
visalia_cq_c0,hold_slack_ns,0.005406
visalia_cq_c0,max_delays_ns,11.111
visalia_cq_c0,period_ns,1.111
visalia_cq_c0,power_mw,220.884
visalia_cq_c0,setup_slack_ns,0.052761
visalia_cq_c0,synth_cells,7115
visalia_cq_c0,timed_endpoints,11624
visalia_cq_c0,wire_length_um,497137
