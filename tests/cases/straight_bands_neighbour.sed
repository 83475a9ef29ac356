# A piece of n_left on the track next to n_hot at the block's middle: the check must find n_hot
# with a neighbour.
/^lappend straight_nets \[list {n_left}/a\    path M6 {19000 4432} {21000 4432}
