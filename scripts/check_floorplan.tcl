# Floorplan and scan targets of a placed level, run in openroad:
#   CHECK_LEVEL=home_bank CHECK_DEF=build/home_bank/pnr/place.def openroad -exit scripts/check_floorplan.tcl
# A test case sets CHECK_CASE to a Tcl file that names the level, the DEF, the rule that must
# fail and any settings that replace the flow's.

set root [file dirname [file dirname [file normalize [info script]]]]
set expect ""
set settings_override {}
set lefs {}
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
} else {
    set level $::env(CHECK_LEVEL)
    set def $::env(CHECK_DEF)
    if {[info exists ::env(CHECK_LEFS)]} {
        set lefs $::env(CHECK_LEFS)
    }
}

# Targets from the specification
# Utilization counts cells, taps and macros over the core. Pin sides name the edges a port may
# sit on, by the first pattern that matches its name.
set tolerance_pct 2.0
set targets {
    home_bank {
        utilization_pct 52 top_layer M6 keepout 2.0 spine_bands 6
        orients {fakeram_256x128 {R0 MX} fakeregfile_128x64 {R0 MX} fakeregfile_32x46 {R0 MX} fakeregfile_64x64 {R0 MX}}
        sides {wr_* top snp_* top * left}
    }
    post_engine {
        utilization_pct 55 top_layer M5 keepout 2.0 spine_bands 0
        orients {fakeregfile_128x64 {R0 MX}}
        sides {post* top wr_* {bottom right} cfg_* {bottom right} * {bottom right}}
    }
    visalia_cq {
        utilization_pct {} top_layer M7 keepout 2.0 spine_bands 0
        orients {home_bank R0 post_engine R0}
        sides {chi_* left post* top * bottom}
        partition_layers {home_bank M6 post_engine M5}
        max_channel 12.0 aspect_ratio 2.5 aspect_tolerance 0.1 north_strip 9.0
    }
}
set target [dict get $targets $level]
set edge_names {left west right east top north bottom south}

set failures 0
proc verdict {rule faults summary} {
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] {
            puts "FAIL $rule: $fault"
        }
        if {[llength $faults] > 10} {
            puts "FAIL $rule: and [expr {[llength $faults] - 10}] more"
        }
        incr ::failures
    } else {
        puts "PASS $rule: $summary"
    }
}

# Flow settings
set settings [dict create]
set setup_file $root/flow/$level/setup.tcl
if {[file exists $setup_file]} {
    set reader [interp create]
    $reader eval [list source $setup_file]
    foreach name {top_layer target_utilization macro_halo spine_bands scan_exclude} {
        if {[$reader eval [list info exists $name]]} {
            dict set settings $name [$reader eval [list set $name]]
        }
    }
    interp delete $reader
}
set settings [dict merge $settings $settings_override]
set scan_exclude [expr {[dict exists $settings scan_exclude] ? [dict get $settings scan_exclude] : {}}]

set faults {}
if {![dict exists $settings top_layer]} {
    lappend faults "flow/$level/setup.tcl sets no top_layer"
} elseif {[dict get $settings top_layer] ne [dict get $target top_layer]} {
    lappend faults "the flow routes to [dict get $settings top_layer], the level may use [dict get $target top_layer]"
}
set wanted [dict get $target utilization_pct]
if {$wanted ne "" && (![dict exists $settings target_utilization] ||
    abs(100 * [dict get $settings target_utilization] - $wanted) > 0.01)} {
    lappend faults "the flow's target utilization is not $wanted%"
}
if {[dict get $target orients] ne "" && (![dict exists $settings macro_halo] ||
    [dict get $settings macro_halo] < [dict get $target keepout])} {
    lappend faults "the flow's macro halo is under [dict get $target keepout] um"
}
verdict settings $faults "top layer [dict get $target top_layer], utilization target and macro halo as specified"

# Design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$core_area > 0 ? 100 * ($cell_area + $macro_area) / $core_area : 0}]

