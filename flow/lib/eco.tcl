# B0 ECO of one level on its routed A0 database

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/stages.tcl
source [level_script setup]
source [level_script eco]
source $::env(PNR_HOOKS)
set reports $pnr_dir/reports
file mkdir $reports
set started [clock seconds]

# Parasitics as sign-off extracts them
# Sign-off extracts with OpenROAD's own extractor, which puts the coupling of a long straight
# wire at its two ends. On the top's crossings over a bank that reads up to 30 ps more slew
# than the layout tool's extraction (122 against 93 ps at one ack_core crossing), so every
# round is timed on OpenROAD's extraction of a DEF of the round, in a session of its own.
set extract_script {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach lef $::env(ECO_LEFS) {
        read_lef $lef
    }
    read_def $::env(ECO_DEF)
    # The kit's via resistances need the units that a Liberty file sets.
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
}
set extract_lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor $threshold_flavors {
    lappend extract_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend extract_lefs $lef_dir/$master.lef
}
foreach partition $partitions {
    lappend extract_lefs [abstract_path $partition $partition.lef]
}

proc extract_for_signoff {} {
    set stem $::pnr_dir/eco_round
    write_def $stem.def
    set out [open $stem.tcl w]
    puts $out $::extract_script
    close $out
    set ::env(ECO_LEFS) $::extract_lefs
    set ::env(ECO_DEF) $stem.def
    set ::env(ECO_SPEF) $stem.spef
    file delete $stem.spef
    if {[catch {exec openroad -no_splash -exit $stem.tcl > $::pnr_dir/logs/eco_extract.log 2>@1}] || ![file exists $stem.spef]} {
        error "extraction of the round failed, see $::pnr_dir/logs/eco_extract.log"
    }
    read_spef $stem.spef
    read_constraints_after_tree
}

# Routed A0 database under the B0 constraints
read_db $::env(A0_DATABASE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
extract_for_signoff

# A0 as loaded
# Fill and taps are left out of the base that the change limit counts from. Tie cells are
# standard cells and count.
set a0_cells [dict create]
set base 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set a0_cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
        incr base
    }
}
# Cells that the update of a functional ECO added
# They count as added against the frozen database already, so resizing them costs nothing.
# They are sized for setup first and take threshold swaps before other cells.
set free_cells [dict create]
if {[info exists ::env(ECO_NEW_CELLS)]} {
    set list [open $::env(ECO_NEW_CELLS)]
    foreach name [split [string trim [read $list]] \n] {
        dict set free_cells $name 1
    }
    close $list
    source [file join [file dirname $::env(PNR_HOOKS)] c0_hooks.tcl]
    puts "eco: [dict size $free_cells] cells of the netlist update may be resized without counting"
}

set change_percent 5.0
set change_limit [expr {int(floor($base * $change_percent / 100.0))}]
puts "eco: $base standard cells at A0, at most $change_limit added or resized"

# Only the cells that the ECO adds or resizes are placed, so every A0 cell is locked. Fill
# goes first, since the placer cannot take out locked fill.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Frozen items
# The clock tree is every net of clock type and the cells that drive one. Each is marked
# dont_touch for the session, and the marks are taken off again before the database is written.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return "[$wire getLength] [$wire length]"
}

proc frozen_state {} {
    set block [ord::get_db_block]
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set state macro,[$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    foreach net [$block getNets] {
        switch [$net getSigType] {
            CLOCK {
                set sinks [lsort [lmap iterm [$net getITerms] {
                    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }]]
                dict set state clock_net,[$net getName] $sinks
                dict set state clock_wire,[$net getName] [wire_signature $net]
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    set inst [$driver getInst]
                    dict set state clock_cell,[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
                }
            }
            POWER -
            GROUND {
                set boxes {}
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
                dict set state grid,[$net getName] [list [llength $boxes] [tcl::mathop::+ 0 {*}$boxes]]
            }
        }
    }
    foreach term [$block getBTerms] {
        set boxes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set state pin,[$term getName] $boxes
    }
    return $state
}

set frozen [frozen_state]
set touch_marks {}
foreach key [dict keys $frozen] {
    lassign [split $key ,] kind name
    if {$kind eq "clock_net"} {
        set object [$block findNet $name]
    } elseif {$kind in {clock_cell macro}} {
        set object [$block findInst $name]
    } else {
        continue
    }
    if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend touch_marks $object
    }
}

