# visalia_cq floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no abstract of $master is loaded"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value} {
    return [expr {round($value / 0.054) * 0.054}]
}

proc snap_row {value} {
    return [expr {round($value / 0.27) * 0.27}]
}

# Outline
# The die is as wide as the west column and four banks, each with its channel on the west.
lassign [master_size home_bank] bank_width bank_height
lassign [master_size post_engine] post_width post_height
set column [expr {max($column_width, $post_width)}]
set core_width [expr {$column + $banks * ($channel_width + $bank_width)}]
set die_width [snap [expr {$core_width + 2 * $core_margin}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Bank row
# Bank 0 stands next to the west column, so the far bank's return crosses three banks.
# Every bank sits on the core's south edge, which leaves the north strip above the row.
set bank_names [instances_of home_bank]
if {[llength $bank_names] != $banks} {
    error "expected $banks home_bank instances, found [llength $bank_names]"
}
set bank_origins {}
foreach name $bank_names {
    set index [regsub {^.*?([0-9]+)$} $name {\1}]
    set x [snap [expr {$core_left + $column + $channel_width + $index * ($channel_width + $bank_width)}]]
    set y [snap_row $core_bottom]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    lappend bank_origins $x
}

# Core margin under the bank row
# The strip between the die edge and the banks is closed to signals. Left open, the router
# ran chain bits along it on M2 under the whole row instead of taking an M6 band. The closed
# strip stops short of the first row's rail, whose vias the grid would otherwise leave out.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set row_left [expr {round(($core_left + $column) * $dbu)}]
set margin_top [expr {round(($core_bottom - 0.036) * $dbu)}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
    odb::dbObstruction_create $block $layer $row_left 0 [[$block getDieArea] xMax] $margin_top
}

# Post engine
# North end of the west column, so that its post pins meet the die's north edge.
set post_names [instances_of post_engine]
if {[llength $post_names] != 1} {
    error "expected one post_engine instance, found [llength $post_names]"
}
set post_name [lindex $post_names 0]

# place_macro lines the pins up with the tracks and may move the block up by a fraction of a
# row, so it goes one row lower where that would leave the core.
set post_bottom [expr {floor(($core_top - $post_height - $macro_halo - $post_buffer_rows * 0.27) / 0.27) * 0.27}]
place_macro -macro_name $post_name -location [list [snap $core_left] $post_bottom] -orientation R0
if {[[[$block findInst $post_name] getBBox] yMax] > [$core yMax]} {
    [$block findInst $post_name] setPlacementStatus PLACED
    place_macro -macro_name $post_name -location [list [snap $core_left] [expr {$post_bottom - 0.27}]] -orientation R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros $macro_orients $macro_halo

# Merge stages in the channels
# Each stage of the response chain goes into the channel west of its bank. Synthesis keeps
# every stage as a module of its own, written flat under its instance name (u_mergeN.*). A
# return pin that feeds a cell outside its own stage would pull that cell across the bank
# row, so it stops the floorplan.
proc merge_cells {index bank} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_merge$index.*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    foreach iterm [[$block findInst $bank] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^ret_(data|core|txnid|dbid|shared)} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $cells} {
                error "$bank/$pin feeds [[$load getInst] getName], which is not in merge stage $index"
            }
        }
    }
    return $cells
}

foreach name $bank_names x $bank_origins {
    set index [regsub {^.*?([0-9]+)$} $name {\1}]
    set cells [merge_cells $index $name]
    if {[llength $cells] == 0} {
        error "no cells of merge stage $index found"
    }
    set region [odb::dbRegion_create $block merge_channel_$index]
    $region setRegionType INCLUSIVE
    set left [expr {round(($x - $channel_width + $macro_halo) * $dbu)}]
    set right [expr {round(($x - $macro_halo) * $dbu)}]
    set bottom [expr {round($core_bottom * $dbu)}]
    set top [expr {round(($core_bottom + $bank_height) * $dbu)}]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region merge_stage_$index]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "merge stage $index: [llength $cells] cells fenced into the channel west of $name"
}

