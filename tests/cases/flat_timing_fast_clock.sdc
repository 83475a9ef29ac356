# The bank's functional constraints with 400 ps of setup uncertainty, which no path can meet.
source [file join [file dirname [info script]] .. .. sdc home_bank.func.sdc]
set_clock_uncertainty -setup 400 [get_clocks core_clk]
