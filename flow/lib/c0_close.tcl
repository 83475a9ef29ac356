# C0 closing swaps, timed on the hand-off views' extraction

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/stages.tcl
source [level_script setup]
source [level_script eco]
source $::env(PNR_HOOKS)
set reports $pnr_dir/reports

# The repair rounds time on OpenROAD's extraction, as sign-off does. The hand-off SPEF and the
# own flat check come from the layout tool's extraction, which read the bank's flag select 18 ps
# slower over 25 stages (+10.0 against -8.1 ps at the tracker's taken_blocks), so the paths that
# miss the margin there take faster flavors of the cells they pass.
set close_margin 2
read_db $pnr_dir/final.odb

# The cells that the netlist update added and the repair rounds added or resized are counted
# once already, so they take the swaps first. A path through none of them is timed as B0 handed it off, so it is left as it is unless it fails
# (B0's write-data port paths stand at +1 ps here, and closing them to the margin swapped 40
# of B0's hold cells and port buffers).
set free_cells [dict create]
if {[info exists ::env(ECO_NEW_CELLS)]} {
    foreach file [list $::env(ECO_NEW_CELLS) $pnr_dir/eco_cells.txt] {
        set list [open $file]
        foreach name [split [string trim [read $list]] \n] {
            dict set free_cells $name 1
        }
        close $list
    }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree

proc faster_flavor {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $flavor]
    if {$next eq "" || $next ni $::swap_flavors} {
        return ""
    }
    return $stem$next
}

proc pin_slack {pin delay} {
    set slack [get_property $pin slack_$delay]
    return [expr {$slack eq "" ? inf : $slack}]
}

# A swap stays where its end gains and hold through the cell keeps the level's margin. The
# flavors share their footprint and pins, so no wire changes.
set db [ord::get_db]
set block [ord::get_db_block]
# In a C0 run the free cells go through all passes first, and other cells only after that,
# since a free swap for one end often mends others that share its cells.
set swapped {}
set worst_before [worst_slack_at SS max]
set stages [expr {[dict size $free_cells] ? {free all} : {all}}]
foreach stage $stages {
    for {set pass 1} {$pass <= 10} {incr pass} {
        set ends {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -sort_by_slack -slack_max $close_margin] {
            set cells {}
            foreach pin [[$path path] pins] {
                if {[sta::is_clock $pin]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                lappend cells [[$iterm getInst] getName]
            }
            set free [lmap name $cells {expr {[dict exists $free_cells $name] ? $name : [continue]}}]
            set counted [lmap name $cells {expr {[dict exists $free_cells $name] ? [continue] : $name}}]
            if {[dict size $free_cells] && ![llength $free] && [$path slack] >= 0} continue
            if {$stage eq "free"} {
                set counted {}
            }
            lappend ends [list [get_full_name [$path endpoint]] [concat $free $counted]]
        }
        if {![llength $ends]} break
        set gained 0
        foreach end $ends {
            lassign $end end_name cells
            set end_pin [get_pins -quiet $end_name]
            if {$end_pin eq ""} {
                set end_pin [get_ports $end_name]
            }
            foreach name $cells {
                set inst [$block findInst $name]
                if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
                set old [[$inst getMaster] getName]
                set new [faster_flavor $old]
                if {$new eq ""} continue
                set output [sta::db_to_sta_pin [$inst getFirstOutput]]
                set setup_before [pin_slack $end_pin max]
                set hold_before [pin_slack $output min]
                $inst swapMaster [$db findMaster $new]
                set hold_after [pin_slack $output min]
                if {[pin_slack $end_pin max] <= $setup_before || $hold_after < min($hold_before, $eco_hold_margin)} {
                    $inst swapMaster [$db findMaster $old]
                    continue
                }
                lappend swapped "$name $old $new"
                incr gained
                if {[pin_slack $end_pin max] >= $close_margin} break
            }
        }
        if {!$gained} break
    }
}
puts "c0 close: worst setup at SS $worst_before ps before, [worst_slack_at SS max] ps after,\
    [llength $swapped] threshold swaps"
foreach entry $swapped {
    puts "c0 close: $entry"
}
if {[llength $swapped]} {
    save_stage final
    write_verilog $pnr_dir/final.v
}
