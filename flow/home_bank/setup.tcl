# home_bank settings

# Outline
# The height follows from the top's 2.5:1 outline. The width gives 52% utilization of cells and
# macros over the core and is set from the placed cell area.
set die_width 100.0
set die_height 190.0
set core_margin 1.08
set target_utilization 0.52

# Routing
set bottom_layer M2
set top_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Spine reservation over the bank
# A third of M6 is left to the top as six bands of 165 tracks (64 nm pitch), centred in
# six equal slices of the height, with the bank's own M6 straps between them.
set spine_bands 6
set spine_band_height [expr {165 * 0.064}]

# Keep-outs
set macro_halo 2.0
set pin_whitespace 5.0
set pin_whitespace_density 40

# Macros and their allowed orientations (signal pins on the west edge)
set macro_orients {
    fakeram_256x128 {R0 MX}
    fakeregfile_128x64 {R0 MX}
    fakeregfile_32x46 {R0 MX}
    fakeregfile_64x64 {R0 MX}
}

# Placement
set place_density 0.60

# Flops kept off the scan chains
# Synthesis flattens the hierarchy, so the synchronizers are found by their instance names.
# Every sync_2ff and reset_sync instance carries "sync" in its name, and their flops are
# stage1 and stage2.
set scan_exclude {*sync_2ff* *reset_sync* *sync.stage1* *sync.stage2*}