# Changes against A0
proc eco_changes {} {
    set added {}
    set resized {}
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::a0_cells $name]} {
            lappend added $name
        } elseif {[lindex [dict get $::a0_cells $name] 0] ne [$master getName] && ![dict exists $::free_cells $name]} {
            lappend resized $name
        }
    }
    set removed {}
    foreach name [dict keys $::a0_cells] {
        if {![dict exists $present $name]} {
            lappend removed $name
        }
    }
    return [list $added $resized $removed]
}

# Each change counts to the step that made it first. A step may spend its own share of the
# limit and no more, and a step that goes over stops the run.
set change_steps [dict create]
proc step_count {step} {
    return [llength [lsearch -all -exact [dict values $::change_steps] $step]]
}

proc step_share {step} {
    return [expr {int(floor($::base * [dict get $::eco_step_percent $step] / 100.0))}]
}

proc account {step} {
    lassign [eco_changes] added resized removed
    if {[llength $removed]} {
        error "eco $step removed [llength $removed] A0 cells, first [lindex $removed 0]"
    }
    foreach name [concat $added $resized] {
        if {![dict exists $::change_steps $name]} {
            dict set ::change_steps $name $step
        }
    }
    set used [step_count $step]
    puts "eco $step: $used changes of a share of [step_share $step], [dict size $::change_steps] in all of $::change_limit"
    if {$used > [step_share $step]} {
        error "eco $step: $used cells added or resized, over the step's share of [step_share $step] ($::base A0 cells)"
    }
    if {[dict size $::change_steps] > $::change_limit} {
        error "eco: [dict size $::change_steps] cells added or resized, over the limit of $::change_limit"
    }
}

# Swaps to a faster threshold
# Cells on the paths that miss the setup margin take the next faster flavor of the same cell,
# which has the same outline and pins, so nothing moves and no wire changes. A swap stays only
# where the end gains and hold through the cell keeps its margin.
proc faster_flavor {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $flavor]
    if {$next eq "" || $next ni $::swap_flavors} {
        return ""
    }
    return $stem$next
}

proc pin_slack {pin delay} {
    set slack [get_property $pin slack_$delay]
    return [expr {$slack eq "" ? inf : $slack}]
}

proc swap_thresholds {margin hold_margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swaps 0
    for {set pass 1} {$pass <= 10} {incr pass} {
        set ends {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -sort_by_slack -slack_max $margin] {
            set cells {}
            foreach pin [[$path path] pins] {
                if {[sta::is_clock $pin]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                lappend cells [[$iterm getInst] getName]
            }
            set free [lmap name $cells {expr {[dict exists $::free_cells $name] ? $name : [continue]}}]
            set counted [lmap name $cells {expr {[dict exists $::free_cells $name] ? [continue] : $name}}]
            lappend ends [list [get_full_name [$path endpoint]] [concat $free $counted]]
        }
        if {![llength $ends]} break
        set gained 0
        foreach end $ends {
            lassign $end end_name cells
            set end_pin [get_pins -quiet $end_name]
            if {$end_pin eq ""} {
                set end_pin [get_ports $end_name]
            }
            foreach name $cells {
                set inst [$block findInst $name]
                if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
                set old [[$inst getMaster] getName]
                set new [faster_flavor $old]
                if {$new eq ""} continue
                set output [sta::db_to_sta_pin [$inst getFirstOutput]]
                set setup_before [pin_slack $end_pin max]
                set hold_before [pin_slack $output min]
                $inst swapMaster [$db findMaster $new]
                set hold_after [pin_slack $output min]
                if {[pin_slack $end_pin max] <= $setup_before || $hold_after < min($hold_before, $hold_margin)} {
                    $inst swapMaster [$db findMaster $old]
                    continue
                }
                incr swaps
                incr gained
                if {[pin_slack $end_pin max] >= $margin} break
            }
        }
        if {!$gained} break
    }
    return $swaps
}

# Largest move of an A0 cell, in um
proc largest_move {} {
    set block [ord::get_db_block]
    set worst 0.0
    set worst_name ""
    dict for {name entry} $::a0_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $::free_cells $name]} continue
        lassign $entry - x y
        lassign [$inst getOrigin] new_x new_y
        set move [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($::dbu)}]
        if {$move > $worst} {
            set worst $move
            set worst_name $name
        }
    }
    return [list $worst $worst_name]
}