# The target holds for the routed level. The clock tree, repair and hold padding add cells after
# placement (1.0 points in the bank and 4.7 in the post engine on the first routes), so a placed
# level may lie up to growth_pct under the target, and never over it.
set growth_pct 6.0
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set low [expr {$wanted eq "" ? 0 : $wanted - $tolerance_pct - ($routed ? 0 : $growth_pct)}]
set high [expr {$wanted eq "" ? 0 : $wanted + $tolerance_pct}]
set stage [expr {$routed ? "routed" : "placed"}]
set faults {}
if {$wanted ne "" && ($utilization < $low || $utilization > $high)} {
    lappend faults [format "%.1f%% of the %s core, target %s%% (%.1f to %.1f%% at this stage)" \
        $utilization $stage $wanted $low $high]
}
verdict utilization $faults [format "%.1f%% of the %s core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $stage $cell_area $macro_area $core_area]

# Keep-outs around macros
set keepout [expr {round([dict get $target keepout] * $dbu) - 1}]
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend faults "[$inst getName] lies within [dict get $target keepout] um of [$macro getName]"
        }
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend faults "[$other getName] lies within [dict get $target keepout] um of [$macro getName]"
        }
    }
}
verdict keepout $faults "[llength $macros] macros clear by [dict get $target keepout] um"

# Macro orientation
set faults {}
set orients [dict get $target orients]
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {![dict exists $orients $master]} {
        lappend faults "[$macro getName] is a $master, which the level does not use"
    } elseif {[$macro getOrient] ni [dict get $orients $master]} {
        lappend faults "[$macro getName] is [$macro getOrient], its pins must face west ([dict get $orients $master])"
    }
}
verdict macro_orientation $faults "every macro has its pins on the west side"

# Pin sides
set faults {}
set sides [dict get $target sides]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set wanted_sides {}
    foreach {pattern edges} $sides {
        if {[string match $pattern $name]} {
            set wanted_sides $edges
            break
        }
    }
    set placed 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set placed 1
            set edge ""
            if {[$box xMin] <= [$die xMin]} { set edge left }
            if {[$box xMax] >= [$die xMax]} { set edge right }
            if {[$box yMin] <= [$die yMin]} { set edge bottom }
            if {[$box yMax] >= [$die yMax]} { set edge top }
            if {$edge ni $wanted_sides} {
                lappend faults "$name is on the [expr {$edge eq "" ? "inside" : [dict get $edge_names $edge]}] edge, wanted [lmap side $wanted_sides {dict get $edge_names $side}]"
            }
        }
    }
    if {!$placed} {
        lappend faults "$name is not placed"
    }
}
verdict pin_sides $faults "[llength [$block getBTerms]] ports on their edges"

# Routing layers
set top [$tech findLayer [dict get $target top_layer]]
set top_level [$top getRoutingLevel]
set faults {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "pin [$term getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend faults "net [$net getName] runs on [$layer getName]"
            break
        }
    }
}
set bands [dict get $target spine_bands]
set reserved 0.0
set count 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    incr count
    set reserved [expr {$reserved + [um [$box getDY]]}]
}
set share [expr {$reserved / [um [$die dy]]}]
if {$bands > 0 && ($count != $bands || $share < 0.30 || $share > 0.37)} {
    lappend faults [format "M6 holds %d reserved bands over %.0f%% of the height, wanted %d over a third" $count [expr {100 * $share}] $bands]
}
set detail "signals up to [dict get $target top_layer]"
if {$bands > 0} {
    append detail [format ", %d spine bands over %.0f%% of M6" $count [expr {100 * $share}]]
}
# Over a partition the top keeps its supply wires off the partition's own layers, which also
# leaves the bank's reserved M6 bands to the top's signals.
if {[dict exists $target partition_layers]} {
    set partition_layers [dict get $target partition_layers]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $partition_layers $master]} continue
        set limit [[$tech findLayer [dict get $partition_layers $master]] getRoutingLevel]
        set area [$inst getBBox]
        foreach net [$block getNets] {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} continue
                    set layer [$box getTechLayer]
                    if {[$layer getRoutingLevel] > $limit} continue
                    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
                        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
                        lappend faults "supply wire of [$net getName] on [$layer getName] crosses [$inst getName]"
                    }
                }
            }
        }
    }
    append detail ", no supply wire on a partition's own layers"
}
verdict routing_layers $faults $detail

