# Bank 1 moved east, which widens the channel west of it past the limit.
set level visalia_cq
set def [file join [file dirname [info script]] floorplan_top_channels.def]
set lefs [list [file join [file dirname [info script]] floorplan_top_partitions.lef]]
set expect channels