# New and resized cells are legalized with every other cell locked. A cell swapped to another
# flavor keeps its outline and stays locked, as does a driver sized on free sites in place.
# Other resized A0 cells may move only within the bound of the level's settings.
proc place_changes {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [eco_changes] added resized
    set free_sized {}
    dict for {name -} $::free_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex [dict get $::a0_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend free_sized $name
        }
    }
    foreach name [concat $resized $free_sized] {
        set inst [$block findInst $name]
        set old [$db findMaster [lindex [dict get $::a0_cells $name] 0]]
        if {[$old getWidth] != [[$inst getMaster] getWidth] && $name ni $::sized_in_place} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement -max_displacement $::move_bound
    foreach name [concat $added $resized $free_sized] {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    lassign [largest_move] move name
    puts [format "eco: largest move of an A0 cell %.3f um (%s)" $move $name]
    if {$move > $::move_bound} {
        error "eco: $name moved [format %.3f $move] um, over the bound of $::move_bound um"
    }
}

# B0's hold uncertainty, as the B0 constraints give it
set hold_uncertainty 10.0

# Timing and slew figures, at both corners
# Slew misses are counted apart on clock nets, which the ECO may not touch.
proc slew_misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set signal {}
    set clock {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [sta::is_clock $pin]} {
            lappend clock [list $name $slew $limit]
        } else {
            lappend signal [list $name $slew $limit]
        }
    }
    return [list $signal $clock]
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Slews as sign-off reads them
# The layout tool's timer gives a net that case analysis holds constant the slew of an ideal
# edge at its driver's input, while sign-off's timer propagates slews through such nets as
# through any other: the scan enable's repeater chain read 81 ps here and 107 ps at sign-off.
# Slews are therefore measured and repaired with the scan enable's case analysis taken off,
# and read_constraints_after_tree puts it back.
proc slews_as_signoff {} {
    unset_case_analysis [get_ports scan_en]
}

proc eco_figures {} {
    set figures [dict create]
    foreach corner $::corners {
        set name [string tolower $corner]
        dict set figures setup_wns_${name}_ps [worst_slack_at $corner max]
        dict set figures hold_wns_${name}_ps [worst_slack_at $corner min]
    }
    set worst 0.0
    set worst_net ""
    slews_as_signoff
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set slew [net_slew $net]
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
    }
    lassign [slew_misses] signal clock
    read_constraints_after_tree
    dict set figures worst_slew_ps [format %.1f $worst]
    dict set figures worst_slew_net $worst_net
    dict set figures slew_violations [llength $signal]
    dict set figures clock_slew_violations [llength $clock]
    return $figures
}

# Nets that the A0 flow keeps from repair
# The top's bus crossings and chain repeaters are dont_touch, because repair at A0 moved their
# buffers far away. A kept net over the slew target first gets faster flavors of its driver,
# which keep place and wires, down to a lower target so that the wires routed again around it
# leave it some room, and then a larger driver where one fits in place. Most of its slew is
# coupling to the next wires in its band, so a net still over the target in the first round is
# routed again with twice the spacing on the layers of its long runs. Spacing many nets at once
# pushes others aside, so later rounds space none. A spaced net that comes out slower, after a
# detour, gets its plain rule back, and one that is still over the target after that gets a
# buffer halfway to its farthest load, unless that point lies over a block.
if {![info exists spaced_layers]} {
    set spaced_layers {}
}
set spacing {}
foreach layer $spaced_layers {
    lappend spacing $layer *2
}
# A database that an earlier ECO wrote has the rule already.
if {[llength $spacing] && [[ord::get_db_block] findNonDefaultRule eco_spacing] eq "NULL"
        && [[ord::get_db_tech] findNonDefaultRule eco_spacing] eq "NULL"} {
    create_ndr -name eco_spacing -spacing $spacing
}
set spaced_slews [dict create]

