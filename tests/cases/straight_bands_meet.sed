# A stray piece of n_straight on the track that n_swap_b runs on: the check must find two nets
# that meet on one M6 track.
/^lappend straight_nets \[list {n_straight}/a\    path M6 {12000 3472} {13000 3472}
