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
# M6 and up to 47 um of jog to the next mux), kept as it is and fixed. A BUFx6f there left
# 171 ps of slew at SS, a BUFx12f 146 ps. Repair could otherwise only cut the crossing with
# buffers over the bank, which legalization then moved into the north strip. The repeaters
# are dealt out to the six M6 bands in the order of their pins, in shares that bring every
# band to the same number of crossings with the bus crossings below, and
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
    set steps {0}
    for {set step 1} {$step <= 16} {incr step} {
        lappend steps $step -$step
    }
    foreach step $steps {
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

# Band rows: the channel rows inside each band, one row clear of its low edge and two of its
# high edge
set first_bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "home_bank"} {
        set first_bank $inst
        break
    }
}
set bank_bottom [[$first_bank getBBox] yMin]
set bank_height [[$first_bank getBBox] dy]
set band_rows {}
foreach band $bands {
    lassign $band low high
    set first [expr {int(ceil(($bank_bottom + $low - $row_bottom) / double($row_height))) + 1}]
    set last [expr {int(floor(($bank_bottom + $high - $row_bottom) / double($row_height))) - 2}]
    lappend band_rows [list $first $last]
}

proc nearest_band_row {y} {
    global band_rows row_bottom row_height
    set row [expr {int(($y - $row_bottom) / $row_height)}]
    set best ""
    foreach span $band_rows {
        lassign $span first last
        set candidate [expr {min(max($row, $first), $last)}]
        if {$best eq "" || abs($candidate - $row) < abs($best - $row)} {
            set best $candidate
        }
    }
    return $best
}

proc band_of_row {row} {
    global band_rows
    set index 0
    foreach span $band_rows {
        lassign $span first last
        if {$row >= $first && $row <= $last} {
            return $index
        }
        incr index
    }
    error "row $row lies in no band"
}

# Bank of a pin: a bank's own pin, or a merge stage's cell in the channel west of that bank,
# and -1 for anything in the west column
proc pin_bank {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "home_bank"} {
        return [regsub {^.*?([0-9]+)$} [$inst getName] {\1}]
    }
    if {[regexp {^u_merge([0-9]+)\.} [$inst getName] -> index]} {
        return $index
    }
    return -1
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bus crossings in each band
# The bus section below puts each repeater of a bus net that passes a bank's west side into the
# band row nearest the net's pin, and most of those pins lie in the middle of the bank, so the
# bus crossings fill the two middle bands. They are counted here, for each bank and band, so
# that the response chain can fill the other bands first. A net crosses the banks between its
# pins (a port counts as the west column's). A net that the chain's muxes drive, or that
# reaches a bank's north pins, is no bus crossing over a band.
set chain_muxes [dict create]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "home_bank"} continue
    foreach iterm [$bank getITerms] {
        if {![regexp {^ret_(data|core|txnid|dbid|shared)} [[$iterm getMTerm] getName]]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict set chain_muxes [[$load getInst] getName] 1
            }
        }
    }
}
set bus_load [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in {core_clk hclk}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $chain_muxes [[$driver getInst] getName]]} continue
    set far -1
    set near [expr {[llength [$net getBTerms]] ? -1 : $banks}]
    set pin_y ""
    set skip 0
    foreach iterm [$net getITerms] {
        set far [expr {max($far, [pin_bank $iterm])}]
        set near [expr {min($near, [pin_bank $iterm])}]
        if {[[[$iterm getInst] getMaster] getName] ne "home_bank"} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(ret_(data|core|txnid|dbid|shared)|wr_|snp_)} $pin]} {
            set skip 1
        } elseif {$pin_y eq ""} {
            set pin_y [lindex [pin_center $iterm] 1]
        }
    }
    if {$skip || $far < 1} continue
    if {$pin_y eq ""} {
        set pin_y [expr {$bank_bottom + $bank_height / 2}]
    }
    set band [band_of_row [nearest_band_row $pin_y]]
    for {set crossed [expr {max($near, 0)}]} {$crossed < $far} {incr crossed} {
        dict incr bus_load "$crossed $band"
    }
}

