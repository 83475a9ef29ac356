# A line SRAM turned to face east, away from the logic.
set level home_bank
set def [file join [file dirname [info script]] floorplan_sram_east.def]
set expect macro_orientation
