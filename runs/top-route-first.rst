Top level: first routes and sign-off runs
=========================================

The top was placed again on the partitions' routed hand-off views (LEF,
and Liberty at SS and FF from their final databases) instead of the
placed abstracts, and taken through scan stitching, the clock trees,
global and detailed routing, fill and GDS, with both partitions' GDS
merged into their cells. A whole sign-off run was made on that layout
(run top-route-first), and a second one, with ``--record``, after the
post engine's clock pin was moved one stage up its branch (run
top-post-clock). The partitions' hand-off views were rebuilt by their
own flow between the two runs (new bank grid, port windows), and the top
RTL gained assertions, so the second run also stands on those.

Sign-off reads a typical view of each partition, which the hand-off does
not carry. ``make route-visalia_cq`` writes one from each partition's
final database into ``build/visalia_cq/views/``.

Every stage of the top takes under half a minute on four threads except
detailed routing (10 s to a minute), so the top goes from netlist to GDS
in one and a half to two and a half minutes. A whole sign-off run of the
top took 33 to 38 minutes, most of them in the DRC deck.

Stages
------

Figures from the flow's own reports, second run. Setup is at SS and hold
at FF. Placement has ideal clocks. Routed figures use the flow's
extraction.

=========  ========  ======  ===========  ===========  ===========  ================
Stage      Run time  Cells   Setup WNS    Hold WNS     Hold TNS     Note
=========  ========  ======  ===========  ===========  ===========  ================
place      16 s      13,105  +103.5 ps    --           --
stitch     1 s       --      --           --           --           three top chains
clock      6 s       13,704  +48.0 ps     -1.2 ps      -2.3 ps
groute     7 s       14,294  +31.6 ps     -9.1 ps      -919.4 ps    no overflow
route      9 s       14,294  +2.0 ps      -4.1 ps      -60.9 ps     no router marker
final      3 s       14,294  +2.0 ps      -4.1 ps      -60.9 ps     fill, GDS merge
=========  ========  ======  ===========  ===========  ===========  ================

Setup TNS is 0 at every stage. The first run's route stage took 59 s
while the sign-off deck of another level shared the machine, and ended at
+83.2 ps and -13.3 ps (hold TNS -3,017.9 ps).

Scan
----

The top's own chains are stitched by location from the south edge. Chain
20 takes the west part of the column out and back. Chain 21 goes north
through the rest of the column, east along the lower half of the north
strip and west along its upper half, and comes back down. Chain 22 holds
the hclk flops:

=====  ========  =====  ================================================
Chain  Clock     Flops  Region
=====  ========  =====  ================================================
20     core_clk  879    west column, west part
21     core_clk  879    west column, east part, north strip, channels
22     hclk      126    west column
=====  ========  =====  ================================================

The synchronizers' ten flops stay off the chains. Chains 0 to 19 run from
the top's ports into the partitions through wire and repeaters alone, and
the stitch stage stops if any other cell stands on them. The 147 ports
that meet logic get a BUFx2 at the pin, kept through every repair.

Clock trees
-----------

``core_clk`` and ``hclk`` get a tree each from their own port. The tree
builder takes each partition's insertion delay from its timing view
(``max_clock_tree_path``, 268 to 276 ps in the bank and 303 to 337 ps in
the post engine at SS) and delays the top's registers to meet the
partitions' flops. On the first run's final database at SS, the
partitions' clock pins see 427 to 514 ps and the top's core registers 712
to 755 ps (mean 736 ps), so a bank's flops sit within about 50 ps of the
top's mean. Sign-off put the port registers within 17.6 ps of the mean in the first
run and 47.0 ps in the second (limit 55.6 ps). The hclk tree has under 1 ps of skew.

The second design repair of the partitions' clock stage was left out at
the top. On the first try it cut the request bus to bank 3 into 43
buffers, which legalization could only put into the channels and the
north strip, and the worst path went to -779.6 ps. Without it the tree
stage closed at +8.7 ps.

Post ports
----------

Every hold miss at the top is a post port that runs from its north pin
straight into the post engine's pin flop. On the first try hold repair
put 1,354 buffers on these nets. The post engine covers the rows under
the pins, so the buffers stood far off, and the ports lost up to 216 ps of
setup on the global routes. The nets are now kept as plain wire.

In the first run the post engine's clock pin sat on a leaf of the tree at
the mean arrival, and the ports missed hold at TT and FF. For the second
run the pin was moved from its leaf buffer onto the net that feeds it,
which clocks the engine about one buffer earlier:

=====================  ======================  ======================
Sign-off hold          top-route-first         top-post-clock
=====================  ======================  ======================
SS                     -0.2 ps, 1 end          met
TT                     -18.0 ps, 522 ends      -1.4 ps, 8 ends
FF                     -11.4 ps, 450 ends      -11.0 ps, 425 ends
=====================  ======================  ======================

At FF the move gained almost nothing, and the run did not show why. Both
runs also fail ``port_buffers`` on these 548 ports, because the port
meets the engine's pin with no cell between. A trial that left six rows
free above the engine and put a BUFx2 at each pin overflowed global
routing by 283 tracks (193 in the north strip, over the engine) and
missed setup by 74 ps on ``post1_valid``, so it was not kept.

Global and detailed routing
---------------------------

Global routing left no overflow anywhere, in both runs:

==========================  =================
Region                      Overflow (tracks)
==========================  =================
west column                 0
channel west of each bank   0
over each bank              0
north strip                 0
==========================  =================

