# Flat timing of a level with its partitions' netlists beneath it, one corner a session

proc need_file {path what} {
    if {![file exists $path]} {
        puts "FAIL flat timing: $what $path is missing"
        exit 1
    }
}

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set crossing_skew_limit 60.0
set path_count 10

# Every input must exist before anything is read, so that a half-built hierarchy stops here.
# FLAT_NETLISTS lists the level's final netlist first, then its partitions' hand-off netlists.
# FLAT_SPEFS gives for each the module ("-" for the level), its SPEF and the database that the
# SPEF must come from.
set netlists $::env(FLAT_NETLISTS)
set spefs $::env(FLAT_SPEFS)
set sdc $::env(FLAT_SDC)
foreach netlist $netlists {
    need_file $netlist "netlist"
}

# Parasitics extracted before the database was last written belong to an older layout
foreach {module spef database} $spefs {
    need_file $spef "parasitics of [expr {$module eq "-" ? $level : $module}] at $corner,"
    need_file $database "database"
    if {[file mtime $spef] < [file mtime $database]} {
        puts "FAIL flat timing: $spef is older than $database, so the hand-off views must be built again"
        exit 1
    }
}
need_file $sdc "constraints"

# Kit views of the corner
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

# Netlists and parasitics
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level

set partition_cells {}
foreach {module spef database} $spefs {
    if {$module eq "-"} {
        read_spef $spef
        continue
    }
    set copies [get_cells -quiet -hierarchical -filter "ref_name == $module"]
    if {![llength $copies]} {
        puts "FAIL flat timing: no instance of $module in $level"
        exit 1
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $spef
        lappend partition_cells [get_full_name $copy]
    }
}

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Level of a pin: the partition copy that holds it, or the top
proc level_of {pin} {
    set name [get_full_name $pin]
    foreach copy $::partition_cells {
        if {[string first "$copy/" $name] == 0} {
            return $copy
        }
    }
    return top
}

proc ps {seconds} {
    return [expr {[sta::time_sta_ui $seconds]}]
}

set out [open $report w]
proc say {line} {
    puts $::out $line
    puts $line
}

# Slack of the whole hierarchy
set failures 0
say "Flat timing of $level at $corner, with [llength $partition_cells] partition copies below it"
say ""
say [format "%-8s %10s %12s %10s" check WNS_ps TNS_ps verdict]
foreach {check delay} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $delay]]
    set total [ps [sta::total_negative_slack_cmd $delay]]
    set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
    if {$worst < 0} {
        incr failures
    }
    say [format "%-8s %10.1f %12.1f %10s" $check $worst $total $verdict]
}

# The path's pins run from the endpoint back to the clock source. The launching clock pin is the
# last clock pin before the data starts, and a path from a port has none.
proc launch_pin {end} {
    set pins [lreverse [[$end path] pins]]
    set launch [lindex $pins 0]
    foreach pin $pins {
        if {![sta::is_clock $pin]} break
        set launch $pin
    }
    return $launch
}

# Worst paths of the whole level, one per endpoint
# Names are kept at once, because a new search frees the path objects of the last one.
foreach {check delay} {setup max hold min} {
    set rows {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [ps [$end slack]] [get_full_name [launch_pin $end]] [get_full_name [$end pin]]]
    }
    if {![llength $rows]} {
        say "FAIL: no $check path found in $level"
        incr failures
    }
    say ""
    say "Worst $check paths of $level"
    say [format "%9s  %s" slack_ps "startpoint -> endpoint"]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]] {
        lassign $row slack start finish
        say [format "%9.1f  %s -> %s" $slack $start $finish]
    }
}

# Clock arrival at a flop's clock pin, midway between early and late, in ps
set arrivals [dict create]
proc clock_arrival {pin_name} {
    if {[dict exists $::arrivals $pin_name]} {
        return [dict get $::arrivals $pin_name]
    }
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        puts "FAIL flat timing: no rising clock arrival read at $pin_name"
        exit 1
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set ::arrivals $pin_name $arrival
    return $arrival
}

