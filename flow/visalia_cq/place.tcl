# visalia_cq placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Merge stage groups
# The scan swap makes the select flops anew, outside their groups, so each stage's cells are
# put back into the group of its channel.
foreach group [$block getGroups] {
    if {![regexp {^merge_stage_([0-9]+)$} [$group getName] -> index]} continue
    foreach inst [$block getInsts] {
        if {[string match "u_merge$index.*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
}

# Merge muxes and chain repeaters
# Each mux stands on the east side of its channel in the row of the bank pin that feeds it.
# Left to global placement, the muxes gathered at the channel ends and dragged their wires
# into the north strip. The muxes are held through global placement and released for repair.
#
# The output of every mux but the last stage's crosses a bank on its way to the next stage.
# It gets a repeater of its own in the channel, sized for the whole crossing (about 110 um of
# M6 and M7), kept as it is and fixed. Repair could otherwise only cut the crossing with
# buffers over the bank, which legalization then moved into the north strip. The repeaters
# are dealt out to the six M6 bands in the order of their pins, an equal share to each, and
# stand in their band's rows, so the mux drives the jog to the band and the repeater drives
# the straight crossing. The bank brings its return pins out in two clusters (y 3 to 40 um
# and 90 to 139 um). Crossings that started at their pins filled four bands and were routed
# up to 80 um aside, while two bands stayed almost empty.

# Rows are cut at the blocks, so each height is looked up once
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set row_heights [lsort -integer [dict keys $row_orients]]
set row_height [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
set row_bottom [lindex $row_heights 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Bands, as the open spans between the bank's own M6 obstructions
set bank_master [[ord::get_db] findMaster home_bank]
set closed {}
foreach box [$bank_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend closed [list [$box yMin] [$box yMax]]
    }
}
set bands {}
set open_from 0
foreach span [lsort -integer -index 0 $closed] {
    lassign $span low high
    if {$low - $open_from > 5 * $dbu} {
        lappend bands [list $open_from $low]
    }
    set open_from [expr {max($open_from, $high)}]
}
if {[llength $bands] == 0} {
    error "the bank's abstract leaves no M6 band open"
}

proc occupied_spans {left right} {
    set spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# Puts a cell into the free sites nearest the east end of a channel span, in the wanted row or
# the nearest one with room, and holds it there. Cells to be released after global placement
# are listed in held_cells.
proc hold_in_channel {inst wanted right left {release 1}} {
    global spans row_heights row_orients site_width held_cells
    set width [[$inst getMaster] getWidth]
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
        set y [lindex $row_heights [expr {$wanted + $step}]]
        if {$y eq ""} continue
        set x [expr {$right - $width}]
        set x [expr {$x - ($x % $site_width)}]
        set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 -decreasing [dict get $spans $y]] : {}}]
        foreach span $taken {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$low - $width}]
                set x [expr {$x - ($x % $site_width)}]
            }
        }
        if {$x < $left} continue
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend spans $y [list $x [expr {$x + $width}]]
        if {$release} {
            lappend held_cells $inst
        }
        return $x
    }
    error "no room in the channel for [$inst getName]"
}

set repeater_cell BUFx6f_ASAP7_75t_R

set held_cells {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "home_bank"} continue
    set index [regsub {^.*?([0-9]+)$} [$bank getName] {\1}]
    set channel_right [expr {[[$bank getBBox] xMin] - round($macro_halo * $dbu)}]
    set channel_left [expr {[[$bank getBBox] xMin] - round(($channel_width - $macro_halo) * $dbu)}]
    set spans [occupied_spans $channel_left $channel_right]
    set placed 0
    set repeaters 0
    set pin_heights [dict create]
    foreach iterm [$bank getITerms] {
        if {![regexp {^ret_(data|core|txnid|dbid|shared)} [[$iterm getMTerm] getName]]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $pin_heights [$load getInst]]} {
                set box [$iterm getBBox]
                dict set pin_heights [$load getInst] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set bits {}
    dict for {mux y} $pin_heights {
        lappend bits [list $y $mux]
    }
    set bits [lsort -integer -index 0 $bits]
    set share [expr {int(ceil([llength $bits] / double([llength $bands])))}]
    foreach bit $bits {
        set mux [lindex $bit 1]
        set band [expr {$placed / $share}]
        set slot [expr {$placed % $share}]
        lassign [lindex $bands $band] low high
        set members [expr {min($share, [llength $bits] - $band * $share)}]
        set band_rows [expr {($high - $low) / $row_height}]
        set y [expr {[[$bank getBBox] yMin] + $low + ($slot + 0.5) * $band_rows / $members * $row_height}]
        set band_row [expr {int(($y - $row_bottom) / $row_height)}]
        set pin_row [expr {([lindex $bit 0] - $row_bottom) / $row_height}]
        hold_in_channel $mux $pin_row $channel_right $channel_left
        incr placed

        set chain [[$mux findITerm Y] getNet]
        set next "NULL"
        foreach load [$chain getITerms] {
            if {[$load isInputSignal] && [string match "u_merge[expr {$index - 1}].*" [[$load getInst] getName]]} {
                set next $load
            }
        }
        if {$next eq "NULL"} continue
        insert_buffer -buffer_cell $repeater_cell -net [$chain getName] \
            -buffer_name u_merge$index.repeater -net_name u_merge$index.to_repeater
        set crossing [$next getNet]
        foreach pin [$crossing getITerms] {
            if {[$pin isOutputSignal]} {
                set repeater [$pin getInst]
            }
        }
        [$block findGroup merge_stage_$index] addInst $repeater
        hold_in_channel $repeater $band_row $channel_right $channel_left 0
        set_dont_touch [get_cells [$repeater getName]]
        set_dont_touch [get_nets [$crossing getName]]
        incr repeaters
    }
    puts "merge stage $index: $placed muxes over [llength $bands] bands of [$bank getName], $repeaters chain repeaters"
}

source $::env(FLOW_DIR)/lib/place.tcl