proc buffer_midway {net} {
    set block [ord::get_db_block]
    set source [[$net getFirstOutput] getBBox]
    set x0 [expr {([$source xMin] + [$source xMax]) / 2}]
    set y0 [expr {([$source yMin] + [$source yMax]) / 2}]
    set far NULL
    set distance 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x0) + abs(([$box yMin] + [$box yMax]) / 2 - $y0)}]
        if {$d > $distance} {
            set far $iterm
            set distance $d
        }
    }
    if {$far eq "NULL"} {
        return 0
    }
    set box [$far getBBox]
    set x [expr {($x0 + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set y [expr {($y0 + ([$box yMin] + [$box yMax]) / 2) / 2}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
            return 0
        }
    }
    set load [$far getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -buffer_cell $::midway_buffer -load_pins [list [sta::db_to_sta_pin $far]] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name eco_midway -net_name eco_midway
    $load setDoNotTouch $kept
    set buffer [[[$far getNet] getFirstOutput] getInst]
    $buffer setDoNotTouch 1
    [$far getNet] setDoNotTouch 1
    return 1
}

# A larger buffer in place of a kept net's driver, on free sites within the move bound of its
# place, the nearest first
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized_in_place {}

proc upsize_in_place {inst} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavor]} {
        return 0
    }
    set next [lindex $::buffer_sizes [expr {[lsearch -exact $::buffer_sizes $size] + 1}]]
    if {$next eq ""} {
        return 0
    }
    set master [$db findMaster $next$flavor]
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set site [[[$inst getMaster] getSite] getWidth]
    set reach [expr {int($::move_bound * $::dbu / $site)}]
    set neighbours {}
    foreach other [$block getInsts] {
        set taken [$other getBBox]
        if {$other ne $inst && [$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin] &&
            [$taken xMax] > [$box xMin] - 2 * $reach * $site - [$master getWidth] &&
            [$taken xMin] < [$box xMax] + 2 * $reach * $site + [$master getWidth]} {
            lappend neighbours [list [$taken xMin] [$taken xMax]]
        }
    }
    for {set step 0} {$step <= $reach} {incr step} {
        foreach x0 [lsort -unique [list [expr {[$box xMin] - $step * $site}] [expr {[$box xMin] + $step * $site}]]] {
            set x1 [expr {$x0 + [$master getWidth]}]
            if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
            set free 1
            foreach span $neighbours {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst swapMaster $master
                $inst setPlacementStatus PLACED
                $inst setLocation $x0 [$box yMin]
                $inst setPlacementStatus LOCKED
                lappend ::sized_in_place [$inst getName]
                return 1
            }
        }
    }
    return 0
}

# Straight tracks over the blocks
# Where a level sets straight_block, the first round lays the crossings of each band over each
# such block out again on straight tracks (flow/lib/straight_bands.py), once the kept nets have
# their faster drivers, in place of routing the nets still over the slew target again with more
# spacing. The slew of each kept net decides how much a neighbour on the next track costs it.
# The script reads the DEF of the last round and writes each changed net's whole wire as
# statements, which are encoded here into the database.
if {![info exists straight_block]} {
    set straight_block ""
}
if {![info exists straight_rounds]} {
    set straight_rounds 1
}
proc rewrite_wire {name statements} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name to lay out again"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach statement [split $statements \n] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        lassign $statement kind layer_name point
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco: no layer $layer_name in <$statement>"
        }
        $encoder newPath $layer ROUTED
        switch $kind {
            path {
                set rest [lrange $statement 2 end]
                set via ""
                if {[lindex $rest end-1] eq "via"} {
                    set via [lindex $rest end]
                    set rest [lrange $rest 0 end-2]
                }
                foreach point $rest {
                    $encoder addPoint {*}$point
                }
                if {$via ne ""} {
                    $encoder addTechVia [$tech findVia $via]
                }
            }
            via {
                $encoder addPoint {*}$point
                $encoder addTechVia [$tech findVia [lindex $statement 3]]
            }
            rect {
                $encoder addPoint {*}$point
                $encoder addRect {*}[lindex $statement 3]
            }
            default {
                error "eco: unknown wire statement <$statement>"
            }
        }
    }
    $encoder end
}
proc straighten_bands {} {
    # The slew of every kept net with its driver as now, in ps, weighs its neighbours.
    set seeds_file $::pnr_dir/eco_slews.txt
    set out [open $seeds_file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
        puts $out [format "%s %.1f" [$net getName] [net_slew $net]]
    }
    close $out
    set script $::pnr_dir/eco_straight.tcl
    file delete $script
    set lef [abstract_path $::straight_block $::straight_block.lef]
    puts [exec python3 $::env(FLOW_DIR)/lib/straight_bands.py $::pnr_dir/eco_round.def $lef \
        $::straight_block $seeds_file $script]
    set straight_nets {}
    set ripped_nets {}
    source $script
    foreach entry $straight_nets {
        rewrite_wire [lindex $entry 0] [lindex $entry 2]
    }
    # Nets with short runs in a band that would meet the new wires are routed again.
    foreach name $ripped_nets {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getSigType] ne "SIGNAL"} {
            error "eco: $name is not a signal net and cannot be routed again"
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [llength $ripped_nets] nets beside the straight tracks routed again: [join $ripped_nets {, }]"
    return [llength $straight_nets]
}

