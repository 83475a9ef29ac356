# visalia_cq power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit's wire values give M8 and M9 no resistance, which stops the grid's drop analysis.
# They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Where the bank row lies
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "home_bank"} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set first_bank [lindex $banks 0]
set bank_left [expr {[[$first_bank getBBox] xMin] / double($dbu)}]
set bank_bottom [expr {[[$first_bank getBBox] yMin] / double($dbu)}]
set bank_period [expr {([[[lindex $banks 1] getBBox] xMin] - [[$first_bank getBBox] xMin]) / double($dbu)}]
set channel_middle [expr {$bank_left - $channel_width / 2}]

# Core grid
# Rails on M1 and M2 feed the top's cells in the west column, the channels and the north
# strip. The grid's pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps every 11 um, one pair in the middle of each channel. Over the partitions they stop
# at the partitions' own layers.
set m5_pitch [expr {$bank_period / 10}]
set m5_offset [expr {fmod($channel_middle - 0.156 - $core_left, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# M6 straps only at the heights of the banks' own M6 supply pins, so that they stay out of
# the reserved bands where the top's buses cross the banks and the channels.
set bank_master [$first_bank getMaster]
set power_straps {}
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend power_straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
if {[llength $power_straps] == 0} {
    error "the bank's abstract has no M6 supply pins"
}
set power_straps [lsort -integer -index 0 $power_straps]
lassign [lindex $power_straps 0] low high
set strap_width [expr {($high - $low) / double($dbu)}]
set strap_spacing 0.096
foreach strap $power_straps {
    lassign $strap low high
    add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $bank_period \
        -offset [expr {$bank_bottom + $low / double($dbu) - $core_bottom}] -number_of_straps 1
}

# M7 straps
# Wide pairs every 22 um over the banks and the west column, placed so that none falls into
# a channel, where M7 carries the buses down to the banks' pins. Each channel gets one narrow
# pair of its own for its merge stage and repeaters.
set m7_pitch [expr {$bank_period / 5}]
set m7_offset [expr {fmod($bank_left + 3.0 - $core_left, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch $bank_period \
    -offset [expr {fmod($channel_middle - 0.432 - $core_left, $bank_period)}]

# M8 and M9 carry the supplies over the whole die
# They carry nothing else, so they are dense. With M8 every 20 um and M9 every 22 um, each M7
# strap over a bank fed its M6 crossings over 10 um on either side of an M8 strap, and the
# partitions' 215 mW dropped 2.8% at the post engine and 2.0% at the banks. Halving both
# pitches shortens those M7 runs and doubles the feeds.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$m7_pitch / 2}] -offset [expr {$m7_offset + 4.0}]

# Vias above M6 take the cut pitches that the kit's rules need.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition grids
# The banks bring their supplies on M6 straps between the reserved bands, and the top's M7
# straps land on them. The post engine brings them on M5 straps, which the top's M6 straps
# cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {^home_bank$} -halo $macro_halo
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name post -voltage_domains CORE -macro -cells {^post_engine$} -halo $macro_halo
add_pdn_connect -grid post -layers {M5 M6}

# The core grid's M6 straps cross the post engine only at the banks' strap heights, which
# leave its north end and three band-wide gaps without a strap, and the engine dropped 2.1%
# there with the denser M8 and M9. It gets M6 pairs of its own over its whole height, between
# the core's, and each lands on the engine's M5 straps and the top's M7.
add_pdn_stripe -grid post -layer M6 -width 0.288 -spacing 0.096 -pitch 3.24 -offset 1.62
add_pdn_stripe -grid post -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_connect -grid post -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid post -layers {M7 M8}

pdngen

check_supplies 1