# Band quotas of a stage's chain crossings over a bank: the bands are filled to one level with
# the bus crossings that they carry already, and the rounding goes to the bands with the
# largest remainders.
proc chain_quotas {bits over} {
    global bands bus_load
    set count [llength $bands]
    set loads {}
    for {set band 0} {$band < $count} {incr band} {
        lappend loads [expr {[dict exists $bus_load "$over $band"] ? [dict get $bus_load "$over $band"] : 0}]
    }
    set low 0.0
    set high [expr {double($bits + [tcl::mathfunc::max {*}$loads])}]
    for {set step 0} {$step < 60} {incr step} {
        set level [expr {($low + $high) / 2}]
        set sum 0.0
        foreach load $loads {
            set sum [expr {$sum + max(0.0, $level - $load)}]
        }
        if {$sum < $bits} {
            set low $level
        } else {
            set high $level
        }
    }
    set quotas {}
    set rests {}
    set given 0
    set band 0
    foreach load $loads {
        set exact [expr {max(0.0, $high - $load)}]
        lappend quotas [expr {int(floor($exact))}]
        lappend rests [list $band [expr {$exact - floor($exact)}]]
        incr given [expr {int(floor($exact))}]
        incr band
    }
    foreach rest [lsort -real -decreasing -index 1 $rests] {
        if {$given >= $bits} break
        set band [lindex $rest 0]
        lset quotas $band [expr {[lindex $quotas $band] + 1}]
        incr given
    }
    return $quotas
}

set repeater_cell BUFx12f_ASAP7_75t_R

set held_cells {}
set return_nets {}
set chain_crossings {}
set channels [dict create]
set bank_insts [dict create]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "home_bank"} continue
    set index [regsub {^.*?([0-9]+)$} [$bank getName] {\1}]
    set channel_right [expr {[[$bank getBBox] xMin] - round($macro_halo * $dbu)}]
    set channel_left [expr {[[$bank getBBox] xMin] - round(($channel_width - $macro_halo) * $dbu)}]
    dict set channels $index [list $channel_left $channel_right]
    dict set bank_insts $index $bank
    set spans [occupied_spans $channel_left $channel_right]
    set placed 0
    set repeaters 0
    set pin_heights [dict create]
    foreach iterm [$bank getITerms] {
        if {![regexp {^ret_(data|core|txnid|dbid|shared)} [[$iterm getMTerm] getName]]} continue
        lappend return_nets [[$iterm getNet] getName]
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
    set quotas [chain_quotas [llength $bits] [expr {$index - 1}]]
    set band 0
    set slot 0
    foreach bit $bits {
        set mux [lindex $bit 1]
        while {$slot >= [lindex $quotas $band]} {
            incr band
            set slot 0
        }
        lassign [lindex $bands $band] low high
        set members [lindex $quotas $band]
        set rows_in_band [expr {($high - $low) / $row_height}]
        set y [expr {[[$bank getBBox] yMin] + $low + ($slot + 0.5) * $rows_in_band / $members * $row_height}]
        set band_row [expr {int(($y - $row_bottom) / $row_height)}]
        set pin_row [expr {([lindex $bit 0] - $row_bottom) / $row_height}]
        hold_in_channel $mux $pin_row $channel_right $channel_left
        incr placed
        incr slot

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
        lappend chain_crossings [list [expr {$index - 1}] $band_row $next]
        incr repeaters
    }
    puts "merge stage $index: $placed muxes over [llength $bands] bands of [$bank getName], $repeaters chain repeaters, band quotas $quotas"
}

# Chain receivers
# A repeater in its band row and the next stage's mux in its pin row leave a jog of up to 47 um
# at the far end of each crossing, and with that no repeater size brought the slew under
# 137 ps at SS. Each crossing ends in a receiver in the same band row of the next channel, so
# it runs straight along its band, and the receiver drives the jog to the mux.
set receiver_cell BUFx4f_ASAP7_75t_R
set receivers 0
foreach channel [lsort -integer [dict keys $channels]] {
    lassign [dict get $channels $channel] channel_left channel_right
    set spans [occupied_spans $channel_left $channel_right]
    foreach entry $chain_crossings {
        lassign $entry target band_row load
        if {$target != $channel} continue
        set crossing [$load getNet]
        insert_buffer -buffer_cell $receiver_cell -load_pins [list [sta::db_to_sta_pin $load]] \
            -buffer_name u_merge$channel.receiver -net_name u_merge$channel.from_receiver
        set receiver [[[$load getNet] getFirstOutput] getInst]
        [$block findGroup merge_stage_$channel] addInst $receiver
        hold_in_channel $receiver $band_row $channel_right $channel_left 0
        set_dont_touch [get_cells [$receiver getName]]
        set_dont_touch [get_nets [$crossing getName]]
        set_dont_touch [get_nets [[[$receiver findITerm Y] getNet] getName]]
        incr receivers
    }
}
# Each return pin's net to its mux is a short jog in the channel and stays as it is
foreach name $return_nets {
    set_dont_touch [get_nets $name]
}
puts "response chain: $receivers receivers"