Over the banks only the six M6 bands are open, so every horizontal
crossing is in a band. On the first run's DEF, 615 nets cross bank 0:
580 in the bands (129, 90, 72, 109, 111 and 69 from the lowest band up,
of 165 tracks each) and 35 in the north strip. Banks 1 and 2 carry 588
and 579. The write bus still leaves the post engine below the strip, as
*Top placement: chain repeaters* noted, and crosses bank 0 in the upper
bands.

Every pass of the router ended with no marker, and check_wiring found no
fault. The router's last check, and sign-off, count end-of-line keep-out
markers where the top's wires meet the partitions' pins: 3,892 in the
second run (844 at each bank and 516 at the post engine, on M4 and M5).
The partitions' abstracts keep one spacing (24 nm) between a pin and the
blockage behind it, where the M4 and M5 end-of-line rules want 40 nm, so
every pin that is reached counts. The DRC deck, which reads the merged
GDS with the partitions' real metal, finds none. The router's lines are in
``tools/log-excerpts/top-route.txt``.

Slew over the banks
-------------------

The final stage reports the slew of every net whose pins lie on both
sides of a bank (``reports/bank_crossing_slew.rpt``):

=============================  ===============  ===============
Figure                         top-route-first  top-post-clock
=============================  ===============  ===============
nets crossing a bank           1,764            1,769
worst slew (SS)                776.1 ps         696.0 ps
nets over 100 ps (plan, A0)    741              768
nets over 150 ps (limit)       97               99
=============================  ===============  ===============

The plan's 100 ps on these drivers is far from met. Of the 117 pins over
150 ps at SS on the first run's extraction, 40 are on the response chain,
39 on the request, acknowledge and grant buses, 15 on the partitions'
scan chains, 10 on the banks' valid and credit lines, 9 on the write bus
and 2 on ``scan_en``. The worst is the scan input of chain 15, which
crosses three banks to bank 3's north-west corner through buffers that
placement repair wanted over the banks and legalization moved into the
north strip (a single wire of 400 um behind a BUFx12f). Only the chain's
own repeaters are placed by the flow. The other buses need the same.

Sign-off
--------

Both runs end in SIGNOFF FAIL. The second run's lines for the checks
that failed:

::

   FAIL  slack        38 of 42 items passed
           fail hold/func/FF: -0.010952 ns (at least 0), post3_entry[89] to u_post/post3_entry[89]; 425 of 5125 endpoints miss
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 235 pins over; worst rebuffer1852/A 0.7406 ns (at most 0.15)
           fail port_buffers: 548 ports meet logic with no buffer or pad between: post0_entry[0], ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 102.88 ps (at most 60), u_merge1.select$_SDFF_PP0_/CLK; 2 of 1894 pins over
   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M4: 3348 ... _01926_ and inst:u_post at 66.020 134.496 um
           fail rules/Lef58EolKeepOut/M5: 544 ... _01905_ and inst:u_post at 31.728 119.988 um
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 12158 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   FAIL  levels       0 of 2 items passed
           fail home_bank: no run of its own has judged this GDS
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 232 crossings with no [[crossing]] entry
   FAIL  structure    5 of 6 items passed
           fail unread_input: 12 unread inputs not listed under [[allow]]

==============================  ==================  ==================
Figure                          top-route-first     top-post-clock
==============================  ==================  ==================
setup WNS, SS / TT / FF         +72.5 / +201.7 /    +34.0 / +189.7 /
                                +269.3 ps           +246.9 ps
hold WNS, SS / TT / FF          -0.2 / -18.0 /      +13.2 / -1.4 /
                                -11.4 ps            -11.0 ps
port registers from the mean    17.6 ps             47.0 ps
clock pin slew at TT            104.6 ps            102.9 ps
signal pins over 150 ps, SS     210                 235
router markers                  4,020               3,892
DRC deck markers                0                   12,158 (M4.W.3)
static IR drop                  4.13% (bank 3)      1.01%
placed cells                    15,064              14,314
cell area                       2,126.9 um2         2,059.6 um2
bench, gatesim                  fail                pass
==============================  ==================  ==================

The second run passed equiv, rtl, lvs, ir, power, sdc, bench, gatesim,
coverage and mutants. In the first run the bench failed on the RTL, and
the gate-level runs failed on the synthesized netlist as on the routed
one, so neither came from the layout. The
M4.W.3 markers all lie inside the bank outlines, and the first run, with
the bank's earlier GDS, had none. The bank's new GDS has had no DRC run
of its own yet, which is also why ``levels`` fails, and why the recorded
``power_mw`` (1.98 mW) leaves out the partitions. Each miss stands in
``signoff/pending`` with its cause.

What was not run
----------------

* The scan shift through all 23 chains was simulated on the second
  run's netlists (``make check-scan-visalia_cq``) and passed: 994 or 993
  flops in each bank chain, 1,020 or 1,021 in the post engine's, and
  879, 879 and 126 in the top's, 256 bits compared on each with no
  mismatch.
* Flat timing across the levels, the floorplan check and the own targets
  check were not run on the routed top.
* The reason why the post engine's earlier clock gained nothing at FF
  was not found.
* The second run read typical views written from the partitions'
  earlier final databases, because the rebuilt hand-off views were held
  back from remaking them. Its TT figures (hold -1.4 ps, power) rest on
  those views. The typical views have since been written again from the
  current databases.
* The request, acknowledge and grant buses, the write bus and the
  partitions' scan chains have no placed repeaters, so the slew over the
  banks, the plan's 100 ps and the later stepping's limit are all missed.
* The end-of-line markers at the partitions' pins need a wider pin
  clearance in the partitions' abstracts, which this run did not change.
