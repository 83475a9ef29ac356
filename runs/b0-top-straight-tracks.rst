B0: the top's crossings on straight tracks
==========================================

The top's B0 sign-off in run ``clean-signoff-1`` failed its electrical
check on 13 pins over 100 ps at SS (worst ``bus_repeater4119/A`` at
114.7 ps), all at the far end of a crossing over a bank. Every run
below starts from the same routed A0 top of that clean run, with the
partitions' B0 views, and times each round on OpenROAD's extraction as
before (``make b0-visalia_cq``, or the same command on a scratch
folder). Figures are the ECO's own report unless a sign-off run is
named.

Diagnosis
---------

The failing nets were not the A0 wires. Ten of the 13 pins were at the
far end of a crossing, and nine of those ten crossings had been routed
again with double spacing in the ECO's first round and had come back
with up to three times the vias of their A0 wires (``bus_crossing4120``: 90
vias and 35.1 um of M7 against 28 and 20.7 um at A0). The router had
braided them: the net jogs between two tracks 0.64 um apart dozens of
times on short M7 stubs, around pieces of other crossings. Counted over
the bank's span, every M6 track of a band was taken somewhere by a
top net (bank 1, band 138.3 to 148.9 um: no track free along the
bank), although each band holds only 88 to 126 crossings on 163
tracks. The A0 router had braided too, up to 19 jogs on one crossing.

On sign-off's parasitics, ``bus_crossing4120`` had 7.5 fF to ground
and 24.2 fF of coupling: most of the slew is the neighbours on the next
tracks, not the jogs.

Routing more nets again made it worse
-------------------------------------

Two runs let the router move the neighbours as well:

======================  ===================  ================  ==========
Run                     Nets routed again    Pins over 100 ps  Worst (ps)
                        in round 1           after round 1
======================  ===================  ================  ==========
ECO of clean-signoff-1  59                   25                126.2
b0-top-beside           59 and 270 beside    66                138.5
b0-top-band-reroute     59 and 1,147 beside  132               151.0
======================  ===================  ================  ==========

In ``b0-top-beside`` the nets beside were those within 0.2 um of a
spaced net's long runs; in ``b0-top-band-reroute`` every net of the
spaced nets' bands over the bank.

``b0-top-beside`` ended with 30 pins over (worst 120.4 ps);
``b0-top-band-reroute`` went over the slew share in its second round
and stopped::

   eco slew: 660 cells added or resized, over the step's share of 580 (16597 A0 cells)

Routed again into a band that is full in places, a crossing braids
(``bus_crossing4131``: 137 vias where it had 18).

Straight tracks
---------------

``flow/lib/straight_bands.py`` lays out every crossing of each band
between two cut lines 1.5 um inside each bank's edges. The
specification's *Straight tracks over the banks* gives the rules. The
runs that led to them:

===========================  ===========  ==========  =========  =========
Run                          Pins over    Worst (ps)  Changed    Setup SS
                             100 ps                   cells      (ps)
===========================  ===========  ==========  =========  =========
b0-top-straight-first        19           113.6       511        +22.6
b0-top-straight-paired       4            113.6       464        +22.6
b0-top-straight-final        0            99.3        456        +49.6
b0-top-second-plan           1            100.2       471        +49.6
===========================  ===========  ==========  =========  =========

* ``b0-top-straight-first``: middle tracks chosen for the fewest jogs,
  with the ECO's slews weighting neighbours linearly, and a jog of a
  single track forbidden: its two vias one track apart break the cut
  spacing, and a first plan that allowed them gave 236 cut-spacing
  markers in the router's check. Two bands could
  not be laid out at all, and in the others the crossings packed onto
  the next tracks: ``_06583_`` went from 56 to 104 ps, its coupling
  from 10.1 to 25.0 fF. A bug in the first version of the dynamic
  programme, a running minimum that skipped blocked tracks, had hidden
  this at first.
* ``b0-top-straight-paired``: a second neighbour costs twenty times the
  first, so that a full band pairs its crossings up; a single-track move
  steps through a free track; middle tracks keep two tracks clear of a
  band's edges (an edge track ran too close to the bank's own M6 and
  gave nine spacing markers). All 18 bands over the three banks in the
  row of crossings were laid out once two nets with short runs in two
  bands (``_02015_`` and ``net7028``) were left to the router. The
  router's check of the routed design found no marker. The four pins
  left were the bank 0 credit output (``u_bank0/ack_credit``, 113.6 ps),
  one crossing in a band still left as it was, and a weak A0 buffer on
  77 um of M7.
* Between these runs, a buffer beside the driver of a net still over
  the target was inserted by the repair command at the pin's place, but
  the placer took it 30 to 43 um away out of the fenced merge channel,
  to the far end of the net, and setup fell to -29.8 ps on the credit
  path. The buffer now goes on the nearest free site to the pin within
  8 um, joins the channel's group and stays locked.
* That left no pin over 100 ps in the ECO's figures, but sign-off's
  electrical check still found three at SS (worst
  ``bus_repeater4194/A`` at 106.5 ps). They are on the scan enable's
  repeater chain, which case analysis holds at 0. With the same
  parasitics the layout tool's timer read 81.2 ps there with the case
  analysis and 106.5 ps without it, as sign-off reads it. The ECO now
  measures and repairs slews with that case analysis taken off
  (``b0-top-straight-final``).
* ``b0-top-second-plan`` laid the bands out again in the second round,
  with the slews measured on the first plan. It left one pin at
  100.2 ps, so the plan is made once.

Result (b0-top-straight-final)
------------------------------

===================================  ========  ===================  ==============
Figure                               A0        B0, clean-signoff-1  B0, this run
===================================  ========  ===================  ==============
cells added / resized                --        69 / 464             59 / 397
share of the 5% limit                --        3.21%                2.75%
by step (slew, hold, setup)          --        519, 6, 8            450, 6, 0
setup WNS at SS (ps)                 +49.7     +23.1                +49.6
hold WNS at FF (ps)                  -1.1      +5.4                 +5.4
worst signal slew (ps)               117.5     114.8                99.3
signal pins over 100 ps              126       11                   0
largest move of an A0 cell (um)      --        0.648                0.432
SLVT share                           --        1.8%                 1.5%
hold cells, upper bound              --        4.28%                4.28%
router markers                       --        0                    0
===================================  ========  ===================  ==============

The A0 column is the A0 top under the B0 constraints as the ECO reads
it before its first round. The straight tracks lay out 1,811 crossings
of 18 bands; two nets are routed again. The buffer beside the bank 0
credit output also took that path's setup from +23.1 to +49.6 ps.

The own B0 layout check on this database passed: 2.75% changed, largest
move 0.432 um, no macro and none of the 43,427 power grid shapes
changed, hold cells 4.3% of the area, SLVT 1.5%.

A whole sign-off run of ``visalia_cq_b0`` on this database, in a
scratch folder with GDS written by the flow's own commands, passed
every check that it could judge there, DRC (801 s), LVS, IR, frozen,
slack and equivalence among them. Electrical failed only because the
pending row for it had nothing left under it (worst pin
``bus_repeater4158/A`` at 99.28 ps at SS); *levels* and *record* failed
because the partitions' runs and the record were not in that folder.
The release decision rests on the clean run, ``clean-signoff-2``.

The margin under 100 ps is 0.7 ps. The plan, the ECO and the
extraction repeat exactly, so it holds for this A0 database; a change
upstream can move it.