# Bus crossings
# Every other net between the west column and the banks that passes a bank gets a repeater at
# each bank on its way. For a bank's west pins the repeater stands in the channel, in the band
# row nearest the pin, so that each crossing is one straight run in a band. For the north pins
# (write bus, snoop buses) it stands in the north strip right above the pin. Left to repair,
# these nets were cut over the banks, and legalization moved the buffers up to 180 um into the
# channels and the strip, or strung twenty small buffers along the write bus.
set bus_repeater_cell BUFx16f_ASAP7_75t_R
# North strip rows, lowest first, and the cells already in them
set strip_bottom [expr {[[[dict get $bank_insts 0] getBBox] yMax] + round($macro_halo * $dbu)}]
set strip_left [lindex [dict get $channels 0] 0]
set strip_right [[$block getCoreArea] xMax]
set strip_rows {}
foreach y $row_heights {
    if {$y >= $strip_bottom} {
        lappend strip_rows $y
    }
}
set strip_spans [occupied_spans $strip_left $strip_right]

# Puts a cell into the free sites nearest x in a strip row that has room within 30 um. Each
# cell starts its search one row further up than the last, so that the repeaters over one bank
# spread over the whole strip and their pins do not crowd the same few rows.
set strip_turn 0
proc hold_in_strip {inst x} {
    global strip_rows strip_spans strip_left strip_right row_orients site_width dbu strip_turn
    set width [[$inst getMaster] getWidth]
    set count [llength $strip_rows]
    set first [expr {$strip_turn % $count}]
    incr strip_turn
    foreach y [concat [lrange $strip_rows $first end] [lrange $strip_rows 0 [expr {$first - 1}]]] {
        set spans [expr {[dict exists $strip_spans $y] ? [lsort -integer -index 0 [dict get $strip_spans $y]] : {}}]
        set gaps {}
        set from $strip_left
        foreach span $spans {
            lassign $span low high
            if {$low > $from} {
                lappend gaps [list $from $low]
            }
            set from [expr {max($from, $high)}]
        }
        lappend gaps [list $from $strip_right]
        set best ""
        foreach gap $gaps {
            lassign $gap low high
            set low [expr {$low + ($site_width - $low % $site_width) % $site_width}]
            if {$high - $low < $width} continue
            set at [expr {min(max($x, $low), $high - $width)}]
            set at [expr {$at - ($at % $site_width)}]
            if {$at < $low} continue
            if {$best eq "" || abs($at - $x) < abs($best - $x)} {
                set best $at
            }
        }
        if {$best ne "" && abs($best - $x) <= 30 * $dbu} {
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $best $y
            $inst setPlacementStatus FIRM
            dict lappend strip_spans $y [list $best [expr {$best + $width}]]
            return
        }
    }
    error "no room in the north strip for [$inst getName] near x [expr {$x / double($dbu)}] um"
}

# The clock nets are still plain signals here and get their trees later.
set clock_ports {core_clk hclk}
set bus_nets {}
set skipped {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in $clock_ports} continue
    set sides {}
    set stations [dict create]
    set far -1
    set chain 0
    foreach iterm [$net getITerms] {
        set bank [pin_bank $iterm]
        set far [expr {max($far, $bank)}]
        if {[[[$iterm getInst] getMaster] getName] ne "home_bank"} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^ret_(data|core|txnid|dbid|shared)} $pin]} {
            set chain 1
        }
        set side [expr {[regexp {^(wr_|snp_)} $pin] ? "north" : "west"}]
        if {$side ni $sides} {
            lappend sides $side
        }
        dict set stations $bank [pin_center $iterm]
    }
    if {$chain || $far < 1} continue
    set driver [$net getFirstOutput]
    set driver_bank [expr {$driver eq "NULL" ? -1 : [pin_bank $driver]}]
    if {[llength $sides] > 1 || ($driver_bank != -1 && $driver_bank != $far)} {
        lappend skipped [$net getName]
        continue
    }
    if {[llength $sides] == 0} {
        set sides west
    }
    lappend bus_nets [list $net $driver_bank $far [lindex $sides 0] $stations]
}
if {[llength $skipped]} {
    error "nets over the bank row that fit no repeater scheme: [lrange $skipped 0 9]"
}

set spans_of [dict create]
foreach channel [dict keys $channels] {
    lassign [dict get $channels $channel] channel_left channel_right
    dict set spans_of $channel [occupied_spans $channel_left $channel_right]
}