proc repair_kept_nets {target swap_target round} {
    set respace [expr {$round == 1}]
    set straighten [expr {$::straight_block ne "" && $round <= $::straight_rounds}]
    set db [ord::get_db]
    set swaps 0
    set sizes 0
    set rerouted 0
    set buffers 0
    set seeds {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} continue
        if {[net_slew $net] <= $swap_target} continue
        set driver [[$net getFirstOutput] getInst]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        set master [[$driver getMaster] getName]
        while {[net_slew $net] > $swap_target && [set master [faster_flavor $master]] ne ""} {
            $driver swapMaster [$db findMaster $master]
            incr swaps
        }
        while {[net_slew $net] > $target && [upsize_in_place $driver]} {
            incr sizes
        }
        $driver setDoNotTouch $kept
        set slew [net_slew $net]
        if {$slew <= $target} continue
        set name [$net getName]
        if {$straighten} {
            lappend seeds $name
            continue
        }
        $net setDoNotTouch 0
        if {$respace && [llength $::spaced_layers] && ![dict exists $::spaced_slews $name]} {
            dict set ::spaced_slews $name $slew
            assign_ndr -ndr eco_spacing -net $name
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        } elseif {[$net getNonDefaultRule] ne "NULL" && $slew > [dict get $::spaced_slews $name]} {
            $net setNonDefaultRule NULL
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        } else {
            incr buffers [buffer_midway $net]
        }
        $net setDoNotTouch 1
    }
    if {$straighten} {
        set straight [straighten_bands]
        puts "kept nets over the slew target: [llength $seeds] still over it after their drivers; $straight nets laid out on straight tracks"
    }
    puts "kept nets over the slew target: $swaps flavor swaps, $sizes larger drivers, $rerouted routed again, $buffers buffered halfway"
    return $rerouted
}

