# DEF components, power wires and hold cells, read as text so that several layouts fit one session

proc stop {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc need_file {path what} {
    if {![file exists $path]} {
        stop "$what $path is missing"
    }
}

# Units per micron and, for each component, its master, origin and orientation
proc read_components {path} {
    need_file $path "DEF"
    set channel [open $path]
    set units 0
    set components [dict create]
    set inside 0
    set statement ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line - units
            if {[regexp {^\s*COMPONENTS\s} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END COMPONENTS} $line]} {
            set inside 2
            break
        }
        append statement " " $line
        if {[string first ";" $line] < 0} continue
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement - name master]} {
            set x -
            set y -
            set orient -
            regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement - x y orient
            dict set components $name [list $master $x $y $orient]
        }
        set statement ""
    }
    close $channel
    if {$inside != 2 || !$units} {
        stop "$path has no complete COMPONENTS section or no units"
    }
    return [dict create units $units components $components]
}

# Every shape and via of the special nets, one item each, sorted
proc read_special_wires {path} {
    need_file $path "DEF"
    set channel [open $path]
    set wires {}
    set inside 0
    set net ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*SPECIALNETS\s} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END SPECIALNETS} $line]} {
            set inside 2
            break
        }
        set item [string trim [regsub -all {\s+} $line " "]]
        if {[regexp {^- (\S+)} $item - net]} {
            lappend wires "$net $item"
            continue
        }
        regsub {^(\+ ROUTED|\+ FIXED|\+ COVER|NEW) } $item "" item
        regsub { ;$} $item "" item
        if {$item ne "" && $item ne ";"} {
            lappend wires "$net $item"
        }
    }
    close $channel
    if {$inside != 2} {
        stop "$path has no SPECIALNETS section"
    }
    return [lsort $wires]
}

# Standard cells that count toward a level: neither blocks nor fill nor taps
proc standard_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stop "master $name is in no LEF read"
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return ""
    }
    return $master
}

proc master_area {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Hold cells of a routed level
# A hold cell is any instance that a hold step added (present after it, absent before it) and
# that the final layout still holds, whatever its name. Each step's DEFs must have been written
# after the stage database that the step starts from and before the final DEF, or they belong
# to another build. The stage database of each step precedes it in the list.
set hold_steps {clock stitch groute clock route groute pads groute}

proc hold_cells {hold_dir final_def final_components} {
    set stage_dir [file dirname $hold_dir]
    set final_time [file mtime $final_def]
    set cells [dict create]
    set steps {}
    foreach {step stage} $::hold_steps {
        set database $stage_dir/$stage.odb
        need_file $database "stage database"
        foreach side {before after} {
            set snapshot $hold_dir/$step.$side.def
            need_file $snapshot "hold snapshot"
            if {[file mtime $snapshot] < [file mtime $database]} {
                stop "hold snapshot $snapshot is older than $database, so it comes from an earlier build"
            }
            if {[file mtime $snapshot] > $final_time} {
                stop "hold snapshot $snapshot is newer than $final_def, so it comes from a later build"
            }
        }
        set before [dict get [read_components $hold_dir/$step.before.def] components]
        set after [dict get [read_components $hold_dir/$step.after.def] components]
        set added 0
        set kept 0
        dict for {name place} $after {
            if {[dict exists $before $name]} continue
            incr added
            if {![dict exists $final_components $name] || [dict exists $cells $name]} continue
            set master [standard_master [lindex [dict get $final_components $name] 0]]
            if {$master eq ""} continue
            incr kept
            dict set cells $name [master_area $master]
        }
        lappend steps $step $added $kept
    }
    return [list $cells $steps]
}
