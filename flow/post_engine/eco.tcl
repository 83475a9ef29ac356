# B0 hold and slew repair on the routed A0 database
# Cells may only be added or resized and move to nearby legal sites, so detailed placement runs
# with every existing cell locked.

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]

set block [ord::get_db_block]
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}
estimate_parasitics -global_routing
repair_design
repair_timing -hold -max_buffer_percent 5
detailed_placement
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
