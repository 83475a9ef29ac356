Top placement: the bands over the banks filled evenly
=====================================================

Run ``clean-signoff-7`` left the B0 and C0 tops failing sign-off's
electrical check on three pins over 100 ps at SS, each at the far end
of a crossing over a bank: ``u_merge1.receiver2324/A`` (105.7 ps) and
``u_merge0.receiver1858/A`` (101.0 ps), both chain crossings in the band
at 75.0 to 85.6 um, and ``bus_repeater4259/A`` (100.6 ps), a bus
crossing in the band at 106.7 to 117.2 um. Every run below is a working
build of the commit that holds this record; the partitions' databases
are byte for byte those of ``clean-signoff-7``.

Cause
-----

The B0 ECO's straight-track script printed, for each band over each
bank, how many crossings it laid out and how many of those over 40 ps
had neither neighbour track free. On the A0 top of ``clean-signoff-7``:

=======  ============================  ============================
Bank     Crossings in the six bands    Neither neighbour free
=======  ============================  ============================
u_bank0  98, 89, 120, 133, 92, 88      0, 0, 37, 79, 0, 0
u_bank1  95, 89, 118, 123, 91, 89      0, 0, 35, 47, 0, 0
u_bank2  92, 89, 116, 113, 90, 88      0, 0, 27, 20, 0, 0
=======  ============================  ============================

A band has 165 tracks, and the script keeps two clear at each edge. The
placement script dealt the response chain's 532 bits of each stage out
to the six bands in equal shares (89), but put each bus repeater (the
request, acknowledge, grant and scan nets that pass a bank's west side)
in the band row nearest its bank pin, and most of those pins lie in the
middle of the bank. Counted on the routed A0 top at each bank's middle,
the bus crossings over bank 0 were 3, 0, 26, 42, 1 and 3 in the six
bands (a count at one line, which misses the crossings that change
track there). With 120 to 133 crossings in a band, the
script could not give every slow crossing a free neighbour, and a
crossing between two others couples to both over the whole bank.

Change
------

``flow/visalia_cq/place.tcl`` now counts, before the chain is placed,
the bus crossings that each band of each bank will carry: for each net
that reaches a bank's west pins, or a merge stage, from another channel
or the west column, the band of the row nearest its pin, over each bank
between its pins (a port counts as the west column). The chain bits of
a stage are then dealt out, still in the order of their pins, in
quotas that fill the bands over the bank they cross to one level
together with those bus crossings, the rounding going to the largest
remainders. The bus repeaters stay where they were.

The placement log gives the quotas (bands from south to north):

=================================  ==========================
Stage (crossing)                   Chain bits in each band
=================================  ==========================
u_merge1 (over u_bank0)            95, 104, 73, 60, 100, 100
u_merge2 (over u_bank1)            95, 101, 72, 67, 99, 98
u_merge3 (over u_bank2)            95, 98, 71, 74, 97, 97
=================================  ==========================

Result
------

A0 top, the flow's own figures (setup WNS at SS, hold WNS at FF):

===================  ===================  ==============
Figure               clean-signoff-7      this run
===================  ===================  ==============
placed WNS           +140.2 ps            +85.3 ps
global-route WNS     +40.9 ps             +26.9 ps
routed WNS / hold    +62.5 / +7.7 ps      +37.2 / +9.7 ps
overflow, DRC        0, 0                 0, 0
standard cells       16,599               16,456
worst crossing slew  94.7 ps              97.1 ps
===================  ===================  ==============

The placed worst path is now in the west column
(``u_registers.winbase[21]`` to ``u_request.bank_credits[1][2]``, no
crossing); the routed worst is a post port into the post engine. The
last row is the flow's report of the slowest net crossing a bank,
extracted by the layout tool, against A0's 150 ps.

The straight-track script in the B0 ECO then found:

=======  ============================  ============================
Bank     Crossings in the six bands    Neither neighbour free
=======  ============================  ============================
u_bank0  104, 104, 104, 104, 103, 93   0, 2, 1, 0, 0, 0
u_bank1  101, 101, 101, 100, 101, 93   0, 0, 0, 0, 0, 0
u_bank2  98, 98, 98, 99, 98, 88        0, 0, 0, 0, 0, 0
=======  ============================  ============================

B0 ECO of the top (its report, on OpenROAD's extraction as sign-off
extracts):

=========================  ===================  ==============
Figure                     clean-signoff-7      this run
=========================  ===================  ==============
changed cells              485 of 16,599        283 of 16,456
                           (2.92%)              (1.72%)
worst slew                 105.7 ps             95.9 ps
pins over 100 ps           3                    0
setup WNS at SS            +59.0 ps             +40.0 ps
hold WNS at FF             +2.6 ps              +4.4 ps
=========================  ===================  ==============

The divisor of the change share in ``signoff/visalia_cq_b0.toml`` and
``signoff/visalia_cq_c0.toml`` is now 16,456, the standard cells of the
new routed A0 top.

Trial sign-off runs in the working build, without ``--record``: the B0
and C0 tops' runs had passed electrical and slack when they were
stopped by mistake before their DRC ended. The B0 top's worst pin was
``u_merge1.repeater511/A`` at 95.5 ps at SS (92.7 ps at TT and 93.0 ps
at FF), a chain repeater's input at the end of the jog that the mux
drives from its pin row to the repeater's band row. The A0 top's run
failed only levels, since the partitions' runs had been copied from
another build folder whose GDS files are not byte for byte these, and
record, which needs ``--record``; its first try had read a GDS left
from before the change and failed LVS.

The clean run ``clean-signoff-8`` (``runs/clean-signoff-8.rst``) then
gave SIGNOFF PASS on all nine configurations, the B0 and C0 tops'
worst transition at 95.5 ps.
