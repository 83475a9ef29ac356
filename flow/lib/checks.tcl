# Checks that stop the flow

# SDC queries that match nothing
# Each object query is wrapped while the SDC is read, so that an empty match is counted and
# reported instead of passing as a warning.
namespace eval strict_sdc {
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable misses {}
}

proc strict_sdc::wrap {} {
    variable queries
    foreach query $queries {
        rename ::$query ::strict_sdc::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_sdc::plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::strict_sdc::misses "QUERY $args"
            }
            return $found
        }]
    }
}

proc strict_sdc::unwrap {} {
    variable queries
    foreach query $queries {
        rename ::$query {}
        rename ::strict_sdc::plain_$query ::$query
    }
}

proc read_sdc_strict {file} {
    set ::strict_sdc::misses {}
    strict_sdc::wrap
    set failed [catch {read_sdc $file} message]
    strict_sdc::unwrap
    if {$failed} {
        error "reading $file failed: $message"
    }
    if {[llength $::strict_sdc::misses]} {
        foreach miss $::strict_sdc::misses {
            puts "constraint matches nothing: $miss"
        }
        error "[llength $::strict_sdc::misses] queries in $file match nothing"
    }
}

# Endpoints without a clock or constraint
# Scan inputs that are still open are left out while the chains are not stitched, because they
# start no path. So are a top's scan outputs that come straight from a hardened partition's
# scan_out pin, which has no timing arc until the partition's chains are stitched. Any other
# line of the report stops the flow.
proc partition_scan_output {block port} {
    if {![string match scan_out* $port]} {
        return 0
    }
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$term getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_out* [[$iterm getMTerm] getName]]} {
            return 1
        }
    }
    return 0
}

proc check_constrained {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    set block [ord::get_db_block]
    set open_scan 0
    set faults {}
    set header ""
    set items 0
    foreach line [concat [split $text \n] {"--"}] {
        if {[string trim $line] eq ""} continue
        # Library warnings that the timer prints while it builds the graph land in the same
        # text. They are not findings of check_setup.
        if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} continue
        if {![string is space [string index $line 0]]} {
            if {$header ne "" && ($items || ![string match "*unconstrained endpoint*" $header])} {
                lappend faults $header
            }
            set header $line
            set items 0
            continue
        }
        set item [string trim $line]
        if {[regexp {^(.*)/SI$} $item -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
                incr open_scan
                continue
            }
        }
        if {[partition_scan_output $block $item]} {
            incr open_scan
            continue
        }
        incr items
        lappend faults $line
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        flush stdout
        error "timing setup is not clean (unconstrained endpoints, unclocked registers or loops)"
    }
    puts "timing setup: every endpoint constrained, $open_scan scan pins still open"
}

# Macro legality
# Every macro must be fixed inside the core, on the manufacturing grid, in an allowed orientation,
# and clear of every other macro by its keep-out.
proc check_macros {allowed_orients keepout} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set unit [$block getDbUnitsPerMicron]
    set margin [expr {round($keepout * $unit)}]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $allowed_orients $master] &&
            [$inst getOrient] ni [dict get $allowed_orients $master]} {
            lappend faults "$name has orientation [$inst getOrient], allowed [dict get $allowed_orients $master]"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] + $margin && [$b xMin] < [$a xMax] + $margin &&
                [$a yMin] < [$b yMax] + $margin && [$b yMin] < [$a yMax] + $margin} {
                lappend faults "[$first getName] and [$second getName] are closer than $keepout um"
            }
        }
    }
    foreach fault $faults {
        puts "illegal macro: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro placement faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# Supply pins
# Every supply pin of every instance must sit on VDD or VSS, and each net must form one grid.
proc check_supplies {floorplanning} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $open 0 19] {
        puts "unconnected supply pin: $pin"
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on their supply"
    }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies: every supply pin connected"
}