# A net that is not kept and still over the slew target after repair, such as one driven by a
# block's output pin over a long wire, gets a buffer beside its driver that takes all its loads.
# Repair alone put its buffers at the far end of such a net.
if {![info exists driver_buffer]} {
    set driver_buffer ""
}
if {![info exists driver_reach]} {
    set driver_reach 8
}
# The free site nearest to a point, on the rows within driver_reach um of it, for an instance
proc free_site_near {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [expr {round($::driver_reach * $::dbu)}]
    set best ""
    set best_distance ""
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMax] < $x - $reach - $width || [$box xMin] > $x + $reach + $width ||
            [$box yMax] < $y - $reach - $height || [$box yMin] > $y + $reach + $height} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # A site that straddles the edge of a fenced region is not taken.
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach boundary [$region getBoundaries] {
            lappend fences [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] - [$box yMin] != $height} continue
        set ry [$box yMin]
        if {abs($ry - $y) > $reach} continue
        set step [[$row getSite] getWidth]
        set first [expr {[$box xMin] + max(0, ($x - $reach - [$box xMin]) / $step) * $step}]
        for {set sx $first} {$sx + $width <= [$box xMax] && $sx <= $x + $reach} {incr sx $step} {
            set free 1
            foreach t $taken {
                lassign $t tx0 ty0 tx1 ty1
                if {$tx0 < $sx + $width && $tx1 > $sx && $ty0 < $ry + $height && $ty1 > $ry} {
                    set free 0
                    break
                }
            }
            foreach f $fences {
                lassign $f fx0 fy0 fx1 fy1
                set overlaps [expr {$fx0 < $sx + $width && $fx1 > $sx && $fy0 < $ry + $height && $fy1 > $ry}]
                set inside [expr {$fx0 <= $sx && $sx + $width <= $fx1 && $fy0 <= $ry && $ry + $height <= $fy1}]
                if {$overlaps && !$inside} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set distance [expr {abs($sx + $width / 2 - $x) + abs($ry + $height / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $sx $ry [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc buffer_at_drivers {target} {
    if {$::driver_buffer eq ""} {
        return 0
    }
    set done {}
    set added 0
    foreach miss [lindex [slew_misses] 0] {
        lassign $miss name slew
        if {$slew <= $target} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [lsearch -exact $done [$net getName]] >= 0} continue
        lappend done [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        # The buffer goes where the driver's pin is, which for a block is on its edge.
        if {[[[$driver getInst] getMaster] isBlock]} {
            lassign [$driver getAvgXY] found px py
            if {!$found} continue
            set box [odb::Rect $px $py $px $py]
        } else {
            set box [[$driver getInst] getBBox]
        }
        set loads {}
        set load_iterms {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sta::db_to_sta_pin $iterm]
                lappend load_iterms $iterm
            }
        }
        if {![llength $loads] || [llength [$net getBTerms]]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $::driver_buffer -load_pins $loads \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name eco_driver -net_name eco_driver
        # The buffer goes on the free site nearest to the driver's pin and stays there, since
        # the placer would take it out of a fenced channel.
        set buffer [[[[lindex $load_iterms 0] getNet] getFirstOutput] getInst]
        set site [free_site_near $buffer $x $y]
        if {$site eq ""} {
            error "eco: no free site for [$buffer getName] within reach of [format {%.3f %.3f} [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]"
        }
        lassign $site sx sy orient
        $buffer setOrient $orient
        $buffer setLocation $sx $sy
        $buffer setPlacementStatus LOCKED
        # Inside a fenced region, the buffer joins the region's group.
        foreach group [[ord::get_db_block] getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach boundary [$region getBoundaries] {
                if {$sx >= [$boundary xMin] && $sx < [$boundary xMax] && $sy >= [$boundary yMin] && $sy < [$boundary yMax]} {
                    $group addInst $buffer
                    break
                }
            }
            if {[$buffer getGroup] ne "NULL"} break
        }
        puts "eco: [$buffer getName] beside [[$driver getInst] getName]/[[$driver getMTerm] getName] at [format {%.3f %.3f} [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]"
        incr added
    }
    puts "eco: $added buffers beside drivers of nets still over [format %.1f $target] ps"
    return $added
}

proc worst_of {figures kind} {
    return [tcl::mathfunc::min {*}[lmap corner $::corners {dict get $figures ${kind}_wns_[string tolower $corner]_ps}]]
}

# Macro pins beside the macros' supply strips, as in detailed route
# M5 is blocked over these pins while the router runs, so that they are reached along M4.
proc block_macro_pin_vias {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set spacing [expr {round(0.040 * $::dbu)}]
    set reach [expr {round(0.060 * $::dbu)}]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        set supplies {}
        set signals {}
        foreach mterm [[$inst getMaster] getMTerms] {
            set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
            if {!$supply && [[$inst findITerm [$mterm getName]] getNet] eq "NULL"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m4} continue
                    set x0 [expr {[$outline xMin] + [$box xMin]}]
                    set x1 [expr {[$outline xMin] + [$box xMax]}]
                    if {[$inst getOrient] eq "MX"} {
                        set placed [list $x0 [expr {[$outline yMax] - [$box yMax]}] $x1 [expr {[$outline yMax] - [$box yMin]}]]
                    } else {
                        set placed [list $x0 [expr {[$outline yMin] + [$box yMin]}] $x1 [expr {[$outline yMin] + [$box yMax]}]]
                    }
                    if {$supply} {
                        lappend supplies $placed
                    } else {
                        lappend signals $placed
                    }
                }
            }
        }
        foreach pin $signals {
            lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
            foreach strip $supplies {
                lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
                if {$strip_y1 <= $pin_y0 || $strip_y0 >= $pin_y1} continue
                if {$strip_x0 <= $pin_x1 || $strip_x0 - $pin_x1 >= $spacing} continue
                lappend blockages [odb::dbObstruction_create $block $m5 [expr {$pin_x0 - $reach}] \
                    [expr {$pin_y0 - $reach}] [expr {$strip_x0 + $reach}] [expr {$pin_y1 + $reach}]]
                break
            }
        }
    }
    return $blockages
}

# Slew repair aims under the limit by the level's margin
set slew_limit [sta::max_slew_check_limit]
set slew_target [expr {$slew_limit * (1 - $eco_slew_margin / 100.0)}]
set kept_target [expr {$slew_limit * (1 - $eco_kept_margin / 100.0)}]
puts [format "eco: slew repair aims at %.1f ps, flavor swaps on kept nets at %.1f ps" $slew_target $kept_target]

set before [eco_figures]
dict set before cells_added 0
dict set before cells_resized 0
puts "eco: A0 under B0 constraints: $before"

# Repair rounds
# Each round repairs on the extracted routes of the last, legalizes the changed cells, routes
# the nets they touched and extracts again. Shift paths are released for hold repair, as in
# the A0 flow.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set figures [eco_figures]
    set slew_open [expr {[dict get $figures worst_slew_ps] > $slew_target}]
    set hold_open [expr {[worst_of $figures hold] < $eco_hold_margin}]
    set setup_open [expr {[worst_of $figures setup] < $eco_setup_margin}]
    puts "eco round $round: $figures"
    if {!$slew_open && !$hold_open && !$setup_open} break
    lassign [eco_changes] added resized
    set changes_before [expr {[llength $added] + [llength $resized]}]

    global_route -start_incremental

    # Slew, by sizing drivers and buffering long nets
    # The hold step below reads the constraints again, which puts the case analysis back.
    set rerouted 0
    slews_as_signoff
    if {$slew_open} {
        set rerouted [repair_kept_nets $slew_target $kept_target $round]
        repair_design -slew_margin $eco_slew_margin
        buffer_at_drivers $slew_target
    }
    account slew

    # Hold, with delay cells
    # The margin is laid on the hold uncertainty, and repair is asked for a margin just under
    # zero, so that ends which meet it already get no padding.
    unset_case_analysis [get_ports scan_en]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
    unset_dont_use $hold_cells
    set room [expr {[step_share hold] - [step_count hold]}]
    if {$room > 0} {
        repair_timing -hold -hold_margin -0.01 \
            -max_buffer_percent [format %.3f [expr {100.0 * $room / [llength [$block getInsts]]}]]
    }
    set_dont_use $hold_cells
    read_constraints_after_tree
    account hold

    # Setup
    # The update's cells are sized first, with every other cell held. Their flops keep their
    # size too, because a larger flop loads the net of its clock gate, which repair may not touch.
    # As in the update, this sizing may take SLVT cells (slvt_lib_cells of c0_update.tcl).
    if {[dict size $free_cells]} {
        set slvt {}
        foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
            set name [get_name $cell]
            if {![string match *xp* $name] && ![string match *x1p* $name] && ![string match ICG* $name]
                    && ![string match DFF?Qx4* $name]} {
                lappend slvt $cell
            }
        }
        unset_dont_use $slvt
        set held {}
        foreach inst [$block getInsts] {
            if {([[$inst getMaster] isSequential] || ![dict exists $free_cells [$inst getName]]) && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        size_cells_only
        foreach inst $held {
            $inst setDoNotTouch 0
        }
        set_dont_use $slvt
        # Sizing times on placement estimates, so the round's extraction is read again.
        read_spef $pnr_dir/eco_round.spef
        read_constraints_after_tree
    }
    set swaps [swap_thresholds $eco_setup_margin $eco_hold_margin]
    puts "eco round $round: $swaps threshold swaps"
    account setup

    lassign [eco_changes] added resized
    if {[llength $added] + [llength $resized] == $changes_before && !$rerouted} {
        global_route -end_incremental
        puts "eco round $round: nothing left that repair can change"
        break
    }
    place_changes
    check_placement -verbose
    global_route -end_incremental

    set blockages [block_macro_pin_vias]
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    extract_for_signoff
}

# SLVT share
set slvt_cap_percent 25.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set slvt_percent [expr {100.0 * $slvt / $cells}]
if {$slvt_percent > $slvt_cap_percent} {
    error [format "eco: SLVT at %.1f%% of cells, over the cap of %.0f%%" $slvt_percent $slvt_cap_percent]
}

# Open nets from the frozen database
# The rebuilt B0 bank came with router opens at some write-data port buffers, which a C0 run
# keeps wherever its repair does not touch the net. In a C0 run each signal net that the router
# reports open is routed again.
if {[dict size $free_cells]} {
    detailed_route -check_only -output_drc $reports/eco_opens.rpt
    set open_nets {}
    set report [open $reports/eco_opens.rpt]
    foreach {- name} [regexp -all -inline {violation type: Open\s+srcs: net:(\S+)} [read $report]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $name ni $open_nets} {
            lappend open_nets $name
        }
    }
    close $report
    if {[llength $open_nets]} {
        global_route -start_incremental
        foreach name $open_nets {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/eco_drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_time_limit $route_time_limit -verbose 1
    }
    puts "eco: [llength $open_nets] open nets routed again: [join $open_nets {, }]"
}

# Fill, supplies and the routed design
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies 0
detailed_route -check_only -output_drc $reports/final_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read [open $reports/final_drc.rpt]]]
check_routes

