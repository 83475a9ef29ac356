Top level: repeaters at every bank, post port buffers and the clock tree
=========================================================================

The last whole sign-off of the top (top-post-clock) failed on slew over
the banks (235 pins over 150 ps, worst 740.6 ps), hold on the post
ports (-11.0 ps at FF), the 548 post ports with no buffer, the merge
select registers' clock slew, end-of-line markers at the partitions'
pins, the unlisted crossings and unread inputs. The top goes from
netlist to GDS in about two minutes on four threads, so each idea below
was a full run, judged on the flow's own reports and then on sign-off's
slack, clocks, electrical and routing checks.

Slew over the banks
-------------------

Of the nets over 150 ps, almost all were buses that repair had cut over
the banks: the buffers were placed over a bank, where there are no rows,
and legalization moved them up to 180 um into the channels and the north
strip. A net from ``scan_in[13]`` ran 400 um behind one BUFx16f.

The flow now places a repeater at every bank that a bus passes, before
global placement, and keeps repair off the nets between them. For a
bank's west pins the repeater stands in the channel, in the band row
nearest the pin, so the crossing of the next bank is one straight run in
an M6 band. For the north pins (write bus, snoop buses) it stands in the
north strip above the pin. Eastward buses get a repeater per bank from
the far one back, each driving its own bank's pins and the next
repeater. Westward nets get one beside the driving bank's pin and one
per bank down to bank 0.

The response chain's repeaters had a jog of up to 47 um at the far end,
from the band row down to the next mux's pin row. With the jog no
repeater size met 100 ps: on the routed top-post-clock, swapping the
chain repeaters gave 171 ps (BUFx6f), 146 ps (BUFx12f), 141 ps (BUFx16f)
and 137 ps (BUFx24). Each crossing now ends in a BUFx4f receiver in the
same band row of the next channel, and the receiver drives the jog.

Runs, in order (flow figures at SS, hold at FF):

===================  ======  ======  ======  ======  ===============================================
Run                  Setup   Hold    > 100   > 150   Change and finding
===================  ======  ======  ======  ======  ===============================================
top-post-clock       +2.0    -4.1    768     99      before (sign-off: 235 pins over 150 ps)
top-receivers-first  -40.3   +6.8    247     32      receivers, bus repeaters; failed: the clock
                                                     nets to the banks took repeaters too
top-chain-x12f       +6.1    +5.8    147     16      no receivers, BUFx12f chain repeaters, clock
                                                     nets left to the tree
top-strip-repeaters  +35.8   +9.4    269     97      receivers again, repeaters in the north strip;
                                                     the strip's repeaters sat in its lowest rows
top-strip-spread     +3.2    +7.5    22      3       strip repeaters dealt over all its rows
top-write-pins       +40.3   +8.9    8       0       short nets at bank pins kept from repair, post
                                                     engine's write bus pins moved up
===================  ======  ======  ======  ======  ===============================================

Columns four and five count nets at SS whose worst pin is over 100 and
150 ps. In top-strip-repeaters the write bus segments, 110 um behind a
BUFx12f, reached 180 to 387 ps: 145 repeaters per bank stood packed in
five rows above the bank's write pins, and the routes around their pins
zigzagged over M3 to M7. Spread over all 36 rows of the strip, the same
repeaters gave 100 to 110 ps.

Post ports
----------

Every post port now gets a BUFx2 right under its pin, in eight rows kept
free between the post engine's keep-out and the die's north edge, so the
route drops straight from the pin through the buffer to the engine's
pin. The trial of the first pass put the buffers there by placement and
overflowed; placed by the script, in the column of their pins, they
routed with no overflow. The post engine sits 4.3 um lower for it. The
buffer also cured the post ports' hold at FF, which had been -11.0 ps.
A port that runs straight into any partition pin now counts as meeting
logic and gets a buffer at its pin too (the bank 0 scan inputs).

Clock tree
----------

The tree builder balances the top's registers against the partitions'
flops, which sit 250 to 300 ps behind their clock pins. The top's
registers then come out 282 to 770 ps from the root, through paths of 6
to 15 buffers, and the bank pins up to 125 ps apart at SS, although the
four banks are one block. In the flat timing a bank whose pin was late
saw its crossings spread over 106 ps of skew.

After the tree, a bank pin more than half a buffer stage behind the
earliest bank now moves up the tree, a stage at a time. A trial that
also gave each merge select register a clock buffer of its own, fed
from an earlier stage (top-select-rehang), left a 562 ps clock slew on
the buffer's input, because the single-fanout buffers that it skipped
were also the repeaters of a long clock wire, and sign-off setup fell to
-88.8 ps. It was not kept.

Response chain setup
--------------------

