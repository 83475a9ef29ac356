# B0 exposure of a closed A0 level: hold, slew and setup under the B0 constraints, one corner

proc need_file {path what} {
    if {![file exists $path]} {
        puts "FAIL b0 exposure: $what $path is missing"
        exit 1
    }
}

set level $::env(EXPOSURE_LEVEL)
set corner $::env(EXPOSURE_CORNER)
set netlist $::env(EXPOSURE_NETLIST)
set spef $::env(EXPOSURE_SPEF)
set sdc $::env(EXPOSURE_SDC)
set report $::env(EXPOSURE_REPORT)
set views {}
if {[info exists ::env(EXPOSURE_VIEWS)]} {
    set views $::env(EXPOSURE_VIEWS)
}
set slew_limit 100.0
set hold_a0 5.0
set hold_b0 10.0
set listed 10

need_file $netlist "netlist"
need_file $spef "parasitics"
need_file $sdc "constraints"
foreach view $views {
    need_file $view "partition timing view"
}

# Kit views of the corner, then the partitions' views of the same corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $lib_dir/$master.lib
}
foreach view $views {
    read_liberty $view
}

read_verilog $netlist
link_design $level
read_spef $spef

# Port budgets count from the tree's mean arrival, as behind the tree in the flow
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

set out [open $report w]
proc say {line} {
    puts $::out $line
    puts $line
}

# Hold ends
# Every end is counted once, by its worst path. The B0 constraints add 5 ps to the hold
# requirement of every end, so an end that misses by less than that passed at A0.
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 0.0]
set hold_fail [llength $hold_ends]
set hold_new 0
set hold_rows {}
foreach end $hold_ends {
    set slack [ps [$end slack]]
    if {$slack >= -($hold_b0 - $hold_a0)} {
        incr hold_new
    }
    if {[llength $hold_rows] < $listed} {
        # A path's pins run from its end back to the clock source, and it starts at the first
        # pin behind the clock.
        set start ""
        foreach pin [lreverse [[$end path] pins]] {
            if {![sta::is_clock $pin]} {
                set start [get_full_name $pin]
                break
            }
        }
        lappend hold_rows [list $slack $start [get_full_name [$end pin]]]
    }
}
set hold_worst [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]

# Setup
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set setup_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 0.0]
set setup_fail [llength $setup_ends]

# Transition
# A net counts once, at the slowest edge on any of its pins. Nets of the clock tree are
# counted apart, because the ECO cannot touch them.
set slew_nets {}
set clock_nets {}
set slew_worst 0.0
set slew_worst_pin ""
set nets_seen 0
foreach net [get_nets *] {
    incr nets_seen
    set net_slew 0.0
    set net_pin ""
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::is_clock $pin]} {
            set clocked 1
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $net_slew} {
            set net_slew $slew
            set net_pin [get_full_name $pin]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        if {$slew > $net_slew} {
            set net_slew $slew
            set net_pin [get_full_name $port]
        }
    }
    if {$net_slew > $slew_worst} {
        set slew_worst $net_slew
        set slew_worst_pin $net_pin
    }
    if {$net_slew > $slew_limit} {
        if {$clocked} {
            lappend clock_nets [list $net_slew [get_full_name $net] $net_pin]
        } else {
            lappend slew_nets [list $net_slew [get_full_name $net] $net_pin]
        }
    }
}
set slew_nets [lsort -real -decreasing -index 0 $slew_nets]
set clock_nets [lsort -real -decreasing -index 0 $clock_nets]

say "B0 exposure of $level at $corner ([file tail $sdc])"
say ""
say [format "%-44s %12s" figure value]
say [format "%-44s %12d" "hold ends failing at ${hold_b0} ps" $hold_fail]
say [format "%-44s %12d" "  of which pass at ${hold_a0} ps" $hold_new]
say [format "%-44s %12.1f" "hold WNS (ps)" $hold_worst]
say [format "%-44s %12.1f" "hold TNS (ps)" $hold_tns]
say [format "%-44s %12d" "signal nets over [format %.0f $slew_limit] ps" [llength $slew_nets]]
say [format "%-44s %12d" "clock nets over [format %.0f $slew_limit] ps" [llength $clock_nets]]
say [format "%-44s %12.1f" "worst transition (ps)" $slew_worst]
say [format "%-44s %12.1f" "setup WNS (ps)" $setup_wns]
say [format "%-44s %12.1f" "setup TNS (ps)" $setup_tns]
say [format "%-44s %12d" "setup ends failing" $setup_fail]
say [format "%-44s %12d" "nets timed" $nets_seen]
say ""
say "Worst transition at $slew_worst_pin"
say ""
say "Worst hold ends"
say [format "%9s  %s" slack_ps "startpoint -> endpoint"]
foreach row $hold_rows {
    lassign $row slack start finish
    say [format "%9.1f  %s -> %s" $slack $start $finish]
}
say ""
say "Slowest signal nets"
say [format "%9s  %-40s %s" slew_ps net pin]
foreach row [lrange $slew_nets 0 [expr {$listed - 1}]] {
    lassign $row slew name pin
    say [format "%9.1f  %-40s %s" $slew $name $pin]
}
say ""
say "Clock nets over [format %.0f $slew_limit] ps"
say [format "%9s  %-40s %s" slew_ps net pin]
foreach row $clock_nets {
    lassign $row slew name pin
    say [format "%9.1f  %-40s %s" $slew $name $pin]
}
close $out
exit 0
