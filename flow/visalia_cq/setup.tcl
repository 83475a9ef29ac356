# visalia_cq settings

# Outline
# West column, then four banks with a channel west of each. The height is a bank, the north
# strip and the core margins. Partition sizes come from their abstracts.
set column_width 65.0
set channel_width 10.0
set core_margin 1.08
set die_height 204.0
set banks 4

# Routing
# The top routes to M7. M8 and M9 carry only the supplies.
set bottom_layer M2
set top_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Wire estimates before routing
# The top's long wires cross the banks on M6 and turn on M7, the only layers open over them,
# so placement and repair price signal wires by those two layers and not by the kit's mean of
# the lower ones.
set estimate_layers {M6 M7}

# Pins
# CHI stays beside the top's logic in the south part of the west edge, the AHB and system pins
# under it on the south edge.
set chi_edge_height 104.0

# Keep-outs
set macro_halo 2.0

# Macros and partitions, and their allowed orientations (signal pins west, post pins north)
set macro_orients {
    home_bank {R0}
    post_engine {R0}
}

# Placement
set place_density 0.55

# Flops kept off the scan chains
# Synthesis flattens the hierarchy, so the synchronizers are found by their instance names:
# the bridge's sync_2ff stages and the two reset synchronizers (u_core_reset, u_bridge_reset).
set scan_exclude {*sync.stage1* *sync.stage2* *_reset.stage1* *_reset.stage2*}

# Rows kept free for the post ports' buffers above the post engine's keep-out
set post_buffer_rows 8

# Scan chains and port buffers
# Chains 20 and 21 hold the top's core_clk flops and chain 22 its hclk flops. Chains 0 to 19
# belong to the partitions and run straight from their ports.
set port_buffer BUFx2_ASAP7_75t_R
set core_chains {20 21}
set ahb_chain 22

# Clock tree and repair
# The tree builder balances the top's registers alone. The banks take core_clk from a trunk and
# an H of BUFx12f buffers. The register tree and the post engine hang on the trunk's second
# buffer, in channel 0, and their leaves are delayed in BUFx4 stages of about 33 ps
# at SS. Fed from the H's west node instead, the register tree arrived 155 ps after the banks'
# flops.
set clock_max_skew 20
set clock_buffer_cell BUFx12f_ASAP7_75t_R
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_delay_ps 33
set clock_register_feed trunk2
set clock_register_drop 10.0
set clock_post_feed trunk2
set macro_hold_uncertainty 10

# The kit's delay cells are barred with the other xp cells, but they pad hold in a quarter of
# the area of buffers, so hold repair alone may use them (RVT and LVT).
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set hold_buffer_percent 30
set hold_trim_margin 10
set hold_trim_setup 100

# The routed stage's last hold pads are left out at the top. Every hold miss that repair leaves
# here is a post port into the post engine, whose net is kept as plain wire, and a pad there
# could only stand far from the pin.
set hold_pad_cell HB1xp67_ASAP7_75t_R
set hold_pad_setup_cost 1e9

# Routing and fill
set route_time_limit 3600
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
