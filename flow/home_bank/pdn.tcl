# home_bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows and M5 straps run the full height. The M6 straps are the
# bank's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps between the spine bands
# Every gap between bands, and the strips south of the first and north of the last, is filled
# with strap pairs from one band edge to the other. The outer pairs hug the bands, so that a
# macro under a band is fed over its M5 straps from both sides, at most half a band away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set slice [expr {$die_height / $spine_bands}]
set strap_width 0.288
set strap_spacing 0.096
set pair_height [expr {2 * $strap_width + $strap_spacing}]
# The pair next to a band's upper edge lost its VSS strap, without a warning, at 0.2 um from
# the band, so the straps keep 0.3 um.
set band_clearance 0.3
set strap_pair_pitch 3.24
for {set gap 0} {$gap <= $spine_bands} {incr gap} {
    if {$gap == 0} {
        set low [expr {$core_bottom + $band_clearance}]
    } else {
        set low [expr {($gap - 0.5) * $slice + $spine_band_height / 2 + $band_clearance}]
    }
    if {$gap == $spine_bands} {
        set high [expr {$core_top - $band_clearance}]
    } else {
        set high [expr {($gap + 0.5) * $slice - $spine_band_height / 2 - $band_clearance}]
    }
    set span [expr {$high - $low - $pair_height}]
    set pairs [expr {int($span / $strap_pair_pitch) + 1}]
    set pitch [expr {floor($span / ($pairs - 1) / 0.064) * 0.064}]
    add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $pitch \
        -offset [expr {$low - $core_bottom}] -number_of_straps $pairs
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The macros bring their supplies on M4 strips across their full width. Each draws about 5 mW,
# nearly all of the bank's power, so their own M5 straps stand close and wide, with a via onto
# every strip they cross and onto every M6 strap above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.864 -offset 0.5
# The macros have no layout, so the M4 of a via onto a strip stands alone in the GDS. The wide
# via rule fills the 96 nm strip, and M4 may not be an even multiple of 24 nm tall, so these
# vias are kept to one row of two cuts, whose M4 is 24 nm tall.
add_pdn_connect -grid macros -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns 2
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies 1
