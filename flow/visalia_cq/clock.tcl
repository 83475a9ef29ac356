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

set block [ord::get_db_block]
estimate_parasitics -placement

proc arrival_at {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Net one tree stage nearer the root: the input net of the buffer that drives this one
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return "NULL"
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# Tree buffers left with no load go, up to the first one that still drives something
proc prune {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set parent [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $parent
    }
}

proc slew_at {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Moves a clock pin one stage up the tree unless that takes it more than half a stage ahead of
# the target or leaves it with a slow edge, in which case the pin goes back and stays.
proc move_up {iterm target} {
    set net [$iterm getNet]
    set parent [parent_net $net]
    if {$parent eq "NULL"} {
        return 0
    }
    $iterm disconnect
    $iterm connect $parent
    if {$target - [arrival_at $iterm] > $::clock_stage_ps / 2 || [slew_at $iterm] > $::clock_pin_slew_ps} {
        $iterm disconnect
        $iterm connect $net
        return 0
    }
    prune $net
    return 1
}

# Bank clock pins in step
# The four banks are the same block with the same view, so their clock pins should see the
# same arrival, and the tree builder left them up to 108 ps apart at SS. The flat timing
# found the earliest bank's crossings within the skew budget and the later banks' up to
# 106 ps apart. Each bank pin more than half a buffer stage behind the earliest moves up
# the tree, a stage at a time, as long as it lands within half a stage of the earliest and
# its edge stays fast. A move across a long clock wire once took a bank 146 ps ahead, and
# another left a bank pin with more slew than its view allows.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "home_bank"} {
        lappend bank_pins [$inst findITerm core_clk]
    }
}
set earliest [tcl::mathfunc::min {*}[lmap pin $bank_pins {arrival_at $pin}]]
foreach pin $bank_pins {
    set before [arrival_at $pin]
    while {[arrival_at $pin] - $earliest > $clock_stage_ps / 2 && [move_up $pin $earliest]} {}
    puts [format "clock tree: %s/core_clk %+.1f ps from the earliest bank, %+.1f ps after the moves" \
        [[$pin getInst] getName] [expr {$before - $earliest}] [expr {[arrival_at $pin] - $earliest}]]
}

global_connect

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
hold_snapshot clock before
unset_dont_use $hold_cells
hold_snapshot clock after
repair_timing -hold -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Reports with the constraints as signed off
estimate_parasitics -placement
read_constraints_after_tree
stage_reports clock
