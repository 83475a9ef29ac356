name,figure,value
home_bank,bench_post_permille,1000
home_bank,bench_read_latency_cycles,7
home_bank,bench_read_permille,1000
home_bank,cell_area_um2,3025.03
home_bank,core_area_um2,18351
home_bank,die_area_um2,19000
home_bank,excepted_endpoints,0
home_bank,exceptions,2
home_bank,hold_slack_ns,-0.006236
home_bank,period_ns,1.111
home_bank,power_mw,51.3829
home_bank,setup_slack_ns,-0.000805
home_bank,synth_cells,16509
home_bank,timed_endpoints,19178
home_bank,wire_length_um,173666
post_engine,bench_post_permille,1000
post_engine,bench_read_latency_cycles,7
post_engine,bench_read_permille,1000
post_engine,cell_area_um2,2409.68
post_engine,core_area_um2,5036.09
post_engine,die_area_um2,5369
post_engine,excepted_endpoints,0
post_engine,exceptions,2
post_engine,hold_slack_ns,0.000167
post_engine,period_ns,1.111
post_engine,power_mw,12.1434
post_engine,setup_slack_ns,-0.020442
post_engine,synth_cells,9672
post_engine,timed_endpoints,16910
post_engine,wire_length_um,73344.3
visalia_cq,bench_post_permille,1000
visalia_cq,bench_read_latency_cycles,7
visalia_cq,bench_read_permille,1000
visalia_cq,cell_area_um2,2059.59
visalia_cq,core_area_um2,101855
visalia_cq,die_area_um2,103462
visalia_cq,excepted_endpoints,480
visalia_cq,exceptions,8
visalia_cq,hold_slack_ns,-0.010952
visalia_cq,max_delays_ns,11.111
visalia_cq,period_ns,1.111
visalia_cq,power_mw,1.9821
visalia_cq,setup_slack_ns,0.03404
visalia_cq,synth_cells,7643
visalia_cq,timed_endpoints,11666
visalia_cq,wire_length_um,507469
