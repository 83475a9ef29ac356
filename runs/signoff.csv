name,figure,value
home_bank,bench_post_permille,1000
home_bank,bench_read_latency_cycles,7
home_bank,bench_read_permille,1000
home_bank,cell_area_um2,3057.76
home_bank,core_area_um2,18351
home_bank,die_area_um2,19000
home_bank,excepted_endpoints,4
home_bank,exceptions,3
home_bank,hold_slack_ns,0.009507
home_bank,period_ns,1.111
home_bank,power_mw,51.3521
home_bank,setup_slack_ns,0.000735
home_bank,synth_cells,16401
home_bank,timed_endpoints,19174
home_bank,wire_length_um,180492
post_engine,bench_post_permille,1000
post_engine,bench_read_latency_cycles,7
post_engine,bench_read_permille,1000
post_engine,cell_area_um2,2416.68
post_engine,core_area_um2,5493.92
post_engine,die_area_um2,5826.6
post_engine,excepted_endpoints,4
post_engine,exceptions,3
post_engine,hold_slack_ns,0.007119
post_engine,period_ns,1.111
post_engine,power_mw,12.9849
post_engine,setup_slack_ns,0.010286
post_engine,synth_cells,9647
post_engine,timed_endpoints,16906
post_engine,wire_length_um,76252.5
visalia_cq,bench_post_permille,1000
visalia_cq,bench_read_latency_cycles,7
visalia_cq,bench_read_permille,1000
visalia_cq,cell_area_um2,2562.46
visalia_cq,core_area_um2,101855
visalia_cq,die_area_um2,103462
visalia_cq,excepted_endpoints,480
visalia_cq,exceptions,8
visalia_cq,hold_slack_ns,0.005656
visalia_cq,max_delays_ns,11.111
visalia_cq,period_ns,1.111
visalia_cq,power_mw,220.341
visalia_cq,setup_slack_ns,0.057125
visalia_cq,synth_cells,7115
visalia_cq,timed_endpoints,11624
visalia_cq,wire_length_um,494919
