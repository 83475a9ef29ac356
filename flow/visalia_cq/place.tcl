# visalia_cq placement

source $::env(FLOW_DIR)/lib/place.tcl
