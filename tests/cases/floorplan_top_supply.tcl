# A top supply strap on M6 over a bank, where the reserved bands lie.
set level visalia_cq
set def [file join [file dirname [info script]] floorplan_top_supply.def]
set lefs [list [file join [file dirname [info script]] floorplan_top_partitions.lef]]
set expect routing_layers
