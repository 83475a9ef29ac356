# post_engine settings

# Outline
# The engine fills the north part of the top's west column. The width follows the column. The
# height gives 55% utilization: the first placement used 2,775 um2 of cells and macros, and
# 2,775 / 0.55 over a 62.84 um wide core is 80.4 um of core height.
set die_width 65.0
set die_height 82.6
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