# Outline and partitions of the top
# The banks stand in one row on the core's south edge, bank 0 next to the west column, with
# a north strip above them. The post engine fills the north end of the west column. Channels
# are the gaps between the column and bank 0 and between neighbouring banks.
if {[dict exists $target max_channel]} {
    set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
    set faults {}
    if {abs($ratio - [dict get $target aspect_ratio]) > [dict get $target aspect_tolerance]} {
        lappend faults [format "die of %.1f x %.1f um has a ratio of %.2f, wanted %.1f within %.1f" \
            [um [$die dx]] [um [$die dy]] $ratio [dict get $target aspect_ratio] [dict get $target aspect_tolerance]]
    }
    verdict aspect_ratio $faults [format "%.1f x %.1f um, ratio %.2f" [um [$die dx]] [um [$die dy]] $ratio]

    set banks {}
    set posts {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            home_bank { lappend banks $inst }
            post_engine { lappend posts $inst }
        }
    }
    set faults {}
    set row_tolerance [expr {round(0.27 * $dbu)}]
    set by_index [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
    if {[llength $banks] != 4} {
        lappend faults "[llength $banks] home_bank instances, wanted 4"
    }
    if {[llength $posts] != 1} {
        lappend faults "[llength $posts] post_engine instances, wanted 1"
    }
    if {[lmap inst $by_index {$inst getName}] ne [lmap inst $by_x {$inst getName}]} {
        lappend faults "banks from west to east are [lmap inst $by_x {$inst getName}], wanted [lmap inst $by_index {$inst getName}]"
    }
    foreach inst [concat $banks $posts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is not fixed ([$inst getPlacementStatus])"
        }
    }
    set row_top 0
    foreach bank $banks {
        set box [$bank getBBox]
        if {abs([$box yMin] - [$core yMin]) > $row_tolerance} {
            lappend faults [format "%s stands %.2f um above the core's south edge" [$bank getName] [um [expr {[$box yMin] - [$core yMin]}]]]
        }
        set row_top [expr {max($row_top, [$box yMax])}]
    }
    set strip [um [expr {[$die yMax] - $row_top}]]
    if {[llength $banks] && $strip < [dict get $target north_strip]} {
        lappend faults [format "the north strip above the banks is %.1f um, wanted at least %.1f" $strip [dict get $target north_strip]]
    }
    set column_right [$core xMin]
    foreach post $posts {
        set box [$post getBBox]
        if {abs([$box xMin] - [$core xMin]) > $row_tolerance || abs([$core yMax] - [$box yMax]) > $row_tolerance} {
            lappend faults "[$post getName] is not in the north-west corner of the core"
        }
        set column_right [$box xMax]
    }
    if {[llength $by_x] && [[[lindex $by_x 0] getBBox] xMin] < $column_right} {
        lappend faults "[[lindex $by_x 0] getName] overlaps the west column"
    }
    verdict partitions $faults "[llength $banks] banks in a row from the west column, post engine in the north-west corner"

    set faults {}
    set widths {}
    set edge $column_right
    foreach bank $by_x {
        set box [$bank getBBox]
        set width [um [expr {[$box xMin] - $edge}]]
        lappend widths [format %.2f $width]
        if {$width > [dict get $target max_channel]} {
            lappend faults [format "the channel west of %s is %.2f um wide, at most %.1f" [$bank getName] $width [dict get $target max_channel]]
        } elseif {$width <= 0} {
            lappend faults "[$bank getName] leaves no channel on its west side"
        }
        set edge [$box xMax]
    }
    verdict channels $faults "channel widths [join $widths {, }] um"
}

