# Clock tree on the stitched design, and repair once the tree exists

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

# Macro clock pins off the tree
# Left on, the tree builder gives the SRAMs and register files a tree of their own that
# reaches them well before the registers, which costs hold buffers at every macro input.
# They go back on after the tree, each on the register leaf nearest its pin.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held off"

# Tree
# The kit's clock wire value is for M2 and M3, three times M5's resistance. The tree is routed
# on M4 and up, so it is estimated on M5. Skew is bounded so that the port registers stay near
# the mean arrival that the port budgets count from.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Macro clock pins onto the register tree
# Each macro clock pin gets a buffer of its own beside the pin, fed from the net that feeds the
# nearest register leaf, so it sees the registers' latency. Hung on the leaf net itself, four
# pins of 25 fF each made a 250 ps slew there. Leaves are reached from the root through
# buffers and inverters alone, so no macro lands behind a clock gate.
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_distance inf
    foreach leaf [tree_leaves $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no register leaf under $root_name for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    incr macro_buffers
    set master [$leaf_buffer getMaster]
    if {[info exists macro_clock_buffer]} {
        set master [[ord::get_db] findMaster $macro_clock_buffer]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_buffers]
    set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - round(4 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s/%s on %s beside the pin, fed like %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$leaf_buffer getName]]
}
global_connect

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets count from the mean arrival once the tree exists, so the constraints are read
# again. Reading them defines the clock anew, which makes it ideal until propagated again.
read_constraints_after_tree

# Shift paths
# scan_en is held at 0 by the functional constraints, which also hides the hold checks on
# the scan inputs. It is released here so that hold repair also covers every shift path.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup
hold_snapshot clock before
unset_dont_use $hold_cells
hold_guard_at_macros $macro_hold_uncertainty
if {[info exists port_hold_uncertainty]} {
    hold_guard_at_ports $port_hold_uncertainty
}
repair_timing -hold -max_buffer_percent $hold_buffer_percent \
    -setup_margin $hold_setup_margin -hold_margin $hold_margin
hold_snapshot clock after
set_dont_use $hold_cells

# A delay cell put ahead of a wide load can break the slew limit, so the limits are repaired
# once more behind hold.
repair_design
detailed_placement
check_placement -verbose

# Reports with the constraints as signed off
estimate_parasitics -placement
read_constraints_after_tree
stage_reports clock
