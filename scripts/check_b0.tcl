# B0 layout of a level against its routed A0 layout, on the ECO rules. With B0_STEPPING=C0 it
# judges a C0 layout against the routed B0 layout in the same way.

set check b0
source [file join [file dirname [info script]] def_layout.tcl]

set level $::env(B0_LEVEL)
set base_def $::env(B0_BASE_DEF)
set def $::env(B0_DEF)
set hold_dir $::env(B0_HOLD_DIR)
set report $::env(B0_REPORT)
set partition_lefs [expr {[info exists ::env(B0_LEFS)] ? $::env(B0_LEFS) : {}}]
set stepping [expr {[info exists ::env(B0_STEPPING)] ? $::env(B0_STEPPING) : "B0"}]
set base_stepping [expr {$stepping eq "C0" ? "B0" : "A0"}]
need_file $base_def "$base_stepping final DEF"
need_file $def "$stepping final DEF"
# A C0 layout is judged against B0, whose hold cells are A0's that it kept and those it added,
# so the A0 layout is read too.
if {$stepping eq "C0"} {
    set origin_def $::env(B0_ORIGIN_DEF)
    need_file $origin_def "A0 final DEF"
}
foreach lef $partition_lefs {
    need_file $lef "partition abstract"
}

# Limits from the specification
# A move is measured in x and y together. B0_MOVE_LIMIT_UM can set another bound than the
# specification's 1 um.
set change_limit_pct 5.0
set move_limit_um [expr {[info exists ::env(B0_MOVE_LIMIT_UM)] ? $::env(B0_MOVE_LIMIT_UM) : 1.0}]
set slvt_limit_pct 25.0
set hold_limit_pct [dict create home_bank 10.0 post_engine 8.0 visalia_cq 8.0]

# Masters
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
foreach lef $partition_lefs {
    read_lef $lef
}

proc kind {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        stop "master $master_name is in no LEF read"
    }
    if {[$master isBlock]} {
        return block
    }
    switch [$master getType] {
        CORE_SPACER {return fill}
        CORE_WELLTAP {return tap}
    }
    return cell
}

# Both layouts
set base [read_components $base_def]
set eco [read_components $def]
set base_cells [dict get $base components]
set eco_cells [dict get $eco components]
set base_units [dict get $base units]
set eco_units [dict get $eco units]

# Cells of the A0 layout
set base_count 0
set macros 0
dict for {name place} $base_cells {
    switch [kind [lindex $place 0]] {
        cell {incr base_count}
        block {incr macros}
    }
}
if {!$base_count} {
    stop "no standard cell in $base_def"
}

