# B0 stepping, read after a level's A0 mode file
# The revised guidance takes 10 ps of hold uncertainty on every clock and a 100 ps transition
# limit on every net. Everything else stays as at A0.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
