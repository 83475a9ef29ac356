# Views of a level for the level above: the timing view of one corner, and the LEF at SS

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source [level_script setup]

# One corner per session. With both loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top.
if {[llength $corners] != 1} {
    error "a partition view is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $::env(ABSTRACT_DIR)

# A routed partition's hand-off views come from its final database with extracted parasitics,
# the top's early abstracts from the placement.
set source_stage place
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set source_stage $::env(ABSTRACT_STAGE)
}
load_design $source_stage
if {$source_stage eq "place"} {
    read_sdc_strict $::env(SDC)
    estimate_parasitics -placement
} else {
    source $::env(FLOW_DIR)/lib/stages.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    # The hand-off constraints keep the driving cell that the timing views leave out.
    if {$corner eq "SS" && [info exists ::env(HANDOFF_SDC)]} {
        set view_sdc $::env(SDC)
        set ::env(SDC) $::env(HANDOFF_SDC)
        read_constraints_after_tree
        write_sdc $abstract_dir/$level.sdc
        puts "constraints: $abstract_dir/$level.sdc"
        set ::env(SDC) $view_sdc
    }
    read_constraints_after_tree
    write_spef $abstract_dir/$level.$corner.spef
    puts "parasitics: $abstract_dir/$level.$corner.spef"
}

# Timing view
write_timing_model -corner $corner -library_name ${level}_$corner $abstract_dir/$level.$corner.lib
puts "timing view: $abstract_dir/$level.$corner.lib"

# Routing blockages
# Every layer up to the partition's top layer belongs to the partition, so the abstract closes
# it over the whole outline and not only where the placed database has shapes. Three things
# stay open: the partition's own routing obstructions, which reserve tracks for the top (the
# bank's M6 bands), the supply pins, where the top's grid lands, and a strip along each edge
# that carries signal pins on that layer. Reservations and supply straps must cross the whole
# outline, so only their span across the layer's direction counts.
proc across {box horizontal} {
    if {$horizontal} {
        return [list [$box yMin] [$box yMax]]
    }
    return [list [$box xMin] [$box xMax]]
}

proc write_partition_lef {file} {
    global top_layer
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]

    set open_spans [dict create]
    set reservations [$block getObstructions]
    foreach obstruction $reservations {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set along [expr {$horizontal ? [$box getDX] : [$box getDY]}]
        set outline [expr {$horizontal ? [$die dx] : [$die dy]}]
        if {$along < $outline} {
            error "obstruction on [$layer getName] does not cross the outline, so it cannot be read as a reservation"
        }
        dict lappend open_spans [$layer getName] [across $box $horizontal]
    }
    foreach obstruction $reservations {
        odb::dbObstruction_destroy $obstruction
    }

    # A top wire that ends on a pin keeps the end-of-line zone ahead of its tip free (48 nm on
    # M4 to M7), so the blockage behind each pin stands that far back and not one spacing.
    set dbu [$block getDbUnitsPerMicron]
    set eol_clearance [expr {round(0.048 * $dbu)}]
    set insets [dict create]
    foreach term [$block getBTerms] {
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set name [$layer getName]
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                if {$supply} {
                    dict lappend open_spans $name [across $box $horizontal]
                    continue
                }
                set clearance [expr {max([$layer getSpacing], $eol_clearance)}]
                foreach {edge depth} [list \
                    left [expr {[$box xMin] <= [$die xMin] ? [$box xMax] - [$die xMin] : 0}] \
                    right [expr {[$box xMax] >= [$die xMax] ? [$die xMax] - [$box xMin] : 0}] \
                    bottom [expr {[$box yMin] <= [$die yMin] ? [$box yMax] - [$die yMin] : 0}] \
                    top [expr {[$box yMax] >= [$die yMax] ? [$die yMax] - [$box yMin] : 0}]] {
                    if {$depth == 0} continue
                    set key $name,$edge
                    set inset [expr {$depth + $clearance}]
                    if {![dict exists $insets $key] || [dict get $insets $key] < $inset} {
                        dict set insets $key $inset
                    }
                }
            }
        }
    }

    set closed 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
        set name [$layer getName]
        set edges {}
        foreach edge {left bottom right top} {
            lappend edges [expr {[dict exists $insets $name,$edge] ? [dict get $insets $name,$edge] : 0}]
        }
        lassign $edges left bottom right top
        set x0 [expr {[$die xMin] + $left}]
        set y0 [expr {[$die yMin] + $bottom}]
        set x1 [expr {[$die xMax] - $right}]
        set y1 [expr {[$die yMax] - $top}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]

        # Closed spans across the layer's direction, between the open ones
        set spans [expr {[dict exists $open_spans $name] ? [lsort -integer -index 0 [dict get $open_spans $name]] : {}}]
        set start [expr {$horizontal ? $y0 : $x0}]
        set end [expr {$horizontal ? $y1 : $x1}]
        set pieces {}
        foreach span $spans {
            lassign $span low high
            if {$low > $start} {
                lappend pieces [list $start [expr {min($low, $end)}]]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $end} {
            lappend pieces [list $start $end]
        }
        foreach piece $pieces {
            lassign $piece low high
            if {$high <= $low} continue
            if {$horizontal} {
                odb::dbObstruction_create $block $layer $x0 $low $x1 $high
            } else {
                odb::dbObstruction_create $block $layer $low $y0 $high $y1
            }
            incr closed
        }
    }
    puts "abstract: $closed blockages on the layers up to $top_layer, [llength $reservations] reservations left open"

    # The supply wires are taken out before writing, because the writer would grow them into
    # blockages that cover the supply pins too. The pins stay, and the blockages above close
    # everything else.
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }

    write_abstract_lef -bloat_factor 0 $file
    merge_pin_wires $file
}

