# One stage of one level: load, run the level's script, save

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source [level_script setup]

set stage $::env(STAGE)
set previous [dict get {
    floorplan "" pdn floorplan scan pdn place scan
    stitch place clock stitch groute clock route groute final route
} $stage]
load_design $previous
read_sdc_strict $::env(SDC)

if {[file exists [level_script $stage]]} {
    source [level_script $stage]
} else {
    source $::env(FLOW_DIR)/lib/$stage.tcl
}
# A stage that extracts parasitics saves its database itself beforehand.
if {![info exists stage_saved]} {
    save_stage $stage
}
