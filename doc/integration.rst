Visalia-CQ integration notes
============================

Visalia-CQ is a hard block of about 505 x 204 um that sits between the
DPU's CHI link controller and its engines. It is delivered as GDS, LEF,
Liberty, netlist, SPEF and SDC for the top level, with the two
partitions already placed inside it. Its ports and registers are given
in *Visalia-CQ interface*, and the clock periods, port delays and
budgets in *Constraints and budgets*.

Hand-off views
--------------

Three steppings are delivered, each as a full set of views per level.
A0 is the layout as first signed off, and B0 is the same layout after an
ECO for the foundry's revised guidance (10 ps of hold uncertainty and a
100 ps transition limit). C0 is B0 after a functional ECO of the two
partitions that removes the core-reset rule for software (see "From B0
to C0" below). All three are built from this repository by ``make
signoff``, which rebuilds A0 from the RTL, then B0 from A0's routed
database, and then C0 from B0's.

=============  ==========================================  ==========================================
View           A0                                          B0
=============  ==========================================  ==========================================
GDS            ``build/LEVEL/handoff/LEVEL.gds``           ``build/LEVEL/b0/handoff/LEVEL.gds``
LEF abstract   ``build/LEVEL/handoff/LEVEL.lef``           ``build/LEVEL/b0/handoff/LEVEL.lef``
Liberty        ``LEVEL.SS.lib``, ``LEVEL.FF.lib`` beside   the same names in the B0 folder
               the LEF, and ``PARTITION.TT.lib`` in
               ``build/visalia_cq/views/``                 ``build/visalia_cq/b0/views/``
netlist        ``LEVEL.v``                                 ``LEVEL.v``
SPEF           ``LEVEL.SS.spef``, ``LEVEL.FF.spef``        the same names in the B0 folder
constraints    ``LEVEL.sdc`` (from                         ``LEVEL.sdc`` (from
               ``sdc/LEVEL.func.sdc``)                     ``sdc/LEVEL.func.b0.sdc``)
database       ``build/LEVEL/pnr/final.odb``               ``build/LEVEL/b0/final.odb``
sign-off       ``signoff/LEVEL.toml``                      ``signoff/LEVEL_b0.toml``
=============  ==========================================  ==========================================

Each corner's Liberty view and SPEF is written in a session of its own,
so that the fast view carries the fast corner's delays. The top's GDS
holds the partitions' own layouts of the same stepping.

B0 keeps everything that the chip sees of the block: the outline, the
pins and their order, the clock tree, the macros and the power grid are
A0's, and the B0 sign-off configurations hold them to A0's routed
layout (``[frozen]``). The LEF abstracts of the two steppings therefore
have the same pins, and the chip's floorplan and routing do not change.
What changes is inside the outline: up to 5% of each level's cells are
added or resized (buffers on slow nets, delay cells for hold, faster
flavors of the same cells for setup), and the nets they touch are routed
again. At the top, the crossings over the banks are also laid out again
on straight M6 tracks inside the banks' bands, so most of the top's
wiring over the banks differs from A0's; its pins do not move. The Liberty views and SPEF of B0 differ
from A0's by that much,
so the chip must be timed again with the B0 views and constraints. The
chip's own paths to the block's ports should be held to B0's 10 ps of
hold uncertainty and 100 ps transition as well.

From B0 to C0
-------------

C0 changes the function of the home bank and the post engine, and not
that of the top. Its views stand beside B0's, with ``c0`` in place of
``b0`` in every path of the table above, and its sign-off configurations
are ``signoff/LEVEL_c0.toml``. The top's own layout, netlist and views
are B0's, and its C0 GDS holds the partitions' C0 layouts.

What the chip sees:

* The outline, the pins and their order, the macros and the power grid
  are B0's at every level, and the LEF abstracts have the same pins.
* The Liberty views and SPEF of the partitions differ from B0's by the
  ECO's cells and the nets they touch, so the chip is timed again with
  the C0 views. The constraints are B0's.
* After a core reset no software rule remains. A read of a line that no
  pending entry has released since the reset (a *stale* line) is
  answered only after SnpMakeInvalid of the line has gone to all 64
  cores and every SnpResp has come back, with the line as it is. The
  host sees a longer read, and that bank takes no other new read until
  the answer, only for the first read of each such line after a reset.
  Lines that a queue enable has cleared are not stale.
* The post engine lends each bank 31 pending credits instead of 32,
  which the chip sees only as a snoop round trip of up to 416 cycles,
  instead of 432, before full-rate posting slows.
* The 274 flip-flops that C0 adds to each bank are on the bank's scan
  chains. The scan pins, their order and the number of chains are B0's,
  and so is the chain that each port pair carries. Three of each bank's
  four chains are longer, so the chip's test program needs the C0 chain
  lengths and the patterns generated from the C0 netlists (see "Scan").
  Release 1.1 had these flip-flops off the chains.

The state of each configuration, and what is still open in any
stepping, is in the README and ``signoff/pending``.

Placement and connection
------------------------

The block is placed with its west edge facing the link controller and
its north edge facing the engines.

======  ===============================  ===============================
Edge    Ports                            Connects to
======  ===============================  ===============================
west    the five CHI channels            link controller, next door
north   ``post0`` to ``post3``           the DPU's four posting engines
south   AHB-Lite, clocks, resets, scan   fabric, clock and reset
                                         sources, scan controller
======  ===============================  ===============================

Every input is captured by a flip-flop at the block's edge and every
output is driven from one, with a reset gate after the flip-flop on the
credit, valid and ready outputs named under "Resets". The chip's paths to and from these ports may
use the external share of the cycle given in *Constraints and budgets*.
For CHI this means flop to flop with the link controller and a short
wire between them, so the controller should be placed flush with the
west edge.

The block routes signals on M1 to M7 and carries its supplies on M8 and
M9. The chip must route no signal over it.

Clocks
------

``core_clk`` (900 MHz) must be the clock of the link controller's CHI
interface and of the four engines, because the CHI and post ports have
no crossing inside the block. ``hclk`` (400 MHz) is the AHB fabric
clock and may be asynchronous to ``core_clk``. The block's clock
insertion delay is in its Liberty view, and the chip's tree should
balance ``core_clk`` at the block's pin against the link controller and
the engines.

In scan shift both clocks run at 100 MHz.

Resets
------

``core_rst_n`` may be asserted at any time, without ``core_clk``. It
must stay low until ``hclk`` has risen at least once, so ``hclk`` must run
during a core reset, which then lasts at least 2.5 ns. The register
bridge clears an AHB request raised before the reset only at an hclk
edge, and with a shorter reset, or with ``hclk`` stopped, the core side
can carry out that request's command after the sweep. Its
release may be asynchronous, because the block synchronizes it. While
it is low, and from the moment it falls, every ``lcrdv``, every TX
``flitv`` and every ``postN_ready`` is low. After release the block
sweeps its tables for 128 cycles and then grants its first RX credits.

A core reset must also reset the link controller's side of the five
CHI channels (its credit counts, its buffers for these channels and
any flit in flight). The two ends then restart with no credits, and no
acknowledge from before the reset can arrive. The link controller's
reset must be asserted whenever ``core_rst_n`` is, and released no
earlier. After the reset the controller must grant its first TXSNP,
TXRSP or TXDAT credit no earlier than the block's first RXREQ or RXRSP
credit, which shows that the block's core side has left reset.

The engines see ``postN_ready`` low during a core reset and the sweep.
A core reset disables every queue, so posts offered after it are taken
and dropped (counted in ``DROP_POST``) until software enables the queues
again. The engines should therefore be held off until software has set
the queues up again.

``hresetn`` may be asserted at any time and must be released in step
with ``hclk``, after at least two rising edges of ``hclk`` with it low.
While it is low, from the moment it falls and even with ``hclk``
stopped, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The block
takes the release as a synchronous reset with no synchronizer, and
serves a transfer in the first cycle after release.

Either reset may be applied alone. What that does to the other domain
is given in *Visalia-CQ interface*, section "Clocks, resets and scan".

Scan
----

The block has 23 scan chains on ``scan_in[22:0]`` and
``scan_out[22:0]``, with chains kept separate per clock domain. During
shift ``scan_en`` is high and both clocks run at 100 MHz. In functional
mode ``scan_en`` must be held low. The reset and crossing synchronizers
are not on the chains. The chain lengths come with the delivered views,
and are these:

=====================================  =========  ======
Chains at the top's ports              A0 and B0  C0
=====================================  =========  ======
0, 4, 8, 12 (chain 0 of each bank)     994        1,093
1, 5, 9, 13 (chain 1 of each bank)     993        993
2, 6, 10, 14 (chain 2 of each bank)    993        1,092
3, 7, 11, 15 (chain 3 of each bank)    993        1,069
16, 17, 19 (post engine)               1,021      1,021
18 (post engine)                       1,020      1,020
20, 21 (top, core_clk)                 879        879
22 (top, hclk)                         126        126
=====================================  =========  ======

A full load takes as many shift cycles as the longest chain, 1,021 at A0
and B0 and 1,093 at C0 (10.9 us at 100 MHz).

Power
-----

The block has one supply pair and no power domains or retention, and it
gates its own clocks. Its static IR-drop budget of 3% is measured from
its supply pins on M8 and M9. The chip's grid must connect to those
straps, and its drop up to them must be budgeted at the chip level on
top of the block's 3%.

The macros draw about 49 mW at the slow corner by the specification's
figures (2.4 mW per line SRAM and 0.5 mW per register file).
Standard-cell power is reported from the sustained workload.

What the block expects of the link controller
----------------------------------------------

* It follows the credit rules of *Visalia-CQ interface*, section "CHI
  port (west edge)", and has at most 15 credits outstanding on each TX
  channel. FLITPEND and link activation are not used.
* It delivers SnpResp and CompAck with the TxnID that the block sent
  (snoop TxnID or DBID), from the core that received the snoop or data.
* For full rate it turns credits into flits, and flits into credits,
  within the link's share of each loop given in *Visalia-CQ
  specification*, section "Credits and queues". Slower turns lower the
  rate without breaking the protocol.

What the block expects of host cores and software
-------------------------------------------------

* Every SnpMakeInvalid is answered with SnpResp. A line whose snoops are
  not answered holds a pending entry, and once all of a bank's pending
  entries are held, posts to that bank stop.
* Every response to a request with ExpCompAck is followed by a CompAck
  with its DBID.
* Software waits for STATUS CORE_READY before it touches core-side
  registers, sets ``WINBASE`` before host traffic, and keeps queues from
  overlapping, which the block does not check.
* After enabling a queue, software waits for QSTAT INIT to clear before
  it hands the queue to a consumer. Only one queue initializes at a
  time, and a second enable holds the AHB bus until the first ends, so
  software that must not stall the bus should poll INIT first.
* At A0 and B0 only: after a core reset, host cores read a queue's
  lines only once the queue has been enabled again and its INIT bit has
  fallen. A write whose snoops were still outstanding at the reset is
  in the line SRAM while some core may still hold the old copy, and only
  the enable's line clear invalidates every core first. These steppings
  do not enforce the rule. C0 needs no such rule.
* A core that issues a sharing read without ExpCompAck uses the data
  once and keeps no copy if a SnpMakeInvalid for the line reached it
  while the read was outstanding.
* After a core reset the first clear of each line snoops all 64 cores,
  so the first enable of each queue takes longer. *Visalia-CQ
  specification*, section "Rules adopted on a second reading", gives the
  cost.
* Posting runs at one entry per cycle while a queue's lines have at most
  four sharers and the host's snoop round trip stays within the bound in
  *Visalia-CQ specification*, section "Credits and queues".
