Top placement: merge muxes at the return pins
=============================================

After the merge stages were kept apart, the placement met at SS but the
global routes did not (-211.4 ps). Each stage's muxes had gathered at
the two ends of its channel, so most bits jogged up to 90 um in the
channel and many crossed the banks through the north strip.

First attempt
-------------

The placement script now puts every mux on the east side of its
channel, in the row of the bank pin that feeds it, and holds it there
through global placement. The first version looked the rows up by their
index in the block's row list, but the rows are cut at every block, so
the heights came out about five times too small and every mux landed in
the bottom 40 um of its channel. Global route then overflowed on 9,186
edges, and the worst slack on the routes was -1,124.2 ps (report lines in
``tools/log-excerpts/top-mux-rows-index.txt``).

The overflow lay over banks 0 to 2 (4,552, 1,994 and 2,208 tracks),
where bands 0 to 2 carried 165 to 177 wires each and 250 more wires ran
on M2 and M4 where no horizontal layer is open.

Rows by height
--------------

With the rows looked up by height, each mux stands within a row of its
pin. Global route had no overflow, and the worst path on the routes
(-69.7 ps) showed the next fault. Chain bits with low pins ran along the
1 um core margin under the banks, on M2, from channel 3 to channel 0,
because that margin is open on every layer. The floorplan now closes the
margin under the bank row to signals (M2 to M7, from the die edge to
36 nm under the first row's rail, so that the grid keeps its vias).

Result
------

=========================  ============  ============  ============
Figure                     merge stages  rows by       margin
                           kept apart    height        closed
=========================  ============  ============  ============
placed WNS at SS           +107.1 ps     +68.2 ps      +112.1 ps
WNS on global routes       -211.4 ps     -69.7 ps      -58.3 ps
TNS on global routes       -12,631 ps    -79.5 ps      -226.1 ps
global route overflow      0             0             0
slew violations (placed)   964           196           266
=========================  ============  ============  ============

The worst path on the routes now ran from the select flop of stage 3
through all four muxes. Every crossing carried three small buffers that
repair had meant to stand over a bank and that legalization had moved
to the top of the channel and into the north strip, so each crossing
took 240 to 270 ps from mux to mux. This is taken up in *Top placement: chain repeaters*.
