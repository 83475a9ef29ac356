# C0 netlist update of one level on its routed B0 database

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/stages.tcl
source [level_script setup]
source [level_script c0]
source $::env(PNR_HOOKS)
source [file join [file dirname $::env(PNR_HOOKS)] c0_hooks.tcl]
set reports $pnr_dir/reports
file mkdir $reports

# Routed B0 database under the B0 constraints
read_db $::env(B0_DATABASE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
read_constraints_after_tree

# B0 as loaded
set b0_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set b0_cells [$inst getName] [list [$master getName] {*}[$inst getOrigin]]
}

# Every B0 cell keeps its place. Fill goes first, since the placer cannot take out locked fill.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# New netlist
# The synthesized netlist of the patched RTL carries the B0 scan chains. Cells that still
# serve stay with their wires, the new ones are placed in the free sites near their loads,
# and the nets that change are routed globally. Where the level sets update_repair to 0, the
# update repairs nothing and the repair rounds that follow do it all (see the level's c0.tcl).
if {![info exists update_repair]} {
    set update_repair 1
}
take_netlist $::env(SDC) $::env(C0_NETLIST) $update_repair

# Clock gates of the new registers
# The update hangs every new clock gate on one leaf of the B0 tree and places it beside its
# enable logic, so each gated clock ran up to 35 um to its registers at 280 ps of slew. Each
# gate is moved to the middle of its registers, takes a stronger size, and is fed from the
# nearest leaf, with at most two new gates on a leaf.
set leaf_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend leaf_drivers [list $net {*}[[$driver getInst] getLocation]]
}
set leaf_use [dict create]
set gate_master [[ord::get_db] findMaster $new_clock_gate]
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $b0_cells [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    $inst swapMaster $gate_master
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set best ""
    set best_distance inf
    foreach entry $leaf_drivers {
        lassign $entry net leaf_x leaf_y
        if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= 2} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr leaf_use [$best getName]
    puts [format "c0 update: %s with %d registers at %.1f %.1f um, fed from %s" [$inst getName] $sinks \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$best getName]]
}
# Scan of the new flip-flops, at the drive that the level gives them
source $::env(FLOW_DIR)/lib/c0_scan.tcl

# New cells sized for timing
# A new cell counts as added at any size, so where the level sets update_sizing the new cells
# are sized on the placement with every B0 cell held, before and after the slew repair. The
# update keeps the synthesized drives, and where the new logic lands in scattered free sites
# its x1 gates drive long wires. The sizing may take SLVT cells, which repair is otherwise
# barred from: only the update's own cells change, under a twentieth of the level's cells,
# against the SLVT cap of a quarter.
proc slvt_lib_cells {} {
    set cells {}
    foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
        set name [get_name $cell]
        if {[string match *xp* $name] || [string match *x1p* $name] || [string match ICG* $name]
                || [string match DFF?Qx4* $name]} continue
        lappend cells $cell
    }
    return $cells
}
if {![info exists update_sizing]} {
    set update_sizing 0
}
proc size_new_cells {} {
    if {!$::update_sizing} {
        return
    }
    set slvt [slvt_lib_cells]
    unset_dont_use $slvt
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::b0_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    estimate_parasitics -placement
    size_cells_only
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    set_dont_use $slvt
    detailed_placement
}
if {$update_sizing} {
    detailed_placement
    size_new_cells
}

# Gates beside the new flops they feed
# Legalizing the wider scan twins pushes new flops up to 17 um from their next-state gates,
# which are x1 cells from the RTL with no larger size, and each such net then needed a buffer.
# A new gate whose output feeds one new flop alone is moved onto that flop and legalized.
set beside 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $b0_cells $name] || [regexp {^(SDF|DFF|ICG)} $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {[dict exists $b0_cells [$flop getName]] || ![string match SDF* [[$flop getMaster] getName]]
            || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    $inst setLocation {*}[$flop getLocation]
    incr beside
}
puts "c0 update: $beside gates moved beside the new flops they feed"
detailed_placement

# Slew of the new nets, the worst first
# A net over the limit slows every net behind it, and one repair buffers all nets over the
# limit at once, so the worst are repaired first under looser limits.
if {[info exists update_slew_steps]} {
    estimate_parasitics -placement
    foreach limit $update_slew_steps {
        set_max_transition $limit [current_design]
        repair_design
        estimate_parasitics -placement
    }
    read_constraints_after_tree
}

detailed_placement
size_new_cells
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $reports/update_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# Changes against B0
set added 0
set new_cells {}
set resized 0
set worst_move 0.0
set worst_name ""
set present [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $b0_cells $name]} {
        lappend new_cells $name
        incr added
        continue
    }
    lassign [dict get $b0_cells $name] old_master x y
    if {$old_master ne [$master getName]} {
        incr resized
    }
    lassign [$inst getOrigin] new_x new_y
    set move [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$move > $worst_move} {
        set worst_move $move
        set worst_name $name
    }
}
set removed 0
foreach name [dict keys $b0_cells] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts [format "c0 update: %d cells added, %d resized, %d removed against B0; largest move of a B0 cell %.3f um (%s)" \
    $added $resized $removed $worst_move $worst_name]

# The repair rounds may resize these without counting them again.
set out [open $pnr_dir/update_cells.txt w]
puts $out [join $new_cells \n]
close $out

save_stage update