# Frozen items against A0
foreach object $touch_marks {
    $object setDoNotTouch 0
}
lassign [eco_changes] added resized
dict for {name entry} $a0_cells {
    [$block findInst $name] setPlacementStatus [lindex $entry 4]
}
foreach name $added {
    [$block findInst $name] setPlacementStatus PLACED
}
# The clock tree is frozen as sign-off defines it, by its cells, their places and their sinks.
# The router may still move a clock wire aside while it routes a neighbour, so changed clock
# wires are listed but do not stop the run, and the B0 sign-off times the tree as routed.
set after_frozen [frozen_state]
set broken {}
set moved_clock_wires {}
dict for {key value} $frozen {
    if {![dict exists $after_frozen $key] || [dict get $after_frozen $key] ne $value} {
        if {[string match clock_wire,* $key]} {
            lappend moved_clock_wires [lindex [split $key ,] 1]
            continue
        }
        lappend broken $key
    }
}
puts "eco: [llength $moved_clock_wires] clock nets routed again around new wires: [join [lrange $moved_clock_wires 0 9] {, }]"
foreach key [dict keys $after_frozen] {
    if {![dict exists $frozen $key]} {
        lappend broken $key
    }
}
if {[llength $broken]} {
    puts "changed: [join [lrange $broken 0 19] {, }]"
    error "eco: [llength $broken] frozen items differ from A0"
}
puts "eco: macros, clock tree, pins and power grid as at A0"

