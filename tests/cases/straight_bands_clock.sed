# The clock net rewritten: the check must refuse it.
$a\lappend straight_nets [list {clk_pass} straight {\n    path M6 {5000 5136} {35000 5136}\n}]
