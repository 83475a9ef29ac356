# HRESP leaves its flop without the force that hresetn holds low
s/assign ahb_hresp = response && hresetn;/assign ahb_hresp = response;/
