# Banks 0 and 1 swapped, so bank 0 is not next to the west column.
set level visalia_cq
set def [file join [file dirname [info script]] floorplan_top_partitions.def]
set lefs [list [file join [file dirname [info script]] floorplan_top_partitions.lef]]
set expect partitions
