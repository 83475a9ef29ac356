# HREADYOUT leaves its flop without the force that hresetn holds high
s/assign ahb_hreadyout = ready || !hresetn;/assign ahb_hreadyout = ready;/
