# visalia_cq clock trees, and repair once they exist

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports
file mkdir $reports
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

# Partition clock pins off the tree builder
# The banks and the post engine take core_clk from the distribution below, so the tree builder
# sees only the top's own registers and clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "home_bank"} {
        lappend bank_pins [$inst findITerm core_clk]
    } elseif {$master eq "post_engine"} {
        set post_pin [$inst findITerm core_clk]
    }
}
foreach pin [concat $bank_pins [list $post_pin]] {
    $pin disconnect
}

# The merge stages' select flops stand in the channels, far from the top's other registers, so
# each takes core_clk from a leaf of its own, fed by the bank's leaf in the same channel.
set channel_flops [dict create]
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![regexp {^merge_stage_([0-9]+)$} [$group getName] -> index]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    $pin disconnect
    dict lappend channel_flops $index $pin
}

# Register trees
# core_clk and hclk each get a tree from their own port, estimated on M5 as at the partitions.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# core_clk distribution
# A trunk runs from the clock pin north along channel 0 and east along the north strip to the
# middle of the bank row. An H of two levels spreads it over the strip to a buffer above each
# channel, which drops to a leaf beside the bank's clock pin, so the four pins see the same
# cells and the same wire lengths. No clock wire is much longer than 120 um, which keeps every
# edge under B0's 100 ps at SS. The top's register tree and the
# post engine hang on leaves of their own, fed from the trunk and delayed to match below.
set port_net [[$block findBTerm core_clk] getNet]
set register_roots [$port_net getITerms]
foreach root $register_roots {
    $root disconnect
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer that stands in a channel joins that channel's group, which is the only way onto its
# rows.
proc clock_buffer_at {name x y input {channel ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer_cell] clkdist_$name]
    set output [odb::dbNet_create $block clkdist_net_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    if {$channel ne ""} {
        [$block findGroup merge_stage_$channel] addInst $buffer
    }
    return $output
}

set bank_pins [lsort -command {apply {{a b} {
    expr {[lindex [pin_center $a] 0] < [lindex [pin_center $b] 0] ? -1 : 1}
}}} $bank_pins]

# Points of the distribution, in um
# A leaf stands in the channel just outside the bank's keep-out, level with the clock pin.
set buffer_width [expr {[[[ord::get_db] findMaster $clock_buffer_cell] getWidth] / double($dbu)}]
set leaf_x {}
foreach pin $bank_pins {
    lappend leaf_x [expr {[lindex [pin_center $pin] 0] - $macro_halo - $buffer_width - 0.5}]
}
lassign [pin_center [lindex $bank_pins 0]] - pin_y
set bank_top [expr {[[[[lindex $bank_pins 0] getInst] getBBox] yMax] / double($dbu)}]
set strip_y [expr {($bank_top + $macro_halo + [[$block getCoreArea] yMax] / double($dbu)) / 2}]
set channel_x [lindex $leaf_x 0]
set west_x [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}]
set east_x [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# Trunk and H
set nodes [dict create]
set net $port_net
foreach {name x y channel} [list \
        trunk1 $channel_x [expr {$pin_y / 2}] 0 \
        trunk2 $channel_x [expr {($pin_y + $strip_y) / 2}] 0 \
        trunk3 $channel_x $strip_y "" \
        trunk4 [expr {($channel_x + $root_x) / 2}] $strip_y "" \
        root $root_x $strip_y ""] {
    set net [clock_buffer_at $name $x $y $net $channel]
    dict set nodes $name $net
}
dict set nodes west [clock_buffer_at west $west_x $strip_y [dict get $nodes root]]
dict set nodes east [clock_buffer_at east $east_x $strip_y [dict get $nodes root]]
set merge_leaves {}
foreach pin $bank_pins x $leaf_x node {west west east east} {
    set index [regsub {^.*?([0-9]+)$} [[$pin getInst] getName] {\1}]
    set drop [clock_buffer_at drop$index $x $strip_y [dict get $nodes $node]]
    set leaf [clock_buffer_at [[$pin getInst] getName] $x $pin_y $drop $index]
    $pin connect $leaf
    if {[dict exists $channel_flops $index]} {
        set flops [dict get $channel_flops $index]
        lassign [pin_center [lindex $flops 0]] flop_x flop_y
        set merge_leaf [clock_buffer_at merge$index $x $flop_y $leaf $index]
        foreach flop $flops {
            $flop connect $merge_leaf
        }
        lappend merge_leaves $merge_leaf
    }
}

# Register and post engine leaves
# The register leaf stands in channel 0 below bank 0's leaf, and the tree builder's root buffer
# moves to the middle of the buffers that it drives. The post engine's leaf stands at its pin.
set register_leaf [clock_buffer_at registers $channel_x [expr {$pin_y - $clock_register_drop}] [dict get $nodes $clock_register_feed] 0]
foreach root $register_roots {
    $root connect $register_leaf
    set root_buffer [$root getInst]
    set x 0.0
    set y 0.0
    set loads [lmap load [[[$root_buffer findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load
    }]
    foreach load $loads {
        lassign [pin_center $load] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    $root_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
lassign [pin_center $post_pin] x y
set post_leaf [clock_buffer_at u_post [expr {$x - $buffer_width / 2}] [expr {$y - $macro_halo - 0.5}] [dict get $nodes $clock_post_feed]]
$post_pin connect $post_leaf

# Delay matching
# The banks' flops see the leaf's arrival plus the bank's own insertion delay from its timing
# view. The register, post engine and merge select leaves get buffers in series until the
# flops behind them arrive with the banks' flops, at the slow corner.
proc view_latency {partition} {
    set file [open [abstract_path $partition $partition.SS.lib]]
    set text [read $file]
    close $file
    set total 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;\\s*cell_rise\\(\\w+\\) .\\s*values\\(.(\[0-9.\]+)"
        if {![regexp $pattern $text - value]} {
            error "no $type in the SS view of $partition"
        }
        set total [expr {$total + $value}]
    }
    return [expr {$total / 2}]
}

proc arrival_at {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc register_arrival {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
        set clocks [get_property [sta::db_to_sta_pin $pin] clocks]
        if {[llength $clocks] != 1 || [get_property $clocks name] ne "core_clk"} continue
        set arrival [arrival_at $pin]
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

proc delay_leaf {leaf count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [[$leaf getFirstOutput] getInst]
    for {set stage 1} {$stage <= $count} {incr stage} {
        lassign [$driver getLocation] x y
        set name delay[incr ::delay_stages]
        set inner [odb::dbNet_create $block clkdist_net_$name]
        $inner setSigType CLOCK
        [$driver findITerm Y] disconnect
        [$driver findITerm Y] connect $inner
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_cell] clkdist_$name]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        if {[$driver getGroup] ne "NULL"} {
            [$driver getGroup] addInst $buffer
        }
        set driver $buffer
    }
}
set delay_stages 0

set bank_latency [view_latency home_bank]
set post_latency [view_latency post_engine]
estimate_parasitics -placement
set bank_arrivals [lmap pin $bank_pins {arrival_at $pin}]
set bank_flops [expr {[tcl::mathfunc::max {*}$bank_arrivals] + $bank_latency}]
puts [format "clock tree: bank pins at %s ps, %.1f ps apart, bank flops at %.1f ps (view %.1f ps)" \
    [join [lmap value $bank_arrivals {format %.1f $value}] /] \
    [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}] $bank_flops $bank_latency]

foreach name {trunk1 trunk2 trunk3 trunk4 root west east registers u_post} {
    set inst [$block findInst clkdist_$name]
    puts [format "clock tree: %-10s at (%.1f, %.1f) um, in %.1f ps, out %.1f ps" $name \
        {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] \
        [arrival_at [$inst findITerm A]] [arrival_at [$inst findITerm Y]]]
}

proc leaf_arrival {leaf} {
    if {$leaf eq $::register_leaf} {
        return [register_arrival]
    }
    if {$leaf eq $::post_leaf} {
        return [expr {[arrival_at $::post_pin] + $::post_latency}]
    }
    set arrivals [lmap pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} continue
        arrival_at $pin
    }]
    return [tcl::mathfunc::max {*}$arrivals]
}

# Stages go in one at a time, each measured where it stands, until the leaf lies within half
# a stage of the banks' flops.
foreach leaf [concat [list $register_leaf $post_leaf] $merge_leaves] {
    set before [leaf_arrival $leaf]
    if {$before > $bank_flops} {
        error [format "clock tree: %s arrives %.1f ps after the banks' flops, so it needs a later feed" [$leaf getName] [expr {$before - $bank_flops}]]
    }
    set arrival $before
    set stage_delay $clock_delay_ps
    set stages 0
    while {$bank_flops - $arrival > $stage_delay / 2} {
        delay_leaf $leaf 1
        incr stages
        estimate_parasitics -placement
        set next [leaf_arrival $leaf]
        set stage_delay [expr {$next - $arrival}]
        set arrival $next
        if {$stage_delay < 1.0} {
            error "clock tree: a delay stage on [$leaf getName] added [format %.1f $stage_delay] ps"
        }
    }
    puts [format "clock tree: %s at %.1f ps before, %.1f ps after %d delay stages" [$leaf getName] $before $arrival $stages]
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
repair_timing -hold -max_buffer_percent $hold_buffer_percent
hold_snapshot clock after
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Reports with the constraints as signed off
estimate_parasitics -placement
read_constraints_after_tree
stage_reports clock
