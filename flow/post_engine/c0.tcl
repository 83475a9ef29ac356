# post_engine C0 ECO settings

# The C0 netlist brings no new clock gates here, so this size serves none.
set new_clock_gate ICGx1_ASAP7_75t_R
