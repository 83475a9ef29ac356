# Global route, and repair on its parasitics

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair
# The routes are updated for the cells that repair adds or moves. Shift paths are released
# for hold repair as after the tree.
estimate_parasitics -global_routing
read_constraints_after_tree
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup
hold_snapshot groute before
unset_dont_use $hold_cells
hold_guard_at_macros $macro_hold_uncertainty
if {[info exists port_hold_uncertainty]} {
    hold_guard_at_ports $port_hold_uncertainty
}
repair_timing -hold -max_buffer_percent $hold_buffer_percent \
    -setup_margin $hold_setup_margin -hold_margin $hold_margin
hold_snapshot groute after
set_dont_use $hold_cells

# A delay cell put ahead of a wide load can break the slew limit, so the limits are repaired
# once more behind hold.
repair_design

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
