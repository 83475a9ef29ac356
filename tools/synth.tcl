# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL OUT_DIR
lassign $argv level out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
set partitions {home_bank post_engine}

set_thread_count 4

# Libraries
# RVT comes first and sets the units. The macro views come last.
foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
flow_source $platform/setRC.tcl

# Cells left out
# Only rising flops with a scan twin are allowed (DFFHQNx1 to x3 become
# SDFHx1 to x3 after the floorplan). The asynchronous DFFASRHQNx1 stays
# usable for the reset synchronizers, which are kept off the chains.
# Scan flops come in later, and the fractional sizes are barred as in the
# kit's own flow. Clock gating is not inferred, so the only clock gates are
# those that the RTL places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# Sources
set sources [list rtl/common/visalia_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
set source_dirs [expr {$level eq "visalia_cq" ? [concat top $partitions] : [list $level]}]
foreach dir $source_dirs {
    lappend sources {*}[lsort [glob -nocomplain rtl/$dir/*.sv]]
}
if {$level eq "visalia_cq"} {
    foreach partition $partitions {
        read_rtl -blackbox $partition
    }
}
read_rtl -top $level {*}$sources

# Resets and registers
if {$level eq "visalia_cq"} {
    set_reset_inputs {core_rst_n hresetn}
} else {
    set_reset_inputs {rst_n}
}

# Every register of the RTL keeps its name and its polarity, so that the
# equivalence and RTL checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Merge stages of the response chain
# Each stage stays a module of its own, so that its muxes can be fenced into the channel west
# of its bank. Flattened, the four stages were folded into mixed gates that tied the channels
# together with extra crossings of the bank row.
if {$level eq "visalia_cq"} {
    set_keep_hierarchy return_merge
}

link_design $level

# An always-enabled clock gate would otherwise be folded away.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff sdc/$level.func.sdc

# Port budgets count from the registers' mean clock arrival, so the
# estimated tree must not shift them. A zero latency stops that estimate.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/$level.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 10 -fields {slew cap fanout} > $out_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.txt

# Cell counts
# Standard cells are counted apart from the macros and the partitions.
set cells 0
set sequential 0
set clock_gates 0
set buffers 0
set inverters 0
set slvt 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set blocks 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $partitions} {
        incr blocks
    } elseif {$master in $macro_masters} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + [get_property $cell area]}]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            incr sequential
        } elseif {[string match ICG* $master]} {
            incr clock_gates
        } elseif {[get_property $cell is_buffer]} {
            incr buffers
        } elseif {[get_property $cell is_inverter]} {
            incr inverters
        }
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts [format "%-16s %s" level $level]
puts $counts [format "%-16s %d" cells $cells]
puts $counts [format "%-16s %d" sequential $sequential]
puts $counts [format "%-16s %d" clock_gates $clock_gates]
puts $counts [format "%-16s %d" buffers $buffers]
puts $counts [format "%-16s %d" inverters $inverters]
puts $counts [format "%-16s %d" slvt $slvt]
puts $counts [format "%-16s %.1f" slvt_percent [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $counts [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $counts [format "%-16s %d" macros $macros]
puts $counts [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $counts [format "%-16s %d" partitions $blocks]
close $counts