# Keep-outs and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Pins
# A post port that runs straight into the post engine sits right above its pin there. CHI
# takes the south part of the west edge beside the top's logic, and the AHB, clock, reset and
# scan pins the south edge under it.
set post_inst [$block findInst $post_name]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set aligned 0
set north_ports {}
set west_ports {}
set south_ports {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match chi_* $name]} {
        lappend west_ports $name
        continue
    }
    if {![string match post* $name]} {
        lappend south_ports $name
        continue
    }
    set target "NULL"
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm getInst] eq $post_inst} {
            set target $iterm
        }
    }
    if {$target eq "NULL"} {
        lappend north_ports $name
        continue
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_top] -force_to_die_boundary
    incr aligned
}
puts "pins: $aligned post pins above the post engine's own"

set column_right [expr {$core_left + $column}]
set_io_pin_constraint -pin_names [lsort -dictionary $west_ports] -region left:$core_bottom-$chi_edge_height
# The south pins stop 2 um short of the closed margin under the bank row, whose edge left the
# last pins' routes no track.
set south_right [expr {$column_right - 2.0}]
set_io_pin_constraint -pin_names [lsort -dictionary $south_ports] -region bottom:$core_left-$south_right
if {[llength $north_ports]} {
    set_io_pin_constraint -pin_names [lsort -dictionary $north_ports] -region top:$core_left-$column_right
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# Post port buffers
source $::env(FLOW_DIR)/lib/stages.tcl
# Every post port that runs straight into the post engine gets a buffer in the free rows above
# the engine, right under its pin, so that the port's outside load meets a known cell and the
# route drops straight from the die edge through the buffer to the engine's pin. The buffers
# are dealt out over the rows from the west, each into the first row with room at its pin.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffer_width [$buffer_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set post_top [[$post_inst getBBox] yMax]
set buffer_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $post_top && [$box xMax] > [[$post_inst getBBox] xMin] && [$box xMin] < [[$post_inst getBBox] xMax]} {
        lappend buffer_rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
    }
}
set buffer_rows [lsort -integer -index 0 $buffer_rows]
if {[llength $buffer_rows] < $post_buffer_rows} {
    error "[llength $buffer_rows] rows above the post engine, $post_buffer_rows wanted"
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set feeds {}
foreach term [$block getBTerms] {
    if {![string match post* [$term getName]] || [$term getIoType] ne "INPUT"} continue
    set net [$term getNet]
    set cells [$net getITerms]
    if {[llength $cells] != 1 || [[lindex $cells 0] getInst] ne $post_inst} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    lappend feeds [list [expr {([$box xMin] + [$box xMax]) / 2}] $term]
}
set placed_buffers 0
foreach feed [lsort -integer -index 0 $feeds] {
    lassign $feed pin_x term
    set x [expr {$pin_x - $buffer_width / 2}]
    set x [expr {$x - ($x % $site_width)}]
    set spot ""
    foreach row $buffer_rows {
        lassign $row y orient row_left row_right
        set at [expr {max($x, $row_left)}]
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach span $spans {
            lassign $span low high
            if {$at < $high && $at + $buffer_width > $low} {
                set at [expr {$high + ($site_width - $high % $site_width) % $site_width}]
            }
        }
        if {$at - $x <= 4 * $buffer_width && $at + $buffer_width <= $row_right} {
            set spot [list $at $y $orient]
            break
        }
    }
    if {$spot eq ""} {
        error "no room above the post engine for the buffer of [$term getName]"
    }
    lassign $spot at y orient
    set buffer [buffer_port $term $port_buffer]
    $buffer setOrient $orient
    $buffer setLocation $at $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    dict lappend taken $y [list $at [expr {$at + $buffer_width}]]
    incr placed_buffers
}
puts "post ports: $placed_buffers buffers in [llength $buffer_rows] rows above the post engine"
