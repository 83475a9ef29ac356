# Detailed route

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports

# Repair on extracted routes and the wiring check use the layout tool's own commands, which
# its make include names in PNR_HOOKS.
source $::env(PNR_HOOKS)

# Macro pins beside the macros' own supply strips
# The kit's register files and SRAMs put some M4 signal pins 24 nm from a supply strip on the
# same track, under M4's 40 nm spacing. A via dropped from M5 onto such a pin needs M4 metal
# that reaches the strip, so M5 is blocked over these pins while routing, and they are reached
# along M4 from the west.
proc placed_box {inst box} {
    set outline [$inst getBBox]
    set x0 [expr {[$outline xMin] + [$box xMin]}]
    set x1 [expr {[$outline xMin] + [$box xMax]}]
    if {[$inst getOrient] eq "MX"} {
        return [list $x0 [expr {[$outline yMax] - [$box yMax]}] $x1 [expr {[$outline yMax] - [$box yMin]}]]
    }
    return [list $x0 [expr {[$outline yMin] + [$box yMin]}] $x1 [expr {[$outline yMin] + [$box yMax]}]]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m4_spacing [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
set reach [expr {round(0.060 * [$block getDbUnitsPerMicron])}]
set pin_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set supplies {}
    set signals {}
    foreach mterm [[$inst getMaster] getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {!$supply && [[$inst findITerm [$mterm getName]] getNet] eq "NULL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                if {$supply} {
                    lappend supplies [placed_box $inst $box]
                } else {
                    lappend signals [placed_box $inst $box]
                }
            }
        }
    }
    foreach pin $signals {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        foreach strip $supplies {
            lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
            if {$strip_y1 <= $pin_y0 || $strip_y0 >= $pin_y1} continue
            if {$strip_x0 <= $pin_x1 || $strip_x0 - $pin_x1 >= $m4_spacing} continue
            lappend pin_blockages [odb::dbObstruction_create $block $m5 [expr {$pin_x0 - $reach}] \
                [expr {$pin_y0 - $reach}] [expr {$strip_x0 + $reach}] [expr {$pin_y1 + $reach}]]
            break
        }
    }
}
puts "detailed route: M5 blocked over [llength $pin_blockages] macro pins beside supply strips"

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# Repair on extracted parasitics
# The clock's leaf wires come out up to 25 ps slower than estimated, so hold and setup are
# repaired once more on the routed design, with the shift paths released as before. A last
# pass of the router restores the patches that extraction drops. The constraints are read on
# extracted wires, because the port budgets' reference register is picked by its latency.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
hold_guard_at_macros $macro_hold_uncertainty
if {[info exists port_hold_uncertainty]} {
    hold_guard_at_ports $port_hold_uncertainty
}
hold_snapshot route before
repair_on_routes $hold_buffer_percent $bottom_layer $top_layer
hold_snapshot route after

# Hold cells that setup pays for, on the extracted routes, at the levels that ask for it
if {[info exists hold_trim_setup]} {
    set trimmed [trim_hold_cells $hold_trim_setup $hold_trim_margin]
    if {[llength $trimmed]} {
        global_route -start_incremental
        remove_buffers {*}$trimmed
        global_connect
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
    puts "hold cells: [llength $trimmed] taken out ahead of ends short of setup"
}

# Hold ends and bare ports that repair left
# Repair takes back a whole round of hold buffers when some of them cost setup elsewhere, which
# also drops the ones at ends with room to spare. Those ends get a delay cell each here, up to
# three rounds, where setup can pay for it. Setup repair may also have taken out a port's
# buffer, which goes back in.
proc hold_misses {margin} {
    set misses [dict create]
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$slack >= $margin} break
            set pin [$path endpoint]
            set name [get_full_name $pin]
            if {![dict exists $misses $name] || [lindex [dict get $misses $name] 1] > $slack} {
                dict set misses $name [list $pin $slack]
            }
        }
    }
    return $misses
}

proc setup_slack {pin} {
    set worst inf
    foreach corner $::corners {
        set path [lindex [find_timing_paths -path_delay max -corner $corner -to $pin] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

set block [ord::get_db_block]
hold_snapshot pads before
for {set round 1} {$round <= 3} {incr round} {
    set padded {}
    dict for {name miss} [hold_misses 0] {
        lassign $miss pin slack
        if {[setup_slack $pin] < $hold_pad_setup_cost} continue
        lappend padded $pin
    }
    set bare [bare_ports]
    if {![llength $padded] && ![llength $bare]} break
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach pin $padded {
        insert_buffer -buffer_cell $hold_pad_cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad_net
    }
    foreach term $bare {
        buffer_port $term $port_buffer
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    puts "hold pads, round $round: [llength $padded] ends, [llength $bare] port buffers"
}
hold_snapshot pads after
set_dont_use $hold_cells
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
}
detailed_route -check_only
check_routes

# The extractor drops the router's patches, so the database is saved before it runs.
save_stage route
set stage_saved 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree
stage_reports route
