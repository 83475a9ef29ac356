# visalia_cq scan chains, stitched by location on the placed design

source $::env(FLOW_DIR)/lib/stages.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock of a flop
# Before the tree a flop's clock net is driven by the clock port, by a clock gate or by a
# buffer, so the port is found by walking back through those.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Scan flops by clock and region
# Most flops stand in the west column. The rest sit in the north strip and the channels,
# and the core chain that reaches them takes the east part of the column.
set column_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "home_bank"} {
        set left [expr {[[$inst getBBox] xMin] - round($channel_width * $dbu)}]
        if {$column_right == 0 || $left < $column_right} {
            set column_right $left
        }
    }
}
set strip_bottom [[[$block findInst u_bank0] getBBox] yMax]

set column_flops {}
set outer_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [center [$inst getBBox]] x y
    set member [list $inst $x $y]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    switch $clock {
        hclk { lappend ahb_flops $member }
        core_clk {
            if {$x < $column_right} {
                lappend column_flops $member
            } else {
                lappend outer_flops $member
            }
        }
        default { error "scan flop [$inst getName] is on no known clock ($clock)" }
    }
}
puts "scan flops: [llength $column_flops] core in the west column, [llength $outer_flops] core outside it,\
    [llength $ahb_flops] hclk"

# Serpentine order
# Members go in strips of 2.16 um across the run's direction (index 1 for x, 2 for y), and
# alternate their direction along it. Forward runs from low to high strips.
set strip [expr {round(2.16 * $dbu)}]
proc serpentine {members run forward} {
    set along [expr {$run == 1 ? 2 : 1}]
    set strips [dict create]
    foreach member $members {
        dict lappend strips [expr {[lindex $member $run] / $::strip}] $member
    }
    set keys [lsort -integer [dict keys $strips]]
    if {!$forward} {
        set keys [lreverse $keys]
    }
    set order {}
    set rising 1
    foreach key $keys {
        set row [lsort -integer -index $along [dict get $strips $key]]
        if {!$rising} {
            set row [lreverse $row]
        }
        set rising [expr {!$rising}]
        foreach member $row {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

# Out and back along the height, the first half of the flops by x outward
proc out_and_back {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    return [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 2 1] \
        [serpentine [lrange $members $half end] 2 0]]
}

# Chains
# The two core chains share the core flops evenly. The first takes the west part of the column,
# out and back. The second goes north through the rest of the column, east along the lower
# half of the north strip and the channels, west along its upper half and back down.
set core_total [expr {[llength $column_flops] + [llength $outer_flops]}]
set column_flops [lsort -integer -index 1 $column_flops]
set west_count [expr {min([llength $column_flops], $core_total / 2)}]
set west [lrange $column_flops 0 [expr {$west_count - 1}]]
set east [lrange $column_flops $west_count end]

set east [lsort -integer -index 1 $east]
set half [expr {[llength $east] / 2}]
set outer_low {}
set outer_high {}
set strip_middle [expr {($strip_bottom + [[$block getDieArea] yMax]) / 2}]
foreach member $outer_flops {
    if {[lindex $member 2] < $strip_middle} {
        lappend outer_low $member
    } else {
        lappend outer_high $member
    }
}
set east_order [concat \
    [serpentine [lrange $east 0 [expr {$half - 1}]] 2 1] \
    [serpentine $outer_low 1 1] \
    [serpentine $outer_high 1 0] \
    [serpentine [lrange $east $half end] 2 0]]

set chain_orders [dict create \
    [lindex $core_chains 0] [out_and_back $west] \
    [lindex $core_chains 1] $east_order \
    $ahb_chain [out_and_back $ahb_flops]]

# Stitching
# scan_in drives a buffer at the pin, the buffer the first flop, and each QN the next SI. The
# last QN takes over the scan_out buffer from its tie cell.
set stitched 0
dict for {index order} $chain_orders {
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {[string match *stage1* [$end getName]] || [string match *sync* [$end getName]]} {
            error "chain $index would end on [$end getName]"
        }
    }
    set port [$block findBTerm "scan_in\[$index\]"]
    set buffer [buffer_port $port $port_buffer]
    set net [[$buffer findITerm Y] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[incr stitched]"]
            $output connect $net
        }
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$index\] has no driver"
    }
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "chain $index: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Partition chains
# Chains 0 to 19 run from the top's ports into the partitions through wire and repeaters alone.
proc reaches_partition {net direction} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set cells [expr {$direction eq "in" ? [$net getITerms] : [list [$net getFirstOutput]]}]
        foreach iterm $cells {
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return 0
            }
            set next [expr {$direction eq "in" ? "Y" : "A"}]
            lappend pending [[$inst findITerm $next] getNet]
        }
    }
    return 0
}

for {set index 0} {$index < 20} {incr index} {
    foreach {port direction} [list "scan_in\[$index\]" in "scan_out\[$index\]" out] {
        if {![reaches_partition [[$block findBTerm $port] getNet] $direction]} {
            error "$port does not reach a partition through repeaters alone"
        }
    }
}

# Ports that meet logic
set bare [bare_ports]
foreach term $bare {
    buffer_port $term $port_buffer
}
puts "ports: [llength $bare] buffered where they meet logic"

# Port buffers are kept through every later repair, which would otherwise take some out again
foreach inst [$block getInsts] {
    if {[string match *_port_buffer [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Legal again with the new buffers
global_connect
detailed_placement
check_placement -verbose
