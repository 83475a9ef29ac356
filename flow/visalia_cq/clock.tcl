# visalia_cq clock trees, and repair once they exist

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports
file mkdir $reports
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

# Trees
# core_clk and hclk each get a tree from their own port. The tree builder takes each
# partition's clock latency from its timing view and balances the top's registers against the
# partitions' flops, so a crossing between levels sees about the skew of one level. As at the
# partitions, the tree is estimated on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Post engine clocked one stage early
# The post ports run from the north pins straight into the post engine's pin flops (see the
# stitch stage). With those flops at the mean arrival, the ports' zero minimum input delay
# left them short of hold at FF and TT, while their setup had slack to spare at SS. The
# engine's clock pin therefore moves from its leaf buffer onto the net that feeds the leaf.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "post_engine"} continue
    set clock_pin [$inst findITerm core_clk]
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
        error "the clock pin of [$inst getName] is not driven by a tree buffer"
    }
    set leaf_buffer [$leaf getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "clock tree: [$inst getName]/core_clk moved ahead of [$leaf_buffer getName] onto [$parent getName]"
    set leaf_net [$leaf getNet]
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf_net
    }
    break
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement

read_constraints_after_tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair
# Design repair ran once at placement, ahead of setup repair. A second one here would cut the
# crossings of the banks into strings of small buffers for wire length, which legalization
# can only put into the channels and the north strip.
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Reports with the constraints as signed off
estimate_parasitics -placement
read_constraints_after_tree
stage_reports clock
