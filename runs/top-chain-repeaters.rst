Top placement: chain repeaters
==============================

With every mux at its pin, repair still cut each bank crossing of the
response chain into two or three small buffers. It could only want them
over the bank, legalization moved them to the top of the channel and
into the north strip, and the routes followed them there. On the global
routes each crossing took 240 to 270 ps.

Repeater beside the mux
-----------------------

The placement script now gives the output of every mux of stages 1 to 3
a repeater of its own (BUFx6f, 1,596 in all), in the channel, and marks
the repeater and the crossing net to be kept as they are. Repair can
size the mux but cannot cut the crossing. On the routes a crossing then
took about 180 ps (55 ps in the repeater, 120 ps in the next mux behind
a slew of 110 ps), and the worst path on the routes came to +2.4 ps.

The routes still bent some crossings 80 um aside. The bank brings its
return pins out in two clusters (y 3 to 40 um and 90 to 139 um), so
across bank 0 bands 0, 1, 3 and 4 carried 112 to 144 wires each while
bands 2 and 5 carried 32 each. A bit whose pin lies near a full band
went round to another one, and such a crossing came to 42 fF.

Bits dealt out to the bands
---------------------------

The bits of each stage are now dealt out to the six bands in the order
of their pins, an equal share (89) to each. A first version moved the
mux itself into its band. That made the net from the bank pin to the
mux up to 50 um long, on the bank's weak pin driver, and the worst path
on the routes fell to -77.0 ps. In the version kept, the mux stays at
its pin and the repeater stands in the band row, so the jog to the band
is driven by the mux and the crossing by the repeater.

Two smaller faults were found on the way. Cells were given their
location before their orientation, and a flipped cell then came to lie
one row lower. It did no harm while the held cells were released to
legalization, but fixed repeaters overlapped (687 overlaps). Stage 3,
whose chain input is zero, had kept 532 muxes with two inputs tied low,
because the stage was synthesized in place with its borders closed to
constants, and repair added 1,083 buffers behind the tie cells. The
stage is now kept as a module that constants may enter, and it is 533
AND gates. The synthesized netlist was proved equal to the RTL again.

The post engine's new outline (65 x 82.6 um) took its top edge 22 nm
above the core after the pins were lined up with the tracks. The
floorplan now moves it one row lower in that case.

Result
------

============================  ===========  ===========  ===========  ===========  ===========
Figure                        margin       repeater     mux in       repeater in  repeaters
                              closed       beside mux   band         band         fixed
============================  ===========  ===========  ===========  ===========  ===========
placed WNS at SS              +112.1 ps    +119.1 ps    +98.8 ps     +124.9 ps    +133.3 ps
WNS on global routes          -58.3 ps     +2.4 ps      -77.0 ps     +19.0 ps     -0.5 ps
TNS on global routes          -226.1 ps    0            -657.4 ps    0            -0.5 ps
global route overflow         0            0            0            0            0
slew violations (placed)      266          34           348          40           41
slew violations (routes)      1,337        1,296        1,181        491          902
cells                         --           13,294       13,650       13,597       13,272
============================  ===========  ===========  ===========  ===========  ===========

The last column also holds the AND gates of stage 3 and the post
engine's new outline. Its worst path on the routes is the request bus
to bank 3 (``u_request.req_txnid[0]`` to ``u_bank3/req_txnid[0]``),
which crosses three banks through repair's own buffers. The chain's
worst path has +18.0 ps on the routes.

The same flow was then run from a fresh synthesis of all three levels,
with the retimed home bank (19,209 cells, +82.7 ps placed at 52.4%) and
the post engine at 65 x 82.6 um (+77.6 ps at 55.1%). The top placed at
+120.4 ps with 13,352 cells, and its global routes had no overflow, a
worst slack of +9.0 ps (the chain from the select flop of stage 2) and
905 slew violations. Its synthesized netlist was proved equal to the
RTL, and the floorplan check passed.

What is still open
------------------

* 902 slew violations on the global routes: 351 at the far end of chain
  crossings that the routes still bend (BUFx6f into about 40 fF), 254 on
  the write bus, 68 on the top's own logic and 24 on the scan inputs.
  The placement has 41. Repair after
  global route has not been run, see *Top placement: repair after setup
  repair*.
* The request, acknowledge and grant buses get no repeaters of their
  own yet. The request bus to bank 3 is the worst path on the routes.
* The post engine brings its write bus out at y 131 to 184 um of the
  top, below the north strip, so 128 write-bus bits cross bank 0 in
  bands 4 and 5. Pins at the top of its east edge would keep the write
  bus in the strip, as planned.
* The bank's return pins are not at the band heights that the
  specification gives for them.
* Hold, the clock tree, detailed routing and DRC were not run.