# Paths that cross a level boundary
# Each partition copy's pins carry the paths into and out of it, and the worst path to each
# endpoint is kept. An input pin meets its pin flop and an output pin a few flops or ports of the
# top, so four paths a pin cover every endpoint.
set crossings {}
set gated_ends [dict create]
foreach copy $partition_cells {
    set boundary [get_pins $copy/*]
    set count [expr {4 * [llength $boundary]}]
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -through $boundary \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] >= $count} {
            puts "FAIL flat timing: more than $count $check paths cross $copy, so some endpoints may be missed"
            exit 1
        }
        foreach end $ends {
            set launch_pin [launch_pin $end]
            set start [get_full_name $launch_pin]
            set finish [get_full_name [$end pin]]
            set key "$check $finish"
            if {[dict exists $crossings $key]} continue
            # A clock gate's enable is checked against the gate's own clock pin, which stands
            # ahead of the flops that it gates by design, so only flop data pins count here and
            # gated paths are judged by their slack alone.
            set capture_pin ""
            set flop_data [expr {[get_property [$end pin] lib_pin_name] in {D SI SE}}]
            if {[sta::is_clock $launch_pin] && ![$end is_output_delay] && [$end is_check] && $flop_data} {
                foreach pin [get_pins -of_objects [[$end pin] instance] -filter "direction == input"] {
                    if {[sta::is_clock $pin]} {
                        set capture_pin [get_full_name $pin]
                        break
                    }
                }
            }
            if {[$end is_check] && !$flop_data && $check eq "setup"} {
                dict lappend gated_ends $copy [ps [$end slack]]
            }
            dict set crossings $key [list $check [ps [$end slack]] $start $finish \
                [level_of $launch_pin] [level_of [$end pin]] $capture_pin $copy]
        }
    }
}

# Clock arrivals are read only once the paths are kept by name, because a new search frees the
# path objects of the last one.
dict for {key item} $crossings {
    lassign $item check slack start finish from to capture_pin copy
    if {$capture_pin eq ""} {
        dict set crossings $key [list $check $slack $start $finish $from $to - - 0 $copy]
    } else {
        dict set crossings $key [list $check $slack $start $finish $from $to \
            [clock_arrival $start] [clock_arrival $capture_pin] 1 $copy]
    }
}

say ""
if {![llength $partition_cells]} {
    say "No partition lies below $level, so no path crosses a level boundary."
} else {
    foreach check {setup hold} {
        set rows [lsort -real -index 1 [lmap item [dict values $crossings] {
            if {[lindex $item 0] ne $check} continue
            set item
        }]]
        say "Worst $check paths across a level boundary ([llength $rows] endpoints)"
        say [format "%9s  %-12s %-12s %s" slack_ps from to "startpoint -> endpoint"]
        foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
            lassign $row - slack start finish from to
            say [format "%9.1f  %-12s %-12s %s -> %s" $slack $from $to $start $finish]
        }
        say ""
    }

    # Clock arrival on both sides of each partition's ports, flop to flop only
    say "Clock arrival at the flops on both sides of each partition's ports (ps)"
    say [format "%-10s %6s %17s %17s %17s %8s" copy paths launch_min/max capture_min/max skew_min/max verdict]
    foreach copy $partition_cells {
        set launches {}
        set captures {}
        set skews {}
        foreach item [dict values $crossings] {
            lassign $item check - - - - - launch capture flops owner
            if {$check ne "setup" || !$flops || $owner ne $copy} continue
            lappend launches $launch
            lappend captures $capture
            lappend skews [expr {$capture - $launch}]
        }
        if {![llength $skews]} {
            say [format "%-10s %6d %17s %17s %17s %8s" $copy 0 - - - FAIL]
            incr failures
            continue
        }
        set worst [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$skews])}] [expr {abs([tcl::mathfunc::max {*}$skews])}]]
        set verdict [expr {$worst > $crossing_skew_limit ? "FAIL" : "pass"}]
        if {$worst > $crossing_skew_limit} {
            incr failures
        }
        say [format "%-10s %6d %8.1f/%-8.1f %8.1f/%-8.1f %8.1f/%-8.1f %8s" $copy [llength $skews] \
            [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
            [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
            [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $verdict]
    }
    say "Skew limit: [format %.0f $crossing_skew_limit] ps either way between the two flops of a crossing."
    dict for {copy slacks} $gated_ends {
        say [format "%s: %d crossings end at a clock gate's enable, worst setup slack %.1f ps, judged by slack alone" \
            $copy [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
}

say ""
if {$failures} {
    say "FAIL flat timing of $level at $corner: $failures figures miss their limits"
    close $out
    exit 1
}
say "PASS flat timing of $level at $corner"
close $out
exit 0