# Scan
# Every flop but the synchronizers is a scan flop. Once chains exist, each runs from a scan_in
# port to the scan_out port of the same index through scan flops of one clock, and together
# they hold every scan flop exactly once.
proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    return "NULL"
}

# Clock domain of a net: back through clock gates, buffers and inverters to a port. Anything
# else that drives a clock (a flop, a mux) names the domain by its own pin.
set domains [dict create]
proc clock_domain {net} {
    set seen {}
    set domain "no clock"
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::domains $name]} {
            set domain [dict get $::domains $name]
            break
        }
        lappend seen $name
        set domain ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set domain [$bterm getName]
            }
        }
        if {$domain ne ""} break
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            set domain "undriven net $name"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[pin_of $inst INPUT] getNet]
        } else {
            set domain "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        if {$net eq "NULL"} {
            set domain "[$inst getName] with an open input"
        }
    }
    foreach name $seen {
        dict set ::domains $name $domain
    }
    return $domain
}

# Scan loads of a net: the SI pins and scan_out ports that it reaches through buffers and
# inverters. Functional loads of the same net are passed by.
proc scan_loads {net} {
    set inputs {}
    set outputs {}
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend outputs [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    lappend inputs $inst
                } elseif {[is_repeater $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                    set out [pin_of $inst OUTPUT]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [list $inputs $outputs]
}

set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master] && ![excluded [$inst getName]]} {
        lappend faults "[$inst getName] ($master) is a plain flop"
    }
}
set stitched {}
foreach flop $scan_flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} {
        lappend stitched $flop
    }
}
set chains 0
if {[llength $stitched] == 0} {
    set summary "[llength $scan_flops] scan flops, no chain stitched yet"
} else {
    set visited [dict create]
    set lengths {}
    foreach term [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
        if {![regexp {^scan_in\[?([0-9]*)\]?$} $term -> index]} continue
        set net [[$block findBTerm $term] getNet]
        set clocks {}
        set length 0
        set end ""
        while {$net ne "NULL"} {
            lassign [scan_loads $net] inputs outputs
            if {[llength $inputs] + [llength $outputs] > 1} {
                lappend faults "the chain from $term forks after $length flops, to [join [concat [lmap inst $inputs {$inst getName}] $outputs] {, }]"
                break
            }
            if {[llength $outputs]} {
                set end [lindex $outputs 0]
                break
            }
            if {![llength $inputs]} break
            set flop [lindex $inputs 0]
            if {[dict exists $visited [$flop getName]]} {
                lappend faults "[$flop getName] is on more than one chain"
                break
            }
            dict set visited [$flop getName] 1
            incr length
            set domain [clock_domain [[$flop findITerm CLK] getNet]]
            if {$domain ni $clocks} {
                lappend clocks $domain
            }
            set net [[$flop findITerm QN] getNet]
        }
        incr chains
        lappend lengths $length
        if {$length == 0} continue
        if {$end eq ""} {
            lappend faults "the chain from $term ends without reaching a scan_out port"
        } elseif {![string match "scan_out\\\[$index\\\]" $end] && $end ne "scan_out$index" && $end ne "scan_out"} {
            lappend faults "the chain from $term ends on $end"
        }
        if {[llength $clocks] > 1} {
            lappend faults "the chain from $term mixes clocks [join $clocks {, }]"
        }
    }
    foreach flop $scan_flops {
        if {![dict exists $visited [$flop getName]]} {
            lappend faults "[$flop getName] is on no chain"
        }
    }
    set summary "[llength $scan_flops] scan flops on $chains chains of [join $lengths {, }] flops"
}
verdict scan $faults $summary

if {$expect ne ""} {
    puts "case expects rule $expect to fail"
}
if {$failures} {
    puts "floorplan check of $level: $failures rules failed"
    exit 1
}
puts "floorplan check of $level: every rule passed"
exit 0
