# Fill, supplies and the final views of the routed design

source $::env(FLOW_DIR)/lib/stages.tcl
set reports $pnr_dir/reports

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies 0

# The extractor drops the router's patches, so everything is written before it runs.
save_stage final
write_verilog $pnr_dir/final.v
set stage_saved 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints_after_tree
stage_reports final
