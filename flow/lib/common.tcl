# Kit, corners and design loading shared by every level and stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set pnr_dir $::env(PNR_DIR)
set level $::env(LEVEL)

set_thread_count 4

# Technology and cells
set threshold_flavors {R L SL}
set threshold_names {R RVT L LVT SL SLVT}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# Hardened partitions of the level
# Their views come from the placed abstracts, or from the routed hand-off once it exists
# (PARTITION_VIEWS=handoff).
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
    set partitions $::env(PARTITIONS)
}
set partition_views abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
proc abstract_path {partition file} {
    return $::env(BUILD_DIR)/$partition/$::partition_views/$file
}
foreach partition $partitions {
    read_lef [abstract_path $partition $partition.lef]
}

# Corners
# The macros have one view only, so it is read at both corners. A session that writes a
# partition's timing view loads one corner alone (CORNERS).
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach flavor $threshold_flavors {
        set vt [dict get $threshold_names $flavor]
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
    foreach partition $partitions {
        read_liberty -corner $corner [abstract_path $partition $partition.$corner.lib]
    }
}

# Cells the resizer must not pick
# SLVT is barred from repair because the specification caps it at a quarter of the cells, and
# unbarred the repair of one placement took it to over half. Synthesis alone spends it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

proc stage_path {stage ext} {
    return $::pnr_dir/$stage.$ext
}

# Netlist or the previous stage
proc load_design {previous} {
    if {$previous eq ""} {
        read_verilog $::env(NETLIST)
        link_design $::level
    } else {
        read_db [stage_path $previous odb]
    }
    source $::platform/setRC.tcl
    if {[info exists ::estimate_layers]} {
        set_wire_rc -signal -layers $::estimate_layers
    }
}

proc save_stage {stage} {
    write_db [stage_path $stage odb]
    write_def [stage_path $stage def]
}

proc level_script {name} {
    return $::env(FLOW_DIR)/$::level/$name.tcl
}
