# A chain from scan_in[0] that stops at a flop instead of reaching scan_out[0], and a plain flop left unswapped.
set level home_bank
set def [file join [file dirname [info script]] floorplan_scan_chain.def]
set expect scan
