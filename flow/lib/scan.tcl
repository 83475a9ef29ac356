# Scan flop swap
# Every plain flop becomes its scan twin of the same drive and threshold, with SE on scan_en.
# Synchronizer flops keep their plain cell and stay off the chains. SI stays open until the
# chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $level"
}

proc module_path {inst} {
    set module [$inst getModule]
    set path {}
    while {$module ne "NULL" && [$module getModInst] ne "NULL"} {
        lappend path [[$module getModInst] getName] [$module getName]
        set module [[$module getModInst] getParent]
    }
    return [join $path /]
}

proc excluded {inst patterns} {
    set names [list [$inst getName] [module_path $inst]]
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavor]} {
        if {[regexp {^(DFF|SDF)} $master] && ![string match SDF* $master] && ![excluded $inst $scan_exclude]} {
            lappend missing "[$inst getName] ($master)"
        }
        continue
    }
    if {[excluded $inst $scan_exclude]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        lappend missing "[$inst getName] ($master)"
        continue
    }

    # Replace the cell under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

foreach name [lrange $missing 0 19] {
    puts "flop without scan twin: $name"
}
if {[llength $missing]} {
    error "[llength $missing] flops have no scan twin"
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
    puts "  kept off the chains: $name"
}

global_connect
check_supplies 1
