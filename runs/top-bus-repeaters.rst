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
top-final            +46.6   +2.7    0       the build of the whole sign-off run below
===================  ======  ======  ======  =====================================================

The bus repeaters became BUFx16f in top-bus-x16f, which left one net
over a bank above 100 ps (105.9 ps) against three with BUFx12f
(112.8 ps).

Flat timing
-----------

``make handoff-visalia_cq`` now writes the top's own views and SPEF per
corner, so the flat timing check runs on the routed top with every
partition copy. On top-final it passed setup and hold at both corners
(SS +43.1 ps setup and +15.0 ps hold), and failed one figure: at SS the
crossings of bank 1 spread from -64.6 to +84.2 ps of clock skew against
the 60 ps of the budget. At FF every crossing stays within 40 ps.

Not run or not fixed
--------------------

* The top's tree itself keeps a skew of about 170 ps between its own
  registers, and the bank pins are only moved later, never earlier. The
  crossing skew at SS is listed as a miss.
* One net over a bank keeps 105.9 to 110 ps of slew at SS, against the
  plan's 100 ps.
