# post_engine floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Queue-state register files
# The two halves stand side by side in the middle of the core, pins west, so that the
# arbitration logic from the north ports and the bank queues toward the east edge both
# reach them. The gap between them holds the east half's pin whitespace.
set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend regfiles [$inst getName]
    }
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 2} {
    error "expected two fakeregfile_128x64, found [llength $regfiles]"
}
set master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {2 * $macro_halo + $pin_whitespace + 3.0}]
set middle [expr {($core_left + $core_right) / 2}]
set y [expr {floor(($core_bottom + $core_top - $height) / 2 / 0.27) * 0.27}]
set x [expr {floor(($middle - $channel / 2 - $width) / 0.054) * 0.054}]
foreach name $regfiles {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr {floor(($x + $width + $channel) / 0.054) * 0.054}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros $macro_orients $macro_halo

# Keep-outs and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Whitespace in front of macro pins, for later hold buffers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set right [expr {[$box xMin] / double($dbu) - $macro_halo}]
    create_blockage -region [list [expr {$right - $pin_whitespace}] [expr {[$box yMin] / double($dbu)}] $right [expr {[$box yMax] / double($dbu)}]] \
        -max_density $pin_whitespace_density
}

# Pins
# Post ports on the north edge under the top's north pins, the write bus on the east edge
# toward the bank row's north strip, register bridge, clock, reset and scan on the south edge
# toward the top's logic.
set north_ports {}
set east_ports {}
set south_ports {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match post* $name]} {
        lappend north_ports $name
    } elseif {[string match wr_* $name]} {
        lappend east_ports $name
    } else {
        lappend south_ports $name
    }
}
set_io_pin_constraint -pin_names [lsort -dictionary $north_ports] -region top:*
# The write bus leaves from the top of the east edge, next to the top's north strip where it runs.
set east_low [expr {$die_height - $core_margin - 28.0}]
set east_high [expr {$die_height - $core_margin}]
set_io_pin_constraint -pin_names [lsort -dictionary $east_ports] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [lsort -dictionary $south_ports] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
