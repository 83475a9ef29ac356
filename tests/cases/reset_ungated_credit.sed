# The RXREQ credit leaves its flop without the gate that core_rst_n holds low.
s/assign chi_rxreq_lcrdv = rxreq_lcrdv && rst_n;/assign chi_rxreq_lcrdv = rxreq_lcrdv;/