With the repeaters in place, sign-off found the response chain 63 ps
short at SS, from the far stage's select register to the TXDAT register.
Three delay cells stood at each TXDAT input, put there by hold repair
against the reset synchronizer's short path through the synchronous
reset gate of the flit register. The flit needs no reset, since it is
read only with flitv, so the RTL dropped it (commit "Top: the TXDAT flit
register has no reset"). A step at global route and again on the
extracted routes also takes out delay cells that alone drive an end
short of setup, while the end keeps 10 ps of hold without them (86 at
global route in top-westward-nets).

The same run fixed a flaw of the westward chains: an insertion after a
driver moves the driver onto a new net, so the nets kept from repair
had been the wrong ones, and repair had strung seven buffers between
the repeaters of ``ret_valid`` from bank 3.

===================  ======  ======  ======  =====================================================
Run                  Setup   Hold    > 150   Sign-off (slack, clocks, electrical, routing)
===================  ======  ======  ======  =====================================================
top-pin-wires        +0.8    +4.7    0       setup -62.6 ps (chain), routing and crossings pass
top-select-rehang    +22.1   +5.2    1       setup -88.8 ps, select clock slew 562 ps; dropped
top-txdat-noreset    +0.4    +5.1    1       setup -19.1 ps (``ret_valid`` of bank 3), one slew
top-westward-nets    +31.9   +9.0    0       slack, clocks, routing, crossings and structure pass
top-bus-x16f         +15.2   +2.6    0       slack +60.6 / +2.9 ps, clocks pass, one port buffer
top-final-1          +46.6   +2.7    0       whole run: every check but ir passes
top-post-m7          +82.3   +5.3    0       whole run: SIGNOFF PASS (see below)
===================  ======  ======  ======  =====================================================

The bus repeaters became BUFx16f in top-bus-x16f, which left one net
over a bank above 100 ps (105.9 ps) against three with BUFx12f
(112.8 ps).

Power grid
----------

The first whole run on these builds (top-final-1) failed only the ir
check, with every other check passing:

::

   FAIL  ir           0 of 2 items passed, 454 s
           fail drop/VDD: 2.7897 % (at most 2), 19.5 mV at u_post (32.376, 153.636)
           fail drop/VSS: 2.927 % (at most 2), 20.5 mV at u_post (32.184, 153.636)

The earlier top runs had read 1.01%, because the partitions' own runs
had not judged their current GDS, so the top counted none of their
power. With 215 of the 220 mW now in the partitions, the grid above them
was too thin. M8 and M9, which carry nothing but the supplies, went from
20 and 22 um to 10 and 11 um pitches (top-grid-m8m9). That brought the
banks from 14.2 to 9.3 mV but the post engine only from 19.5 to
14.9 mV. Extra M6 pairs over the post engine changed nothing
(top-post-m6, 15.2 mV). Over the engine the top had only three M7
pairs, every 22 um, to take the current from M6 up to M8. With M7 pairs
every 5.4 um over the engine as well (top-post-m7) the engine dropped
8.0 mV (1.14%) and the check passed.

=================  ===============  ===============  ==============
Run                Post engine      Banks            ir check
=================  ===============  ===============  ==============
top-final-1        19.5 mV, 2.79%   14.2 mV, 2.03%   fail
top-grid-m8m9      14.9 mV, 2.13%   --               fail
top-post-m6        15.2 mV, 2.17%   9.3 mV, 1.33%    fail
top-post-m7        8.0 mV, 1.14%    9.3 mV, 1.33%    pass
=================  ===============  ===============  ==============

Global routing
--------------

One trial of top-chain-x12f overflowed by 3 tracks in channel 0, at
the south-edge pins next to the closed margin under the bank row, and
the south pins now stop 2 um short of it. Every other run routed
globally with no overflow. In top-final, by region (tracks):

==========================  ========
Region                      Overflow
==========================  ========
west column                 0
channel west of each bank   0
over each bank              0
north strip                 0
core margin                 0
==========================  ========

Sign-off
--------

The whole run on top-post-m7, with ``--record``, after both partitions'
own whole runs had passed on the GDS that the top merges:

::

   PASS  slack        42 of 42 items passed, 80 s
   PASS  electrical   13 of 13 items passed, 78 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  routing      6 of 6 items passed, 288 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  drc          3 of 3 items passed, 837 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS visalia_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +57.1 ps and hold +5.7 ps, 220.3 mW, 2,562.5 um2 of
cells, 494,920 um of wire.

Flat timing
-----------

``make handoff-visalia_cq`` now writes the top's own views and SPEF per
corner, so the flat timing check runs on the routed top with every
partition copy. On top-post-m7 it passed setup and hold at both corners
(SS +43.1 ps setup and +18.6 ps hold, FF +276.3 and +5.6 ps), and failed
the crossing skew: the clock skew between the two flops of the banks'
crossings reaches -107.0 to +89.4 ps at SS and -80.3 to +70.2 ps at FF,
against the 60 ps skew share. The post engine's crossings stay within
51 ps. On top-final-1 the same figures had been -64.6 to +84.2 ps at SS
(bank 1 only) and within 40 ps at FF, so the spread moves with each
tree.

Not run or not fixed
--------------------

* The top's tree itself keeps a skew of about 170 ps between its own
  registers, and the bank pins are only moved later, never earlier. The
  crossing skew is listed as a miss of the flat timing check.
* One net over a bank keeps 100.8 ps of slew at SS on top-post-m7
  (105.9 to 110 ps on earlier builds), against the plan's 100 ps.
