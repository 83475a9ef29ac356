# Targets of a routed level that sign-off does not measure, run in openroad on its final DEF

set check targets
source [file join [file dirname [info script]] def_layout.tcl]

set level $::env(TARGET_LEVEL)
set def $::env(TARGET_DEF)
set report $::env(TARGET_REPORT)
set partition_lefs [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : {}}]
set hold_dir $::env(TARGET_HOLD_DIR)
need_file $def "final DEF"
foreach lef $partition_lefs {
    need_file $lef "partition abstract"
}

# Limits from the specification
# Utilization counts cells, taps and macros over the core and is held to the floorplan's value
# within 2 points.
set slvt_limit_pct 25.0
set hold_limit_pct [dict create home_bank 10.0 post_engine 8.0 visalia_cq 8.0]
set utilization_targets [dict create home_bank 52.0 post_engine 55.0]
set utilization_tolerance 2.0
set channel_limit_um 12.0
set aspect_target 2.5
set aspect_tolerance 0.1
set slew_limit_ps 100.0
set bank_master home_bank
set bank_margin_um 1.0

# Layout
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
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    say [format "%-28s %14s %16s %8s" $name $figure $limit $verdict]
}

# Cell counts and areas
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[string match *ASAP7* [$master getName]] || [string match fake* [$master getName]]} continue
        lappend partitions $inst
        continue
    }
    switch [$master getType] {
        CORE_SPACER continue
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    stop "no standard cell in $def"
}

say "Targets of $level from [file tail $def]"
say ""
say [format "%-28s %14s %16s %8s" target figure limit verdict]
set share [expr {100.0 * $slvt / $cells}]
row "SLVT share of cells" [format "%.1f%% (%d)" $share $slvt] [format "at most %.0f%%" $slvt_limit_pct] [expr {$share <= $slvt_limit_pct}]

# Hold cells, found by comparing the layouts around each hold step
lassign [hold_cells $hold_dir $def [dict get [read_components $def] components]] hold steps
set hold_area [tcl::mathop::+ 0.0 {*}[dict values $hold]]
set limit [dict get $hold_limit_pct $level]
set share [expr {100.0 * $hold_area / $cell_area}]
row "hold cells, share of area" [format "%.1f%% (%d)" $share [dict size $hold]] [format "under %.0f%%" $limit] [expr {$share < $limit}]
foreach {step added kept} $steps {
    say [format "  %-7s %6d added, %6d in the final layout" $step $added $kept]
}
say "  The routed repair also repairs setup and the pads step also puts back port buffers, so"
say "  every cell they add is counted and the share is an upper bound."

# Utilization of a partition
if {[dict exists $utilization_targets $level]} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set target [dict get $utilization_targets $level]
    row "utilization" [format "%.1f%%" $utilization] [format "%.0f%% +- %.0f" $target $utilization_tolerance] \
        [expr {abs($utilization - $target) <= $utilization_tolerance}]
}

# Outline, channels and over-bank slew of a level that holds partitions
if {[llength $partitions]} {
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    row "aspect ratio" [format "%.2f:1" $aspect] [format "%.1f:1 +- %.1f" $aspect_target $aspect_tolerance] \
        [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}]

    # Each partition against its nearest neighbour to the east, where the two overlap in height
    set boxes [lsort -integer -index 1 [lmap inst $partitions {
        set box [$inst getBBox]
        list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set nearest {}
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$ox0 < $x1 || $oy0 >= $y1 || $oy1 <= $y0} continue
            if {$nearest eq "" || $ox0 < [lindex $nearest 1]} {
                set nearest [list $other_name $ox0]
            }
        }
        if {$nearest eq ""} continue
        set gap [expr {([lindex $nearest 1] - $x1) / double($dbu)}]
        row "channel $name to [lindex $nearest 0]" [format "%.2f um" $gap] [format "at most %.0f um" $channel_limit_um] \
            [expr {$gap <= $channel_limit_um}]
    }

    # Nets of this level whose pins lie on both sides of a bank, level with its interior
    set margin [expr {round($bank_margin_um * $dbu)}]
    set banks {}
    foreach inst $partitions {
        if {[[$inst getMaster] getName] eq $bank_master} {
            set box [$inst getBBox]
            lappend banks [list [$box xMin] [expr {[$box yMin] + $margin}] [$box xMax] [expr {[$box yMax] - $margin}]]
        }
    }
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set west [tcl::mathfunc::min {*}$xs]
        set east [tcl::mathfunc::max {*}$xs]
        set south [tcl::mathfunc::min {*}$ys]
        set north [tcl::mathfunc::max {*}$ys]
        foreach bank $banks {
            lassign $bank x0 y0 x1 y1
            if {$west < $x0 && $east > $x1 && $north > $y0 && $south < $y1} {
                lappend crossing [$net getName]
                break
            }
        }
    }

    # Slew on those nets at the slow corner, on the level's own extracted wires
    if {![llength $crossing]} {
        row "nets over a bank" 0 "some expected" 0
    } else {
        foreach name {TARGET_LIBS TARGET_SPEF TARGET_SDC TARGET_SHIFT_SDC} {
            if {![info exists ::env($name)]} {
                stop "$name is not set"
            }
        }
        foreach lib $::env(TARGET_LIBS) {
            need_file $lib "timing view"
            read_liberty $lib
        }
        need_file $::env(TARGET_SPEF) "parasitics"
        if {[file mtime $::env(TARGET_SPEF)] < [file mtime $def]} {
            stop "$::env(TARGET_SPEF) is older than $def, so the hand-off views must be built again"
        }
        need_file $::env(TARGET_SDC) "constraints"
        read_spef $::env(TARGET_SPEF)
        set clock_tree_built 1
        read_sdc $::env(TARGET_SDC)
        set_propagated_clock [all_clocks]
        # A net that the constraints hold at a constant in both modes (the scan enable's
        # repeaters) has no edge that sign-off times, so it is left out as sign-off leaves it.
        proc held_nets {names} {
            set held {}
            foreach name $names {
                foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
                    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                        lappend held $name
                    }
                }
            }
            return $held
        }
        set held [held_nets $crossing]
        need_file $::env(TARGET_SHIFT_SDC) "constraints"
        read_sdc $::env(TARGET_SHIFT_SDC)
        set_propagated_clock [all_clocks]
        set held_both [lmap name [held_nets $crossing] {
            if {$name ni $held} continue
            set name
        }]
        read_sdc $::env(TARGET_SDC)
        set_propagated_clock [all_clocks]
        set worst 0.0
        set worst_net ""
        set over 0
        foreach name $crossing {
            if {$name in $held_both} continue
            set net_worst 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
                set slew [get_property $pin slew_max]
                set net_worst [expr {max($net_worst, $slew)}]
            }
            foreach port [get_ports -quiet -of_objects [get_nets $name]] {
                set net_worst [expr {max($net_worst, [get_property $port slew_max])}]
            }
            if {$net_worst > $slew_limit_ps} {
                incr over
            }
            if {$net_worst > $worst} {
                set worst $net_worst
                set worst_net $name
            }
        }
        row "slew, nets over a bank" [format "%.1f ps" $worst] [format "at most %.0f ps" $slew_limit_ps] [expr {$worst <= $slew_limit_ps}]
        say [format "  %d nets cross a bank, %d over the limit, worst %s" [llength $crossing] $over $worst_net]
        say [format "  %d of them are held constant in both modes and left out" [llength $held_both]]
    }
}

say ""
if {$failures} {
    say "FAIL targets of $level: $failures figures miss their limits"
    close $out
    exit 1
}
say "PASS targets of $level"
close $out
exit 0
