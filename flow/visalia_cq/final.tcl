# visalia_cq fill and final views, and the slew of the nets that cross a bank

source $::env(FLOW_DIR)/lib/final.tcl

# Nets over the bank row
# A net crosses a bank when its pins lie on both sides of it, in the bands over the bank or in
# the north strip above it. Their drivers are sized for the later stepping's 100 ps, so the
# report gives the worst slew on them, which is at SS, against both limits.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "home_bank"} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box xMax]]
    }
}

set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] < 2} continue
    set left inf
    set right -inf
    foreach iterm $pins {
        set box [$iterm getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    foreach bank $banks {
        lassign $bank bank_left bank_right
        if {$left < $bank_left && $right > $bank_right} {
            lappend crossing $net
            break
        }
    }
}

set worst 0.0
set worst_pin ""
set over_plan 0
set over_limit 0
foreach net $crossing {
    set net_slew 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $net_slew} {
            set net_slew $slew
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$net_slew > 100.0} {
        incr over_plan
    }
    if {$net_slew > 150.0} {
        incr over_limit
    }
}
set out [open $reports/bank_crossing_slew.rpt w]
puts $out "nets crossing a bank       [llength $crossing]"
puts $out [format "worst slew                 %.1f ps at %s" $worst $worst_pin]
puts $out "nets over 100 ps           $over_plan"
puts $out "nets over 150 ps           $over_limit"
close $out
puts [read [open $reports/bank_crossing_slew.rpt]]
