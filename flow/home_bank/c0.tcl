# home_bank C0 ECO settings

# The clock gates of the new stale-flag registers take this size
set new_clock_gate ICGx5_ASAP7_75t_R

# The update leaves repair to the B0 repair rounds. Its own repair times the new flags on the
# clocks of their gates before c0_update.tcl places those gates (one leaf, 280 ps of clock
# slew), and spent 412 buffers and 203 resizes on paths that the placed gates no longer have;
# without it the bank's change share fell from 8.74% to 7.34% (runs/c0-netlist-update.rst).
set update_repair 0
