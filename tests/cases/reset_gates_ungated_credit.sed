# The NOR that drives the RXREQ credit port gets a low input in place of the inverted core reset.
/^ *\.B(.*),$/{
N
s/^\( *\.B(\)[^)]*\(),\n *\.Y(chi_rxreq_lcrdv_buffered));\)$/\11'b0\2/
}
