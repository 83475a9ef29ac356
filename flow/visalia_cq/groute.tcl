# visalia_cq global route of the placed design, to judge congestion and timing on routes

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source [level_script setup]
source $::env(FLOW_DIR)/lib/report.tcl

load_design place
read_sdc_strict $::env(SDC)
set reports $pnr_dir/reports
file mkdir $reports
set congestion $reports/groute_congestion.rpt
file delete -force $congestion

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
global_route -allow_congestion -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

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

# Reports at SS on the global routes
with_output_to_variable summary {
    report_tns -max
    report_wns -max
    report_worst_slack -max
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set out [open $reports/groute_summary.rpt w]
puts $out "overflow by region (tracks)"
if {[dict size $overflow] == 0} {
    puts $out "  none"
}
dict for {where amount} $overflow {
    puts $out [format "  %-40s %d" $where $amount]
}
puts $out $summary
close $out
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/groute_setup_ss.rpt
worst_paths SS 50 $reports/groute_worst_ss.rpt

set metrics [dict create]
dict set metrics setup_wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set metrics setup_tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set metrics overflow_tracks [tcl::mathop::+ 0 {*}[dict values $overflow]]
write_metrics $reports/groute.metrics $metrics
dict for {key value} $metrics {
    puts "$key: $value"
}
