# post_engine settings

# Outline
# The engine fills the north part of the top's west column. The width follows the column. The
# height gives 55% utilization once routed: the tree, repair and hold padding add about 4.7
# points after placement, and the routed engine of the 82.6 um outline held 3,023 um2 of cells
# and macros. 3,023 / 0.55 over a 62.84 um wide core is 87.48 um of core height (324 rows).
set die_width 65.0
set die_height 89.64
set core_margin 1.08
set target_utilization 0.55

# Routing
set bottom_layer M2
set top_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set spine_bands 0

# Keep-outs
set macro_halo 2.0
set pin_whitespace 5.0
set pin_whitespace_density 40

# Macros and their allowed orientations (signal pins on the west edge)
set macro_orients {
    fakeregfile_128x64 {R0 MX}
}

# Placement
set place_density 0.65

# Flops kept off the scan chains
# Synthesis flattens the hierarchy, so the synchronizers are found by their instance names.
# Every sync_2ff and reset_sync instance carries "sync" in its name, and their flops are
# stage1 and stage2.
set scan_exclude {*sync_2ff* *reset_sync* *sync.stage1* *sync.stage2*}

# Scan chains and port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree and repair
# Port registers must stay within 30 ps of the mean arrival. Hold at the macros' pins is
# repaired with the later stepping's 10 ps of uncertainty, because buffers are hardest to add
# there later. Elsewhere the constraints' 5 ps holds, since a margin on the port paths would
# come out of their setup.
set clock_max_skew 40
set macro_hold_uncertainty 10

# The register files' clock pins load a leaf-sized buffer to 105 ps of slew at SS. The clock tree
# is frozen at B0, whose limit is 100 ps, so these buffers are sized up already here.
set macro_clock_buffer BUFx8_ASAP7_75t_R

# The kit's delay cells are barred with the other xp cells, but they pad hold in a quarter of
# the area of buffers, so hold repair alone may use them (RVT and LVT).
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# A last hold pad is one HB1xp67, which adds about 13 ps at FF and up to 40 ps at SS behind a
# slow edge, so it goes only where setup has that and 10 ps more.
set hold_pad_cell HB1xp67_ASAP7_75t_R
set hold_pad_setup_cost 50

# Routing and fill
set route_time_limit 3600
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
