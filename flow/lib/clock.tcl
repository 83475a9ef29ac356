# Clock tree on the placed design

# The kit's clock wire value is for M2 and M3, three times M5's resistance. The tree is routed
# on M4 and up, so it is estimated on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

# Port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
