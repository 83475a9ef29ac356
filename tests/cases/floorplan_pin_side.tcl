# A return data pin on the north edge.
set level home_bank
set def [file join [file dirname [info script]] floorplan_pin_side.def]
set expect pin_sides
