# Settings that route the bank to M7 and a DEF without the spine bands.
set level home_bank
set def [file join [file dirname [info script]] floorplan_layers.def]
set expect routing_layers
set settings_override {top_layer M7}
