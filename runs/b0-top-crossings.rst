B0: the top's crossings on sign-off's extraction
================================================

The top's B0 ECO runs on its routed A0 database (run ``top-post-m7``)
with the partitions' B0 views. On its hand-off parasitics only 11 nets
are over 100 ps at SS, and the first runs of the ECO, timed on the
layout tool's own extraction, cleared them with 54 changes: three
write-bus crossings in the north strip got a buffer halfway, and eleven
repeaters a faster flavor.

The layout tool's extraction (b0-top-own-extraction)
-----------------------------------------------------

Sign-off failed that database on 134 pins at SS::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 134 pins over; worst bus_repeater4118/A 0.1222 ns (at most 0.1),
                            clkbuf_leaf_3_core_clk/A 0.1214 ns (at most 0.1)
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.044804 hold_slack_ns=0.00433

The layout tool had the same pin at 93.2 ps. Both timers give the same
slew from the same SPEF, so the difference lies in the extraction.
Sign-off extracts with OpenROAD's extractor, which writes the 100 um
M6 run of a crossing as one 1,061 ohm resistor with its coupling to the
two neighbouring wires of the bus (10.8 fF each) at its far end, where
the layout tool spreads the same 30 fF along 52 resistors. Read into
the layout tool, sign-off's SPEF gives back sign-off's figures (134
pins, setup +44.8 ps), and an OpenROAD extraction of the ECO's DEF is
byte for byte sign-off's. No version of the layout tool's own
extraction came near it (93 to 99 ps against 122 ps). The ECO
therefore times every round on OpenROAD's extraction of the round's
DEF, which takes about 10 s at the top.

On that extraction the A0 top under the B0 constraints has 152 signal
pins over 100 ps, nearly all the response chain's crossings (BUFx12f
repeaters, 131 nets) and the bus crossings over the banks (BUFx16f),
from 100.2 to 122.2 ps. Setup is +57.1 ps, as in A0's sign-off.

Sizes and spacing
-----------------

The crossings are kept from repair since A0. Tried on the 131 crossing
nets with their wires as they are, a faster or larger driver alone left
too many over 100 ps:

==========================  ===========  ==========
Drivers                     Nets over    Worst (ps)
==========================  ===========  ==========
as at A0                    131          122.2
LVT                         85           117.7
SLVT                        52           115.1
BUFx16f, SLVT               26           115.1
BUFx24, SLVT                14           112.8
==========================  ===========  ==========

A larger driver rarely fits in the packed channels, and most of the
slew is the coupling to the next wire of the bus. Routed again with
twice the spacing, 18 of the 20 worst nets went from 112 to 119 ps
down to 50 to 78 ps.

Spacing all 181 kept nets over 97 ps at once (b0-top-spacing-all) made
the bands too full: chain crossing ``_06868_`` grew from 120 to 241 um
of wire, the worst pin reached 149.8 ps and 70 pins were over, and
setup fell to +42.5 ps. Spacing again in the later rounds
(b0-top-later-spacing) pushed other crossings over in turn (26 pins,
then 31) until slew repair went over its share and the run stopped::

   eco slew: 556 cells added or resized, over the step's share of 548 (15678 A0 cells)

Aiming the flavor swaps at 85 ps instead of 90 ps stopped on the share
in the same way (746 changes). The move bound caught two mistakes of
the script on the way. A repeater swapped to another flavor was left
unlocked, and the placer moved it 5.6 um. A driver grown on free sites
was handed to the placer again, which moved it 109 um. Both now stay
locked.

Result (b0-top-final)
---------------------

Kept nets over 97 ps first take faster flavors down to 90 ps and a
larger buffer where it fits within 1 um of the driver, then in the
first round only double spacing on M6, and last a buffer halfway where
that point is not over a block. The ECO took 72 s
(``make b0-visalia_cq``, 3 min 20 s with the partitions, GDS and all
views). The table gives the ECO's report, timed by the layout tool on
OpenROAD's extraction.

================================  ===========  ===========
Figure                            A0           B0
================================  ===========  ===========
cells added / resized             --           37 / 452
share of the 5% limit             --           3.12%
by step (slew, hold, setup)       --           486, 3, 0
setup WNS at SS (ps)              +57.1        +80.1
hold WNS at FF (ps)               +0.3         +4.2
worst signal slew (ps)            122.2        106.3
signal pins over 100 ps           152          8
clock pins over 100 ps            1            1
largest move of an A0 cell (um)   --           0.648
SLVT share                        0%           1.9%
hold cells, upper bound           --           3.1%
router markers                    --           0
================================  ===========  ===========

Of the 452 resized cells, 437 are flavor swaps of repeaters
(BUFx12f 344, BUFx16f 93) and 15 are drivers grown in place. The
faster repeaters gain setup along the chain.

Sign-off, run with ``--only slack,electrical`` and ``--only frozen``::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst clkbuf_leaf_3_core_clk/A 0.1214 ns (at most 0.1),
                            u_merge1.receiver2510/A 0.1063 ns (at most 0.1)
         fail slew/func/FF: 4 pins over; worst clkbuf_leaf_3_core_clk/A 0.1092 ns (at most 0.1),
                            bus_repeater4102/A 0.1014 ns (at most 0.1)
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.080251 hold_slack_ns=0.00433
   PASS  frozen       5 of 5 items passed
   cells_added 37, cells_resized 452, cells_moved 13, nets_rerouted 912

