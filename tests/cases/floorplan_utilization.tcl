# Nothing but the macros in the bank's outline.
set level home_bank
set def [file join [file dirname [info script]] floorplan_utilization.def]
set expect utilization
