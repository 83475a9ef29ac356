# post_engine placement

source $::env(FLOW_DIR)/lib/place.tcl