The eight signal pins left over (100.1 to 106.3 ps) are crossings over
a bank whose driver is already SLVT and has no room to grow, and which
either came out over the target only after the first round's rerouting
or got their plain rule back after a detour. The clock pin is a leaf
of the frozen tree. The top therefore stays open on slew at B0. What
would close it lies outside the ECO: a band plan with room for spaced
crossings, or larger crossing drivers in the A0 layout. Equivalence,
DRC, LVS and the rest of sign-off were not run.

On the rebuilt A0 (b0-rebuilt-a0)
---------------------------------

The rebuilt top (new clock trunk and leaves, 16,835 cells) has 146
signal pins over 100 ps on sign-off's extraction, up to 118.5 ps, and
+73.0 ps of setup. The same ECO, with the partitions' new B0 views,
left 12 pins in its own figures and sign-off 14 at SS, the worst at
120.2 ps on a bus crossing that had been pushed aside by the spaced
nets. Without any spacing the ECO left 47 pins, the worst at 109.2 ps.

================================  ===========  ===========
Figure                            A0           B0
================================  ===========  ===========
cells added / resized             --           20 / 490
share of the 5% limit             --           3.03%
setup WNS at SS (ps)              +73.0        +45.1
hold WNS at FF (ps)               +5.2         +5.2
worst signal slew (ps)            118.5        120.3
signal pins over 100 ps           146          12
================================  ===========  ===========

Setup fell by 28 ps because slew repair put BUFx2 buffers between
merge muxes and their chain repeaters (``load_slew9695`` and
``load_slew9699`` on the worst path), which still leaves +45 ps.

::

   PASS  frozen       5 of 5 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst bus_repeater4035/A 0.1202 ns (at most 0.1),
                            u_merge1.receiver2532/A 0.1162 ns (at most 0.1)
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.045395 hold_slack_ns=0.005588

One of the 14 is a clock pin, ``clkdist_trunk3/A`` at 106.8 ps, which
the layout tool's extraction had under 100 ps at A0.


The clock pin went with the fourth trunk buffer (commit 4401816), and
the register tree was built to 20 ps of skew after this run. On the
rebuilt top of that commit the ECO changed 533 cells (69 added, 464
resized, 3.21% of 16,597) and sign-off still found 13 pins over 100 ps
at SS, 8 at TT and 6 at FF, the worst 114.7 ps at
``bus_repeater4119/A``, with setup +23.3 ps and hold +5.4 ps.

Crossings spaced at A0 (b0-top-a0-bands)
----------------------------------------

Since the ECO cannot space the crossings without pushing others over,
one attempt moved the work into A0's flow, in a scratch copy of the
repository. The slow crossings are those that run their whole 100 um
along one M6 track with a neighbour on both sides. Length does not tell
them from the fast ones, but band fill does: the chain repeaters were
dealt out evenly over the six bands, while the bus crossings crowd the
middle bands. Over bank 0 the bands held 98, 89, 126, 108, 110 and 89
wires, and the band of 126 held 50 of the 111 slow nets.

Two changes were tried together. The top's placement counted the bus
crossings per bank and band first and dealt the chain bits so that
every band ends with about the same load (chain shares over bank 0 of
95, 104, 67, 84, 82 and 100). After detailed routing, one pass
extracted the top as sign-off does and routed every kept net over 95 ps
again with twice the M6 spacing (160 nets).

=====================================================  ==============  ==============
Figure                                                 as committed    bands + spacing
=====================================================  ==============  ==============
A0 under B0 limits, pins over 100 ps at SS (worst)     126 (117.5)     24 (121.1)
A0 sign-off setup / hold (slack, electrical, routing)  --              +53.0 / +5.7 ps, pass
ECO changes (added / resized)                          69 / 464        25 / 213
B0 sign-off, pins over 100 ps at SS / TT / FF          13 / 8 / 6      8 / 4 / 4
B0 sign-off worst slew                                 114.7 ps        110.6 ps
B0 sign-off setup / hold                               +23.3 / +5.4    +43.3 / +3.7
global route overflow, router markers                  0, 0            0, 0
=====================================================  ==============  ==============

Spacing 350 nets at 90 ps before the bands were balanced overflowed
(3,433 router violations), and more rounds of spacing at 95 or 100 ps
moved more nets over the limit than they spaced. The eight pins left
were at 72 to 99.6 ps at A0 and were pushed over by the rerouting
around spaced nets (``bus_crossing4161`` went from 71.9 to 106 ps).
The attempt halves the misses and frees half of the ECO's changes, but
it does not close B0, and it is not in the committed flow, since the
clean sign-off run had already started on the flow without it. Not run
on it: DRC, LVS, antenna, IR and the partitions.

On the flow of the clean run, with the same two A0 changes and the
ECO's own first-round spacing switched off (since A0 has spaced the
crossings already), the ECO changed 211 cells (26 added, 185 resized)
and the B0 electrical check found 6, 3 and 3 pins over 100 ps at SS,
TT and FF, the worst 113.5 ps at ``u_merge0.receiver1601/A``. Only that
check was run on this build.

With three attempts made (faster and larger drivers, spacing in the
ECO, and bands and spacing at A0), the top's B0 slew stays open in
``signoff/pending`` with its best committed figure. The next step is
more room in the bands for the crossings, which the floorplan would
have to give.
