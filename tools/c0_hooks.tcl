# Steps of the C0 netlist update that use the layout tool's own commands

# A routed design takes on a new netlist: cells and wires that still serve stay, new cells are
# placed near their loads and routed globally, and with repair set, repaired before that
proc take_netlist {sdc netlist repair} {
    set options {}
    if {!$repair} {
        lappend options -skip_repair
    }
    update_layout -sdc $sdc -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] {*}$options $netlist
}

# Sizes every cell that is not dont_touch for timing on the present placement, with no buffers
proc size_cells_only {} {
    size_placement -skip_buffering
}
