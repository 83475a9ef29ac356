# Reports written after placement

proc worst_paths {corner count file} {
    set out [open $file w]
    puts $out [format "%-9s %-60s %-60s" slack_ps startpoint endpoint]
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        puts $out [format "%-9.1f %-60s %-60s" [sta::time_sta_ui [$path slack]] $start $end]
    }
    close $out
}

proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set slvt 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            if {![$master isBlock]} {
                set taps [expr {$taps + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            }
        }
    }
    return [dict create cells $cells cell_area_um2 [format %.1f $area] macro_area_um2 [format %.1f $macro_area] \
        tap_area_um2 [format %.1f $taps] core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100 * ($area + $macro_area + $taps) / $core_area}]] \
        slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
}

proc write_metrics {file values} {
    set out [open $file w]
    dict for {key value} $values {
        puts $out "$key $value"
    }
    close $out
}
