# home_bank floorplan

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

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Macro origins go to whole sites and rows, rounded toward the core's middle; place_macro then
# moves them up to one track to line the pins up.
proc snap {value} {
    return [expr {floor($value / 0.054) * 0.054}]
}

proc snap_row {value} {
    return [expr {floor($value / 0.27) * 0.27}]
}

# Line SRAMs
# Two columns of two against the east edge, pins west. Word 0 and 1 stand in the west column,
# 2 and 3 in the east one, each pair flush with the bottom and top of the core.
lassign [macro_size fakeram_256x128] sram_width sram_height
set srams [macros_of fakeram_256x128]
if {[llength $srams] != 4} {
    error "expected four fakeram_256x128, found [llength $srams]"
}
set pin_channel [expr {2 * $macro_halo + $pin_whitespace}]
set east_column [snap [expr {$core_right - $sram_width}]]
set west_column [snap [expr {$east_column - $pin_channel - $sram_width}]]
set sram_rows [list $core_bottom [snap_row [expr {$core_top - $sram_height - 0.27}]]]
foreach name $srams x [list $west_column $west_column $east_column $east_column] y [concat $sram_rows $sram_rows] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# Register files
# One column between the logic and the SRAMs, pins west toward the logic. Sharer vectors and
# parked reads serve the read pipeline from the south half, the pending-snoop table sits near
# the north edge where the write and snoop pins are.
set regfiles [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64] [macros_of fakeregfile_32x46]]
if {[llength $regfiles] != 5} {
    error "expected five register files, found [llength $regfiles]"
}
set sram_access 12.0
set regfile_right [expr {$west_column - $macro_halo - $sram_access}]
set stack 0.0
foreach name $regfiles {
    set master [[[$block findInst $name] getMaster] getName]
    lassign [macro_size $master] width height
    set stack [expr {$stack + $height}]
}
set regfile_gap [expr {($core_top - $core_bottom - 0.54 - $stack) / ([llength $regfiles] - 1)}]
set y $core_bottom
foreach name $regfiles {
    set master [[[$block findInst $name] getMaster] getName]
    lassign [macro_size $master] width height
    place_macro -macro_name $name -location [list [snap [expr {$regfile_right - $width}]] [snap_row $y]] -orientation R0
    set y [expr {$y + $height + $regfile_gap}]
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

# Whitespace in front of macro pins
# Cells may fill these strips only to 40%, which keeps room for the hold buffers that the
# later stepping adds at the macro inputs.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set right [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set left [expr {$right - $pin_whitespace}]
    create_blockage -region [list $left [expr {[$box yMin] / double($dbu)}] $right [expr {[$box yMax] / double($dbu)}]] \
        -max_density $pin_whitespace_density
}

# Spine bands on M6
set m6 [[[ord::get_db] getTech] findLayer M6]
set slice [expr {$die_height / $spine_bands}]
for {set band 0} {$band < $spine_bands} {incr band} {
    set middle [expr {($band + 0.5) * $slice}]
    set low [expr {round(($middle - $spine_band_height / 2) * $dbu)}]
    set high [expr {round(($middle + $spine_band_height / 2) * $dbu)}]
    odb::dbObstruction_create $block $m6 0 $low [expr {round($die_width * $dbu)}] $high
}

# Pins
# Return, request, acknowledge, clock, reset and scan on the west edge toward the top's
# channel, write bus and snoop on the north edge under the top's north strip.
set west_ports {}
set north_ports {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match wr_* $name] || [string match snp_* $name]} {
        lappend north_ports $name
    } else {
        lappend west_ports $name
    }
}
set_io_pin_constraint -pin_names [lsort -dictionary $west_ports] -region left:*
set_io_pin_constraint -pin_names [lsort -dictionary $north_ports] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
