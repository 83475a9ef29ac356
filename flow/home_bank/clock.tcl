# Clock tree

source $::env(FLOW_DIR)/lib/clock.tcl
