# home_bank C0 ECO settings

# The clock gates of the new stale-flag registers take this size
set new_clock_gate ICGx5_ASAP7_75t_R
