# Body of the top level, after the mode file sets mode

# Clocks
if {$mode eq "func"} {
    set core_period 1111
    set ahb_period 2500
} else {
    set core_period 10000
    set ahb_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Where the partitions are read flat, their SRAMs and register files have
# typical views only and take 10% each way.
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
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# Port budgets
if {$mode eq "func"} {
    set chi_budget 500
    set post_budget 610
    set ahb_budget 1000
    set scan_in_budget 200
    set scan_out_budget 150
} else {
    set chi_budget 2000
    set post_budget 2000
    set ahb_budget 2000
    set scan_in_budget 2000
    set scan_out_budget 2000
}

# CHI, west edge
set chi_inputs [get_ports -filter "direction == input" chi_*]
set chi_outputs [get_ports -filter "direction == output" chi_*]
set_input_delay {*}$core_outside -max $chi_budget $chi_inputs
set_input_delay {*}$core_outside -min 0 $chi_inputs
set_output_delay {*}$core_outside -max $chi_budget $chi_outputs
set_output_delay {*}$core_outside -min 0 $chi_outputs

# Post ports, north edge
set post_inputs [get_ports -filter "direction == input" post*]
set post_outputs [get_ports -filter "direction == output" post*]
set_input_delay {*}$core_outside -max $post_budget $post_inputs
set_input_delay {*}$core_outside -min 0 $post_inputs
set_output_delay {*}$core_outside -max $post_budget $post_outputs
set_output_delay {*}$core_outside -min 0 $post_outputs

# AHB and its reset, south edge
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports
# The last chain is the top's hclk chain. In func the scan ports are timed
# like a partition's pin flop so that the partitions' scan budgets hold.
set ahb_chain 22
set core_scan_inputs [get_ports -filter "direction == input && name != scan_in\[$ahb_chain\]" scan_in*]
set core_scan_outputs [get_ports -filter "direction == output && name != scan_out\[$ahb_chain\]" scan_out*]
set ahb_scan_inputs [get_ports scan_in\[$ahb_chain\]]
set ahb_scan_outputs [get_ports scan_out\[$ahb_chain\]]
set_input_delay {*}$core_outside -max $scan_in_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_out_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max $scan_in_budget $ahb_scan_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_inputs
set_output_delay {*}$ahb_outside -max $scan_out_budget $ahb_scan_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_outputs

# Asynchronous inputs and crossings
# core_rst_n is asserted without a clock and also forces the credit, flit
# valid and ready outputs low at once. Bound it by one core period, as for
# any crossing, and leave hold to the reset synchronizer. The zero input
# delay only gives it a clock, the bound replaces it.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn is released in step with hclk and keeps its AHB budget into the
# slave's flops, but it may be asserted at any time, and it then forces
# ahb_hreadyout high and ahb_hresp low at once. Bound that path by one hclk
# period, less the AHB budgets at both ends, and leave out its hold check,
# because hresetn is held low over two hclk edges, after which the flops
# hold ready and OKAY, so its release changes neither output.
set ahb_reset_outputs [get_ports {ahb_hreadyout ahb_hresp}]
set_max_delay $ahb_period -ignore_clock_latency -from [get_ports hresetn] -to $ahb_reset_outputs
set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_outputs

# hclk and core_clk are asynchronous. The bridge handshake, its held data
# and the core-ready flag cross through two-flop synchronizers, so each
# crossing is bounded by one period of the faster clock and has no hold
# relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
