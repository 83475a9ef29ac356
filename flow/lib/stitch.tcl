# Scan chains stitched by location on the placed design, and buffers at the ports

source $::env(FLOW_DIR)/lib/stages.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    return [center [lindex [[lindex [$term getBPins] 0] getBoxes] 0]]
}

# Scan flops and ports
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [llength $flops] == 0} {
    error "nothing to stitch: $chain_count scan inputs, [llength $flops] scan flops"
}

# Depth runs away from the edge that holds the scan ports, lateral along it.
lassign [port_center "scan_in\[0\]"] pin_x pin_y
set edge_distance [dict create \
    west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set port_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
proc axes {point} {
    lassign $point x y
    switch $::port_edge {
        west { return [list [expr {$x - [$::die xMin]}] $y] }
        east { return [list [expr {[$::die xMax] - $x}] $y] }
        south { return [list [expr {$y - [$::die yMin]}] $x] }
        north { return [list [expr {[$::die yMax] - $y}] $x] }
    }
}

# Chains in order along the edge, each taking an equal share of the flops
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set in_lateral [lindex [axes [port_center "scan_in\[$index\]"]] 1]
    set out_lateral [lindex [axes [port_center "scan_out\[$index\]"]] 1]
    lappend chains [list $index [expr {($in_lateral + $out_lateral) / 2}] $in_lateral $out_lateral]
}
set chains [lsort -real -index 1 $chains]

set placed {}
foreach inst $flops {
    lassign [axes [center [$inst getBBox]]] depth lateral
    lappend placed [list $inst $depth $lateral]
}
set placed [lsort -integer -index 2 $placed]

# Each chain runs out from its scan_in along one half of its share and comes back along the
# other, so both ends sit at the port edge. Within a half the flops go in strips parallel to
# the edge, alternating direction.
set strip [expr {2.16 * [$block getDbUnitsPerMicron]}]
proc serpentine {members outward} {
    set strips [dict create]
    foreach member $members {
        set key [expr {int([lindex $member 1] / $::strip)}]
        dict lappend strips $key $member
    }
    set keys [lsort -integer [dict keys $strips]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    set order {}
    set rising 1
    foreach key $keys {
        set row [lsort -integer -index 2 [dict get $strips $key]]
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

set total [llength $placed]
set stitched 0
set position 0
foreach chain $chains {
    lassign $chain index middle in_lateral out_lateral
    set first [expr {$position * $total / $chain_count}]
    set last [expr {($position + 1) * $total / $chain_count - 1}]
    set share [lrange $placed $first $last]
    set half [expr {[llength $share] / 2}]
    set low [lrange $share 0 [expr {$half - 1}]]
    set high [lrange $share $half end]
    if {$in_lateral <= $out_lateral} {
        set order [concat [serpentine $low 1] [serpentine $high 0]]
    } else {
        set order [concat [serpentine $high 1] [serpentine $low 0]]
    }

    # A chain must not end on the first stage of a synchronizer.
    set end [lindex $order end]
    if {[string match *stage1* [$end getName]]} {
        set order [concat [lrange $order 0 end-2] [list $end [lindex $order end-1]]]
    }

    # scan_in drives a buffer at the pin, the buffer the first flop, and each QN the next SI.
    # Without the buffer the port would meet the flop bare, and hold repair would find no
    # place to pad the path.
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

    # The last QN takes over the scan_out buffer from the tie cell
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$index\] has no driver"
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "chain $index: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr position
}

# Ports that meet logic
set bare [bare_ports]
foreach term $bare {
    buffer_port $term $port_buffer
}
puts "ports: [llength $bare] buffered where they meet logic"

# Port buffers kept as placed
# Hold repair otherwise turns a port buffer into a delay cell that drives the whole wire to its
# flop, or pads the pin's own net ahead of it. Both cost two to three times more setup at SS
# than a pad at the flop gives hold at FF.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match *_port_buffer [$inst getName]]} continue
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "ports: $kept port buffers and their pin nets kept from repair"
}

# Port registers in a faster flavor
# The LVT flop needs about 10 ps less setup at SS and about 3 ps more hold at FF, which is
# worth more than a pad's trade on the port paths. Later repair may still size them again.
if {[info exists port_register_flavor]} {
    set swapped 0
    foreach inst [port_registers] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor] || $flavor eq $port_register_flavor} continue
        $inst swapMaster [[ord::get_db] findMaster $stem$port_register_flavor]
        incr swapped
    }
    puts "ports: $swapped port registers to flavor $port_register_flavor"
}

# Legal again with the new buffers
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
