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

# Scan chains and port buffers
# The write data pins have 20 to 35 ps of setup at SS. LVT buys about 9 ps of it in the port
# buffer and 10 ps in the flop for about 3 ps of hold at FF each, where a pad gives back only
# one ps of hold for two of setup.
set port_buffer BUFx2_ASAP7_75t_L
set keep_port_buffers 1
set port_register_flavor L

# Clock tree and repair
# Port registers must stay within 30 ps of the mean arrival. Hold at the macros' pins and at
# the port registers is repaired with the later stepping's 10 ps of uncertainty, because
# buffers are hardest to add there later. On the write data pins the B0 ECO found no setup
# left for pads (RSZ-0064 on about 55 ends). Elsewhere the constraints' 5 ps holds.
set clock_max_skew 40
set macro_hold_uncertainty 10
set port_hold_uncertainty 10

# The kit's delay cells are barred with the other xp cells, but they pad hold in a quarter of
# the area of buffers, so hold repair alone may use them (RVT and LVT).
set hold_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# Hold repair before routing works on estimated wires, which overstated the hold that the
# write data pin paths need at FF by about 10 ps. The delay cells it chose there took all of
# their setup at SS, so repair now keeps 20 ps of setup at every end, and aims 5 ps past the
# hold check to make up for the smaller pads.
set hold_setup_margin 20
set hold_margin 5

# A last hold pad is one LVT HB1xp67, which adds about 9 ps at FF and costs about 20 ps at SS,
# so it goes only where setup has that and 10 ps more. The write data pins keep 20 to 35 ps of
# setup, which the RVT cell's 46 ps would overrun.
set hold_pad_cell HB1xp67_ASAP7_75t_L
set hold_pad_setup_cost 30

# Routing and fill
set route_time_limit 3600
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
