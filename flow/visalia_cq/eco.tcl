# visalia_cq B0 ECO settings

# Shares of the change limit by step, in percent of A0's standard cells
# The crossings over the banks take most of it for slew, where each needs a faster or larger
# driver.
set eco_step_percent {slew 3.5 hold 0.5 setup 1.0}
set eco_rounds 4

# A resized A0 cell may move this far, in um
set move_bound 1

# Margins kept over the B0 limits: percent of the slew limit, and ps of hold and setup slack.
# Flavor swaps on the nets that A0 keeps from repair aim further under the slew limit.
set eco_slew_margin 3
set eco_kept_margin 10
set eco_hold_margin 2
set eco_setup_margin 5

# Flavors that threshold swaps may take
set swap_flavors {L SL}

# The crossings over the banks are laid out again on straight tracks in the first round, which
# takes the place of routing kept nets again with more spacing. A kept net still over the slew
# target in a later round is buffered halfway with this cell, where that point is not over a
# block.
set straight_block home_bank
set midway_buffer BUFx12f_ASAP7_75t_R

# A net still over the slew target after repair gets this buffer beside its driver, on the
# nearest free site within driver_reach um of the driver's pin
set driver_buffer BUFx6f_ASAP7_75t_R
set driver_reach 8
