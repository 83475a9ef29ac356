# Shared by the stages after placement

source $::env(FLOW_DIR)/lib/report.tcl

# Hold repair margins, none unless the level sets them
if {![info exists hold_setup_margin]} {
    set hold_setup_margin 0
}
if {![info exists hold_margin]} {
    set hold_margin 0
}

proc worst_slack_at {corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc stage_reports {stage} {
    set reports $::pnr_dir/reports
    with_output_to_variable summary {
        report_tns -max
        report_tns -min
        report_worst_slack -max
        report_worst_slack -min
        report_clock_skew
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    puts $summary
    set out [open $reports/${stage}_summary.rpt w]
    puts $out $summary
    close $out
    report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup_ss.rpt
    report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_hold_ff.rpt
    worst_paths SS 50 $reports/${stage}_worst_ss.rpt

    # Fill cells are left out of the tap area and utilization, which count as at placement
    set metrics [cell_summary]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set fill 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            set fill [expr {$fill + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    set taps [expr {[dict get $metrics tap_area_um2] - $fill}]
    set used [expr {[dict get $metrics cell_area_um2] + [dict get $metrics macro_area_um2] + $taps}]
    dict set metrics tap_area_um2 [format %.1f $taps]
    dict set metrics utilization_pct [format %.1f [expr {100 * $used / [dict get $metrics core_area_um2]}]]
    foreach corner $::corners {
        set name [string tolower $corner]
        dict set metrics setup_wns_${name}_ps [worst_slack_at $corner max]
        dict set metrics hold_wns_${name}_ps [worst_slack_at $corner min]
    }
    dict set metrics setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    dict set metrics hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    write_metrics $reports/$stage.metrics $metrics
    dict for {key value} $metrics {
        puts "$key: $value"
    }
}

# Port budgets count from the tree's mean arrival, which needs parasitics, so each stage
# behind the tree reads the constraints again once its wires are estimated.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC)
    set_propagated_clock [all_clocks]
}

# A buffer between a port and its net, placed at the pin
proc buffer_port {term master} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} [$term getName]]
    set outer [$term getNet]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_port_buffer"]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Ports that meet logic
# A port must see a buffer or an inverter first, not a gate, a flop or a block's pin, so that
# its outside load and drive are a known cell's. Where none stands there, the port gets a
# buffer at its pin.
proc meets_logic {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc bare_ports {} {
    set bare {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$term getName] in {core_clk scan_en}} continue
        set logic 0
        if {[$term getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {[meets_logic $iterm]} {
                    set logic 1
                }
            }
        } elseif {[$net getFirstOutput] ne "NULL" && [meets_logic [$net getFirstOutput]]} {
            set logic 1
        }
        if {$logic} {
            lappend bare $term
        }
    }
    return $bare
}

# Hold steps
# The placed design is written on each side of every hold repair, so that the own checks can
# count the cells that hold repair added by comparing the two, whatever their names.
proc hold_snapshot {step side} {
    file mkdir $::pnr_dir/hold
    write_def $::pnr_dir/hold/$step.$side.def
}

# The later stepping's hold uncertainty at the macros' clock pins, for repair only
proc hold_guard_at_macros {uncertainty} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    set_clock_uncertainty -hold $uncertainty $pins
}

# Port registers
# A port register is a flop whose data or scan input an input port reaches through buffers,
# inverters and delay cells alone.
proc port_registers {} {
    set registers [dict create]
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$term getName] in {core_clk scan_en}} continue
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set out [$inst getFirstOutput]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] in {D SI}} {
                    dict set registers [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $registers]
}

# The later stepping's hold uncertainty at the port registers, for repair only
# Their hold counts from the mean arrival, so the B0 ECO could mend it only with cells ahead
# of the flop, where setup has little room left.
proc hold_guard_at_ports {uncertainty} {
    set pins {}
    foreach inst [port_registers] {
        lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
    }
    set_clock_uncertainty -hold $uncertainty $pins
    puts "hold guard: [llength $pins] port registers at $uncertainty ps"
}

# Hold cells that setup pays for
# Hold repair on the tree stage's estimates put up to three delay cells ahead of TXDAT register
# inputs of the top that keep 56 ps of hold at FF on the routes, while the response chain
# missed setup at sign-off by 63 to 89 ps through the same cells. Each delay cell that alone
# drives an end with less than the given setup slack is listed, nearest the end first, while
# the end keeps the given margin of hold without it. The caller removes them.
proc trim_hold_cells {setup margin} {
    set trimmed {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max $setup] {
        set end [sta::sta_to_db_pin [$path endpoint]]
        if {$end eq "NULL"} continue
        set hold [get_property [$path endpoint] slack_min]
        set load $end
        while {1} {
            set driver [[$load getNet] getFirstOutput]
            if {$driver eq "NULL" || [llength [[$load getNet] getITerms]] != 2} break
            set cell [$driver getInst]
            if {![string match HB* [[$cell getMaster] getName]] || [$cell isDoNotTouch]} break
            if {[$cell getName] in $trimmed} break
            set input [sta::db_to_sta_pin [$cell findITerm A]]
            set output [sta::db_to_sta_pin $driver]
            set delay 0.0
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
                set delay [expr {max($delay, [get_property $output $property] - [get_property $input $property])}]
            }
            if {$hold - $delay < $margin} break
            set hold [expr {$hold - $delay}]
            lappend trimmed [$cell getName]
            set load [$cell findITerm A]
        }
    }
    return $trimmed
}
