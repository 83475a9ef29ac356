# Scan of the new flip-flops of a functional ECO
# Each new flop becomes its scan twin and joins a B0 chain. The new flops are ordered by placement
# into one path, the path is cut into segments, and each segment is spliced into one chain at the
# B0 hop that passes closest. Every other B0 hop stays as it is. Needs b0_cells, block and dbu
# from c0_update.tcl.

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New flops and their twins
set db [ord::get_db]
if {![info exists scan_exclude]} {
    set scan_exclude {}
}
set new_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $b0_cells [$inst getName]] || ![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavor]} {
        continue
    }
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} {
        puts "c0 scan: [$inst getName] is a synchronizer and stays off the chains"
        continue
    }
    if {[info exists new_flop] && [regexp {^DFF[HL]QN(x[0-9])_} $new_flop -> sized]} {
        set drive $sized
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "c0 scan: no scan twin for [$inst getName] ($master)"
    }
    lappend new_flops [list $inst $twin]
}

set scan_enable [$block findNet scan_en]
if {[llength $new_flops] && $scan_enable eq "NULL"} {
    error "c0 scan: no scan_en net"
}

# Swap, keeping name, module, place and nets
set scan_flops {}
foreach entry $new_flops {
    lassign $entry inst twin
    set name [$inst getName]
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set module [$inst getModule]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan
    }
    $scan setOrient $orient
    $scan setLocation {*}$origin
    $scan setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }

    [$scan findITerm SE] connect $scan_enable
    lappend scan_flops $scan
}
if {![llength $scan_flops]} {
    puts "c0 scan: no new flip-flops"
    return
}
puts "c0 scan: [llength $scan_flops] new flip-flops take their scan twins"

# B0 chains, walked back from each scan output
# A hop is the SI of a scan flop with the net that feeds it, and the driver of that net. Repair
# can put an inverter pair on a hop, so inverters are walked through like buffers.
set chains {}
set index 0
while {[set term [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
    set net [$term getNet]
    set flops 0
    set hops {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set si [$inst findITerm SI]
            set feed [$si getNet]
            set feed_driver [$feed getFirstOutput]
            set from [expr {$feed_driver eq "NULL" ? [inst_center $inst] : [inst_center [$feed_driver getInst]]}]
            lappend hops [list $inst $feed $from [inst_center $inst]]
            incr flops
            set net $feed
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "c0 scan: chain $index passes $master [$inst getName]"
        }
    }
    lappend chains [list $index $flops $hops]
    incr index
}
if {![llength $chains]} {
    error "c0 scan: no scan chains"
}

# One path through the new flops, in strips of 2.16 um, alternating direction
# The flops behind the new clock gates come first and the others after them. A gated clock
# arrives later than the tree's leaves, so each hop from a leaf-clocked flop into a gated one
# needs a hold cell. In this order such a hop is left only where a segment begins.
proc serpentine {members} {
    set strips [dict create]
    foreach inst $members {
        lassign [inst_center $inst] x y
        dict lappend strips [expr {int($y / $::strip)}] [list $inst $x]
    }
    set path {}
    set forward 1
    foreach key [lsort -integer [dict keys $strips]] {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        foreach member $row {
            lappend path [lindex $member 0]
        }
        set forward [expr {!$forward}]
    }
    return $path
}

set strip [expr {2.16 * $dbu}]
set gated {}
set plain {}
foreach inst $scan_flops {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$source ne "" && ![dict exists $b0_cells [$source getName]] && [string match ICG* [[$source getMaster] getName]]} {
        lappend gated $inst
    } else {
        lappend plain $inst
    }
}
set path [concat [serpentine $gated] [serpentine $plain]]
puts "c0 scan: [llength $gated] flops behind new clock gates, [llength $plain] on the tree's leaves"
set path_length 0
set long_hops 0
for {set position 1} {$position < [llength $path]} {incr position} {
    set hop [manhattan [inst_center [lindex $path [expr {$position - 1}]]] [inst_center [lindex $path $position]]]
    set path_length [expr {$path_length + $hop}]
    if {$hop > 10 * $dbu} {
        incr long_hops
    }
}
puts [format "c0 scan: path through the new flops %.1f um, %d hops over 10 um" [expr {$path_length / double($dbu)}] $long_hops]

