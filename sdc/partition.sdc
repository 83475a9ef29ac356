# Body shared by the home bank and the post engine, after the mode file sets mode

# Core clock
if {$mode eq "func"} {
    set core_period 1111
} else {
    set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views exist at the typical corner only, so
# they take 10% each way in place of the 5% of the corner libraries.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_*}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

set_max_transition 150 [current_design]

# Scan enable, held by mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Crossing shares
# A crossing runs from a flop at one partition pin, over the top's wire and
# repeaters, to a flop at another pin, and the shares split the functional
# period. In scan_shift the wire stays the same and only the far end
# changes, from a pin flop to the tester's 2000 ps.
set launch_share 220
set capture_share 180
set skew_share 60
set wire_share [expr {1111 - $setup_uncertainty - $launch_share - $capture_share - $skew_share}]
if {$mode eq "func"} {
    set far_launch $launch_share
    set far_capture $capture_share
} else {
    set far_launch 2000
    set far_capture 2000
}

# Crossing hold window
# The fastest launch is an LVT SDFHx1 pin flop at FF (23 ps with the early derate) and the
# BUFx2 behind it (16 ps), with no credit for the wire. The far level's port registers may be
# clocked up to 30 ps before its mean arrival, which the top's tree aligns with ours, so data
# from a pin flop arrives no earlier than 9 ps after our mean. Outputs promise the same 9 ps
# to the far end, so the two budgets add up to the crossing's own hold window.
set launch_min 39
set far_register_early 30
set crossing_hold_min [expr {$launch_min - $far_register_early}]

# Partition ports
# Scan inputs come from the top's scan ports, whose own -min is 0, so they keep 0.
set crossing_inputs [get_ports -filter "direction == input && name != core_clk && name != scan_en && name !~ post*" *]
set crossing_outputs [get_ports -filter "direction == output && name !~ post*" *]
set flop_inputs [get_ports -filter "direction == input && name != core_clk && name != scan_en && name !~ post* && name !~ scan_in*" *]
set_input_delay {*}$outside -max [expr {$far_launch + $wire_share + $skew_share}] $crossing_inputs
set_input_delay {*}$outside -min 0 [get_ports -quiet scan_in*]
set_input_delay {*}$outside -min $crossing_hold_min $flop_inputs
set_output_delay {*}$outside -max [expr {$far_capture + $wire_share + $skew_share}] $crossing_outputs
set_output_delay {*}$outside -min [expr {-$crossing_hold_min}] $crossing_outputs

# Post ports, which run straight to the top's north pins
set post_ports [get_ports -quiet post*]
if {[llength $post_ports]} {
    if {$mode eq "func"} {
        set post_budget 610
    } else {
        set post_budget 2000
    }
    set post_wire_share 100
    set post_inputs [get_ports -filter "direction == input" post*]
    set post_outputs [get_ports -filter "direction == output" post*]
    set_input_delay {*}$outside -max [expr {$post_budget + $post_wire_share + $skew_share}] $post_inputs
    set_input_delay {*}$outside -min 0 $post_inputs
    set_output_delay {*}$outside -max [expr {$post_budget + $post_wire_share + $skew_share}] $post_outputs
    set_output_delay {*}$outside -min 0 $post_outputs
}

# Scan inputs in func
# scan_en is held at 0 here, so every scan flop takes D and none takes SI. A scan input's setup
# check has no meaning in this mode and only made hold padding at the chain heads cost setup.
# Hold stays checked, and scan_shift times the same paths for setup.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports -quiet scan_in*]
}
