# A stitched chain whose last flop runs on hclk. The first flop's QN also drives an inverter, and
# the second flop sits behind a clock gate on core_clk.
set level home_bank
set def [file join [file dirname [info script]] floorplan_scan_clock.def]
set expect scan
