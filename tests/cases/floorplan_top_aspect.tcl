# A die taller than the 2.5:1 outline.
set level visalia_cq
set def [file join [file dirname [info script]] floorplan_top_aspect.def]
set lefs [list [file join [file dirname [info script]] floorplan_top_partitions.lef]]
set expect aspect_ratio