# Pin wires into the pins
# The abstract writes the partition's own wire where it meets a pin as a blockage, and a top
# wire that ends on the pin then breaks the end-of-line keep-out against it (3,584 markers at
# the post engine), although both are one net. Every small blockage on a pin's layer that
# touches the pin becomes part of that pin.
proc merge_pin_wires {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in

    set rect {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;}
    set pins {}
    set pin ""
    set in_obs 0
    set layer ""
    set obstructions {}
    set index 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {[regexp $rect $line -> x0 y0 x1 y1]} {
            if {$pin ne ""} {
                lappend pins [list $pin $layer $x0 $y0 $x1 $y1]
            } elseif {$in_obs && ($x1 - $x0) * ($y1 - $y0) < 1.0} {
                lappend obstructions [list $index $layer $x0 $y0 $x1 $y1]
            }
        }
        incr index
    }

    set moved [dict create]
    set dropped [dict create]
    foreach obstruction $obstructions {
        lassign $obstruction line_index layer x0 y0 x1 y1
        foreach entry $pins {
            lassign $entry name pin_layer px0 py0 px1 py1
            if {$pin_layer ne $layer} continue
            if {$x0 > $px1 || $px0 > $x1 || $y0 > $py1 || $py0 > $y1} continue
            dict lappend moved $name "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
            dict set dropped $line_index 1
            break
        }
    }

    set out [open $file w]
    set pin ""
    set index 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        }
        if {$pin ne "" && [string trim $line] eq "END" && [dict exists $moved $pin]} {
            puts $out [join [dict get $moved $pin] "\n"]
            dict unset moved $pin
        }
        if {$pin ne "" && [string trim $line] eq "END $pin"} {
            set pin ""
        }
        if {![dict exists $dropped $index]} {
            puts -nonewline $out $line
            if {$index < [llength $lines] - 1} {
                puts $out ""
            }
        }
        incr index
    }
    close $out
    puts "abstract: [dict size $dropped] wire shapes merged into their pins"
}

# Layout view, once
# The top's own view is the stock abstract: it has no parent level that routes over it.
if {$corner eq "SS"} {
    if {[llength $partitions]} {
        write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
    } else {
        write_partition_lef $abstract_dir/$level.lef
    }
    puts "layout view: $abstract_dir/$level.lef"
}