# B0 database
# The extractor drops the router's patches, so everything is written before it runs.
save_stage final
write_verilog $pnr_dir/final.v

extract_for_signoff
stage_reports final

# ECO report
set after [eco_figures]
lassign [eco_changes] added resized
# The closing swaps of a C0 run count the cells added or resized here as free, like the
# update's, since they are counted once already.
if {[dict size $free_cells]} {
    set out [open $pnr_dir/eco_cells.txt w]
    puts $out [join [concat $added $resized] \n]
    close $out
}
dict set after cells_added [llength $added]
dict set after cells_resized [llength $resized]
lassign [largest_move] move moved_name

# Hold cells: those of A0 by their repair names, and every cell the ECO added
set cell_area 0.0
set hold_area 0.0
set added_names [dict create]
foreach name $added {
    dict set added_names $name 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold(_pad)?[0-9]*$} [$inst getName]] || [dict exists $added_names [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

set out [open $reports/eco.rpt w]
puts $out "B0 ECO of $level on [file normalize $::env(A0_DATABASE)]"
puts $out ""
puts $out [format "%-34s %18s %18s" figure A0 B0]
foreach key {cells_added cells_resized setup_wns_ss_ps setup_wns_ff_ps hold_wns_ss_ps hold_wns_ff_ps worst_slew_ps worst_slew_net slew_violations clock_slew_violations} {
    puts $out [format "%-34s %18s %18s" $key [dict get $before $key] [dict get $after $key]]
}
puts $out ""
puts $out [format "%-34s %12d" "A0 standard cells (base)" $base]
puts $out [format "%-34s %12d" "change limit" $change_limit]
puts $out [format "%-34s %12d" "added and resized" [expr {[llength $added] + [llength $resized]}]]
foreach step {slew hold setup} {
    puts $out [format "%-34s %12d" "  by $step, share [step_share $step]" [step_count $step]]
}
puts $out [format "%-34s %12.3f" "largest move of an A0 cell (um)" $move]
puts $out [format "%-34s %12.1f" "SLVT share (%)" $slvt_percent]
puts $out [format "%-34s %12.2f" "hold cell share, upper bound (%)" [expr {100.0 * $hold_area / $cell_area}]]
puts $out [format "%-34s %12d" "router markers" $markers]
puts $out [format "%-34s %12d" "clock nets routed again" [llength $moved_clock_wires]]
puts $out [format "%-34s %12d" "run time (s)" [expr {[clock seconds] - $started}]]
close $out
puts [read [open $reports/eco.rpt]]
file delete $pnr_dir/eco_round.def $pnr_dir/eco_round.tcl
