# Bad layouts for the flow's macro and supply checks: each must stop the flow

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
read_db [stage_path place odb]

proc expect_failure {label script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "detected: $label: $message"
        return
    }
    puts "not detected: $label"
    exit 1
}

# clean layout first
check_macros $macro_orients $macro_halo
check_supplies 0

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}

# macro turned so that its pins face east
set sram [lindex $srams 0]
set origin [$sram getOrigin]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
expect_failure "macro orientation" {check_macros $macro_orients $macro_halo}
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setOrigin {*}$origin
$sram setPlacementStatus FIRM

# macro moved onto its neighbour
set other [[lindex $srams 1] getOrigin]
$sram setPlacementStatus PLACED
$sram setOrigin {*}$other
$sram setPlacementStatus FIRM
expect_failure "overlapping macros" {check_macros $macro_orients $macro_halo}
$sram setPlacementStatus PLACED
$sram setOrigin {*}$origin
$sram setPlacementStatus FIRM

# one cell's supply pin left open
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            break
        }
    }
    break
}
expect_failure "open supply pin" {check_supplies 0}

puts "every bad layout was caught"