# scan_en of the new flops
# The leaves of the B0 tree near the new flops are small buffers with ten or more loads each, and
# spreading the new flops over them took 44 slew buffers in repair. Instead the new flops are
# split in halves across their longer side until each group has at most scan_leaf_loads, and each
# group takes a leaf buffer of its own, fed from the nearest B0 leaf, at most one on each.
proc split_groups {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach inst $members {
        lappend keyed [list $inst [lindex [inst_center $inst] $axis]]
    }
    set sorted {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend sorted [lindex $entry 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

set leaves {}
set leaf_loads [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $scan_flops $inst] >= 0} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaf_loads [$net getName] [inst_center $inst]
}
dict for {name points} $leaf_loads {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    lappend leaves [list $name [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set leaf_master [$db findMaster $scan_leaf_buffer]
set leaf_used [dict create]
set group 0
foreach members [split_groups $path $scan_leaf_loads] {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf name leaf_x leaf_y
        if {[dict exists $leaf_used $name]} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $leaf_master c0_scan_en_buffer_$group]
    set net [odb::dbNet_create $block c0_scan_en_leaf_$group]
    [$buffer findITerm A] connect [$block findNet $best]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $members {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect $net
    }
    dict set leaf_used $best 1
    puts [format "c0 scan: leaf buffer %d for %d flops at %.1f %.1f um, fed from %s %.1f um away" $group \
        [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $best [expr {$best_distance / double($dbu)}]]
    incr group
}
global_connect

# Splice cost of a segment into a chain: the feed net reaches the segment's first flop instead of
# the hop's flop, and the segment's last flop feeds the hop's flop.
proc splice {segment hops} {
    set best {}
    set best_cost inf
    foreach order [list $segment [lreverse $segment]] {
        set first [inst_center [lindex $order 0]]
        set last [inst_center [lindex $order end]]
        foreach hop $hops {
            lassign $hop sink feed from at
            set cost [expr {[manhattan $from $first] + [manhattan $last $at] - [manhattan $from $at]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $order $hop]
            }
        }
    }
    return [list $best_cost {*}$best]
}

# Segment sizes: an equal share on every chain, or on all but one, or the 10% growth on all but
# one chain of a set with the rest on that one. The cut that splices in with the least wire is
# taken.
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

set total [llength $path]
set chain_ids {}
set room [dict create]
foreach chain $chains {
    lassign $chain id length
    lappend chain_ids $id
    dict set room $id [expr {int(floor(1.10 * $length)) - $length}]
}
set subsets [list $chain_ids]
if {[llength $chain_ids] > 2} {
    foreach left_out $chain_ids {
        lappend subsets [lsearch -all -inline -not -exact $chain_ids $left_out]
    }
}
set allocations {}
foreach subset $subsets {
    foreach order [permutations $subset] {
        set count [llength $order]
        set sizes {}
        for {set position 0} {$position < $count} {incr position} {
            lappend sizes [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
        }
        lappend allocations [list $order $sizes]
        for {set rest 0} {$rest < $count} {incr rest} {
            set sizes {}
            set left $total
            foreach id $order {
                lappend sizes [dict get $room $id]
                set left [expr {$left - [dict get $room $id]}]
            }
            set remainder [expr {[lindex $sizes $rest] + $left}]
            if {$remainder <= 0} continue
            lset sizes $rest $remainder
            lappend allocations [list $order $sizes]
        }
    }
}
set best_plan {}
set best_cost inf
foreach allocation $allocations {
    lassign $allocation order sizes
    set fits 1
    foreach id $order size $sizes {
        if {$size > [dict get $room $id]} {
            set fits 0
        }
    }
    if {!$fits} continue
    set cost 0
    set plan {}
    set at 0
    foreach id $order size $sizes {
        set segment [lrange $path $at [expr {$at + $size - 1}]]
        incr at $size
        set result [splice $segment [lindex [lindex $chains $id] 2]]
        set cost [expr {$cost + [lindex $result 0]}]
        lappend plan [list $id {*}[lrange $result 1 end]]
    }
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_plan $plan
    }
}
if {![llength $best_plan]} {
    error "c0 scan: [llength $path] new flops fit on no set of chains within 10% growth"
}

# Splice
foreach step $best_plan {
    lassign $step id order hop
    lassign $hop sink feed from at
    set sink_si [$sink findITerm SI]
    $sink_si disconnect
    set previous $feed
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $sink_si connect $previous
    set length [lindex [lindex $chains $id] 1]
    set added [llength $order]
    set first [inst_center [lindex $order 0]]
    set last [inst_center [lindex $order end]]
    puts [format "c0 scan: chain %d takes %d flops before %s (%d to %d flops, +%.1f%%), feed %.1f um and return %.1f um" \
        $id $added [$sink getName] $length [expr {$length + $added}] [expr {100.0 * $added / $length}] \
        [expr {[manhattan $from $first] / double($dbu)}] [expr {[manhattan $last $at] / double($dbu)}]]
}
puts [format "c0 scan: splices add %.1f um of wire by distance" [expr {$best_cost / double($dbu)}]]
