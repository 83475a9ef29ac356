# Global placement and repair at the slow corner

source $::env(FLOW_DIR)/lib/report.tcl
set reports $pnr_dir/reports
file mkdir $reports

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

check_constrained

# Placement
global_placement -timing_driven -density $place_density

# Cells that the level held for global placement go back to repair and legalization
if {[info exists held_cells]} {
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }
}
estimate_parasitics -placement

# Repair
# Ports keep their flops at the pin, so no port buffers are added.
repair_design

# The whitespace blockages in front of macro pins have done their work once the cells are
# spread. They are removed before legalization because the fixed end caps under them would
# fail the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
check_macros $macro_orients $macro_halo
check_supplies 0

# Reports at SS
estimate_parasitics -placement
with_output_to_variable summary {
    report_tns -max
    report_wns -max
    report_worst_slack -max
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $summary
set out [open $reports/place_summary.rpt w]
puts $out $summary
close $out
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup_ss.rpt
worst_paths SS 50 $reports/place_worst_ss.rpt

set metrics [cell_summary]
dict set metrics setup_wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set metrics setup_tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
write_metrics $reports/place.metrics $metrics
dict for {key value} $metrics {
    puts "$key: $value"
}
