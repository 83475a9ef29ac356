# A flop placed against the pins of a line SRAM.
set level home_bank
set def [file join [file dirname [info script]] floorplan_keepout.def]
set expect keepout
