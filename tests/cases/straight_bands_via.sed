# One via of n_swap_b's jog taken out: the check must find a jog without a via at an end.
/^lappend straight_nets \[list {n_swap_b}/,/^}\]/{/via M6 {12560 3472} VIA67/d}
