# home_bank C0 ECO settings

# The clock gates of the new stale-flag registers take this size. On the rebuilt B0 bank each
# gate's 16 flags spread over up to 34 x 29 um, and behind ICGx5 the worst group's clock pins
# read 67.3 ps at TT against sign-off's 60 ps; ICGx8DC drives 46 fF in 86 ps at SS, where
# ICGx5 takes 139 ps.
set new_clock_gate ICGx8DC_ASAP7_75t_R

# The update leaves repair to the B0 repair rounds. Its own repair times the new flags on the
# clocks of their gates before c0_update.tcl places those gates (one leaf, 280 ps of clock
# slew), and spent 412 buffers and 203 resizes on paths that the placed gates no longer have;
# without it the bank's change share fell from 8.74% to 7.34% (runs/c0-netlist-update.rst).
set update_repair 0

# The flags drive their next-state gate and a select gate across the flag block. At x1, 60 of
# them needed a buffer in the repair rounds. The new flops take the scan twin of this drive.
set new_flop DFFHQNx3_ASAP7_75t_R

# Nets with many new loads (the bank reset into 256 next-state gates, the decodes, the select's
# line bits) are repaired first at 300 and 150 ps, since the nets behind them inherit their
# slew. Without this the first repair round buffered 183 nets, 171 of them with four loads or
# fewer, and setup needed 162 B0 cells swapped; with it, 71 nets and 70 B0 cells.
set update_slew_steps {300 150}

# scan_en of the new flops: one leaf buffer for each run of this many along their chain order
set scan_leaf_buffer BUFx12f_ASAP7_75t_R
set scan_leaf_loads 40

# The new cells are sized for timing around the slew repair (c0_update.tcl). On the bank the
# new logic is split around the parked-read SRAM column, and with the synthesized drives the
# first repair round met -332.5 ps and 1,301 slew misses.
set update_sizing 1