# Changes, moves and shares of the B0 layout
set added {}
set resized 0
set cells 0
set slvt 0
set cell_area 0.0
set worst_move 0.0
set worst_cell ""
set macros_changed {}
dict for {name place} $eco_cells {
    lassign $place master x y orient
    set type [kind $master]
    if {$type eq "cell"} {
        incr cells
        set cell_area [expr {$cell_area + [master_area [[ord::get_db] findMaster $master]]}]
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    if {![dict exists $base_cells $name]} {
        if {$type eq "cell"} {
            lappend added $name
        } elseif {$type eq "block"} {
            lappend macros_changed $name
        }
        continue
    }
    lassign [dict get $base_cells $name] base_master base_x base_y base_orient
    if {$type eq "block"} {
        if {$master ne $base_master || $x ne $base_x || $y ne $base_y || $orient ne $base_orient} {
            lappend macros_changed $name
        }
        continue
    }
    if {$type eq "fill"} continue
    if {$type eq "cell" && $master ne $base_master} {
        incr resized
    }
    if {$x eq "-" || $base_x eq "-"} {
        stop "$name is not placed in both layouts"
    }
    set move [expr {abs(double($x) / $eco_units - double($base_x) / $base_units)
        + abs(double($y) / $eco_units - double($base_y) / $base_units)}]
    if {$move > $worst_move} {
        set worst_move $move
        set worst_cell $name
    }
}
set removed 0
dict for {name place} $base_cells {
    if {[dict exists $eco_cells $name]} continue
    switch [kind [lindex $place 0]] {
        cell {incr removed}
        block {lappend macros_changed $name}
    }
}

# Power grid wires
set base_wires [read_special_wires $base_def]
set eco_wires [read_special_wires $def]
set counts [dict create]
foreach wire $base_wires {
    dict incr counts $wire
}
foreach wire $eco_wires {
    dict incr counts $wire -1
}
set wires_changed 0
dict for {wire count} $counts {
    incr wires_changed [expr {abs($count)}]
}

# Hold cells: A0's that B0 keeps, at their B0 size, and every cell the ECO added. At C0 they are
# the hold cells of B0 that C0 keeps and the delay cells that the C0 ECO added, because that ECO
# also adds the fix's logic.
if {$stepping eq "C0"} {
    set origin [read_components $origin_def]
    set origin_cells [dict get $origin components]
    lassign [hold_cells $hold_dir $origin_def $origin_cells] base_hold
    dict for {name place} $base_cells {
        if {![dict exists $origin_cells $name] && [kind [lindex $place 0]] eq "cell"} {
            dict set base_hold $name 1
        }
    }
    set hold_added [lmap name $added {
        expr {[string match HB* [lindex [dict get $eco_cells $name] 0]] ? $name : [continue]}
    }]
} else {
    lassign [hold_cells $hold_dir $base_def $base_cells] base_hold
    set hold_added $added
}
set hold_area 0.0
set hold_kept 0
foreach name [concat [dict keys $base_hold] $hold_added] {
    if {![dict exists $eco_cells $name]} continue
    set master [standard_master [lindex [dict get $eco_cells $name] 0]]
    if {$master eq ""} continue
    set hold_area [expr {$hold_area + [master_area $master]}]
    if {[dict exists $base_hold $name]} {
        incr hold_kept
    }
}

# Report
set out [open $report w]
proc say {line} {
    puts $::out $line
    puts $line
}
set failures 0
proc row {name figure limit pass} {
    set verdict [expr {$pass ? "pass" : "FAIL"}]
    if {!$pass} {
        incr ::failures
    }
    say [format "%-30s %26s %16s %8s" $name $figure $limit $verdict]
}

say "$stepping layout of $level from $def, against ${base_stepping}'s $base_def"
say ""
say [format "%-30s %26s %16s %8s" target figure limit verdict]
if {$stepping eq "C0"} {
    set share [expr {100.0 * ([llength $added] + $removed + $resized) / $base_count}]
    row "cells added, removed, resized" \
        [format "%.2f%% (%d + %d + %d of %d)" $share [llength $added] $removed $resized $base_count] \
        [format "at most %.0f%%" $change_limit_pct] [expr {$share <= $change_limit_pct}]
} else {
    set share [expr {100.0 * ([llength $added] + $resized) / $base_count}]
    row "cells added or resized" [format "%.2f%% (%d + %d of %d)" $share [llength $added] $resized $base_count] \
        [format "at most %.0f%%" $change_limit_pct] [expr {$share <= $change_limit_pct}]
}
row "largest move of a kept cell" [format "%.3f um" $worst_move] [format "at most %.2f um" $move_limit_um] \
    [expr {$worst_move <= $move_limit_um}]
row "macros moved or turned" [format "%d of %d" [llength $macros_changed] $macros] none [expr {![llength $macros_changed]}]
row "power grid shapes changed" [format "%d of %d" $wires_changed [llength $base_wires]] none [expr {!$wires_changed}]
set limit [dict get $hold_limit_pct $level]
set share [expr {100.0 * $hold_area / $cell_area}]
row "hold cells, share of area" [format "%.1f%% (%d + %d)" $share $hold_kept [llength $hold_added]] \
    [format "under %.0f%%" $limit] [expr {$share < $limit}]
set share [expr {100.0 * $slvt / $cells}]
row "SLVT share of cells" [format "%.1f%% (%d)" $share $slvt] [format "at most %.0f%%" $slvt_limit_pct] \
    [expr {$share <= $slvt_limit_pct}]

say ""
say "Cells removed: $removed. Largest move: [expr {$worst_cell eq "" ? "none" : $worst_cell}]."
if {[llength $macros_changed]} {
    say "Macros moved, turned, added or removed: [lrange $macros_changed 0 9]"
}
if {$stepping eq "C0"} {
    say "Hold cells are B0's that C0 keeps (A0's hold cells and every cell that B0 added) and the"
    say "delay cells that the C0 ECO added."
} else {
    say "Hold cells are A0's that B0 keeps and every cell that the ECO added."
}
say ""
if {$failures} {
    say "FAIL $stepping layout of $level: $failures figures miss their limits"
    close $out
    exit 1
}
say "PASS $stepping layout of $level"
close $out
exit 0
