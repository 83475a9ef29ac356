# visalia_cq global route, its overflow by region, and repair on its parasitics

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports
file mkdir $reports
set congestion $reports/groute_congestion.rpt
file delete -force $congestion

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
global_route -allow_congestion -congestion_report_file $congestion -verbose

# Overflow by region
# Each marker of the congestion report is counted in the region that holds its middle: the
# west column, the north strip, a channel or the bank east of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom 0
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "home_bank"} continue
    set box [$inst getBBox]
    lappend banks [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set strip_bottom [expr {[$box yMax] / double($dbu)}]
}
set banks [lsort -real -index 1 $banks]
set column_right [expr {[lindex $banks 0 1] - $channel_width}]

proc region_of {x y} {
    global banks strip_bottom column_right channel_width
    if {$y > $strip_bottom} {
        return "north strip"
    }
    if {$x < $column_right} {
        return "west column"
    }
    foreach bank $banks {
        lassign $bank name left right
        if {$x >= $left - $channel_width && $x < $left} {
            return "channel west of $name"
        }
        if {$x >= $left && $x <= $right} {
            return "over $name"
        }
    }
    return "core margin"
}

set overflow [dict create]
if {[file exists $congestion]} {
    set in [open $congestion]
    set kind ""
    set amount 0
    while {[gets $in line] >= 0} {
        regexp {violation type: (\S+)} $line -> kind
        regexp {congestion:([0-9]+)} $line -> amount
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            dict incr overflow "[region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]], [string tolower $kind]" $amount
        }
    }
    close $in
}
set out [open $reports/groute_overflow.rpt w]
puts $out "overflow by region (tracks)"
set regions [list "west column"]
foreach bank $banks {
    lappend regions "channel west of [lindex $bank 0]" "over [lindex $bank 0]"
}
lappend regions "north strip" "core margin"
foreach region $regions {
    set total 0
    dict for {where amount} $overflow {
        if {[string match "$region,*" $where]} {
            incr total $amount
        }
    }
    puts $out [format "  %-32s %d" $region $total]
}
close $out
set total_overflow [tcl::mathop::+ 0 {*}[dict values $overflow]]
if {$total_overflow > 0} {
    error "global route overflows on $total_overflow tracks, see $reports/groute_overflow.rpt"
}

# Repair
# As after the tree, no design repair runs behind setup repair. Shift paths are released for
# hold repair.
estimate_parasitics -global_routing
read_constraints_after_tree
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_timing -setup
hold_snapshot groute before
unset_dont_use $hold_cells
repair_timing -hold -max_buffer_percent $hold_buffer_percent
hold_snapshot groute after
set_dont_use $hold_cells

# Hold cells that setup pays for (see trim_hold_cells)
set trimmed [trim_hold_cells $hold_trim_setup $hold_trim_margin]
if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
}
puts "hold cells: [llength $trimmed] taken out ahead of ends short of setup"

# Ports whose buffer setup repair took out get it back, and keep it through later repairs
set bare [bare_ports]
foreach term $bare {
    [buffer_port $term $port_buffer] setDoNotTouch 1
}
puts "ports: [llength $bare] buffers put back"

detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
read_constraints_after_tree
stage_reports groute
