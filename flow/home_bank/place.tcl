# home_bank placement

source $::env(FLOW_DIR)/lib/place.tcl
