# home_bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. M5 straps run the full height. M6 straps, which are the
# bank's supply pins, stand only between the spine bands, four pairs in each gap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set slice [expr {$die_height / $spine_bands}]
set strap_pitch 5.4
set strap_pairs 4
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
for {set gap 0} {$gap <= $spine_bands} {incr gap} {
    set low [expr {$gap == 0 ? 0.0 : ($gap - 0.5) * $slice + $spine_band_height / 2}]
    set high [expr {$gap == $spine_bands ? $die_height : ($gap + 0.5) * $slice - $spine_band_height / 2}]
    set pairs [expr {min($strap_pairs, int(($high - $low - 1.0) / $strap_pitch))}]
    set start [expr {($low + $high) / 2 - ($pairs - 1) * $strap_pitch / 2 - 0.24}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
        -offset [expr {$start - $core_bottom}] -number_of_straps $pairs
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The macros bring their supplies on M4, which the M5 straps above them reach.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies 1