# Places a repeater at the station of a bank: in the channel at the band row of the pin, or in
# the strip above the pin
proc place_bus_repeater {inst bank side stations} {
    global spans spans_of channels bank_bottom bank_height
    if {$side eq "north"} {
        lassign [dict get $stations [lindex [dict keys $stations] 0]] pin_x pin_y
        if {[dict exists $stations $bank]} {
            lassign [dict get $stations $bank] pin_x pin_y
        } else {
            set offset [expr {$pin_x - [[[dict get $::bank_insts [lindex [dict keys $stations] 0]] getBBox] xMin]}]
            set pin_x [expr {[[[dict get $::bank_insts $bank] getBBox] xMin] + $offset}]
        }
        hold_in_strip $inst $pin_x
    } else {
        if {[dict size $stations]} {
            lassign [dict get $stations [lindex [dict keys $stations] 0]] pin_x pin_y
        } else {
            set pin_y [expr {$bank_bottom + $bank_height / 2}]
        }
        lassign [dict get $channels $bank] channel_left channel_right
        set spans [dict get $spans_of $bank]
        hold_in_channel $inst [nearest_band_row $pin_y] $channel_right $channel_left 0
        dict set spans_of $bank $spans
    }
    lappend ::kept_cells [$inst getName]
}

set bus_repeaters 0
set kept_nets {}
set kept_cells {}
foreach entry $bus_nets {
    lassign $entry net driver_bank far side stations
    if {$driver_bank == -1} {
        # Eastward: one repeater per bank from the far one back to bank 0, each driving the pins
        # at its bank and the next repeater
        set next_input ""
        for {set bank $far} {$bank >= 0} {incr bank -1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [pin_bank $iterm] == $bank} {
                    lappend loads [sta::db_to_sta_pin $iterm]
                }
            }
            if {$next_input ne ""} {
                lappend loads $next_input
            }
            if {[llength $loads] == 0} continue
            insert_buffer -buffer_cell $bus_repeater_cell -load_pins $loads -load_pins_on_diff_nets \
                -buffer_name bus_repeater -net_name bus_crossing
            set repeater [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
            place_bus_repeater $repeater $bank $side $stations
            lappend kept_nets [[[$repeater findITerm Y] getNet] getName]
            set next_input [sta::db_to_sta_pin [$repeater findITerm A]]
            incr bus_repeaters
        }
    } else {
        # Westward: a repeater at the driving bank, then one per bank down to bank 0, each
        # driving everything further west
        set current $net
        set chain {}
        for {set bank $far} {$bank >= 0} {incr bank -1} {
            set loads {}
            set stay 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[pin_bank $iterm] < $bank} {
                    lappend loads [sta::db_to_sta_pin $iterm]
                } else {
                    incr stay
                }
            }
            set ports [llength [$current getBTerms]]
            if {[llength $loads] == 0 && $ports == 0} break
            if {$stay == 0} {
                set driver [$current getFirstOutput]
                insert_buffer -buffer_cell $bus_repeater_cell -net [$current getName] \
                    -buffer_name bus_repeater -net_name bus_crossing
                set repeater ""
                foreach iterm [[$driver getNet] getITerms] {
                    if {[$iterm isInputSignal] && [string match bus_repeater* [[$iterm getInst] getName]]} {
                        set repeater [$iterm getInst]
                    }
                }
            } elseif {$ports == 0} {
                insert_buffer -buffer_cell $bus_repeater_cell -load_pins $loads \
                    -buffer_name bus_repeater -net_name bus_crossing
                set repeater [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
            } else {
                error "[$current getName] drives a port and pins at bank $bank or east of it"
            }
            place_bus_repeater $repeater $bank $side $stations
            lappend chain [list $repeater $bank]
            set current [[$repeater findITerm Y] getNet]
            incr bus_repeaters
        }
        # An insertion after a driver moves the driver onto a new net, so the nets are named
        # once the chain is complete: the bank pin's net to the first repeater, and each
        # crossing out of a repeater east of bank 0.
        if {[llength $chain]} {
            lappend kept_nets [[[[lindex $chain 0 0] findITerm A] getNet] getName]
        }
        foreach link $chain {
            lassign $link repeater bank
            if {$bank > 0} {
                lappend kept_nets [[[$repeater findITerm Y] getNet] getName]
            }
        }
    }
}

# Repair keeps its hands off the repeaters, the crossings they drive and the short nets between
# a repeater and the bank's pin. Buffers that repair put on those short nets were legalized
# up to 190 um away where the channel was crowded.
foreach name $kept_cells {
    set_dont_touch [get_cells $name]
}
foreach name $kept_nets {
    set_dont_touch [get_nets $name]
}
puts "bus crossings: [llength $bus_nets] nets past a bank, $bus_repeaters repeaters"

source $::env(FLOW_DIR)/lib/place.tcl
