Constraints and budgets
=======================

Visalia-CQ has two clocks. ``core_clk`` runs the CHI edge, the post
ports, both partitions and nearly all of the top, and ``hclk`` runs the
AHB slave and the hclk half of the register bridge. The two are
asynchronous. Every level is timed in two modes, functional (``func``)
and scan shift (``scan_shift``), at the slow corner (SS, 0.63 V, 100 C)
for setup and at the fast corner for hold. Each level has one constraint
file per mode in ``sdc/``, and each of these sets its mode and sources
the body that it shares with the other mode:

==============  ===============================  ==========================
Level           Mode files                       Body
==============  ===============================  ==========================
visalia_cq      ``visalia_cq.func.sdc``,         ``visalia_cq.sdc``
                ``visalia_cq.scan_shift.sdc``
home_bank       ``home_bank.func.sdc``,          ``partition.sdc``
                ``home_bank.scan_shift.sdc``
post_engine     ``post_engine.func.sdc``,        ``partition.sdc``
                ``post_engine.scan_shift.sdc``
==============  ===============================  ==========================

The files keep to OpenSTA's commands, so synthesis, the layout flow and
sign-off read the same text. All times are in ps and all capacitances
in fF, as the ASAP7 libraries use.

Clocks and margins
------------------

=============  ==========  ================  ==================
Clock          func (ps)   scan_shift (ps)   Levels
=============  ==========  ================  ==================
``core_clk``   1111        10000             all three
``hclk``       2500        10000             visalia_cq only
=============  ==========  ================  ==================

The same margins hold at every level and in both modes:

==================================  =====================================
Item                                Value
==================================  =====================================
Setup uncertainty                   35 ps
Hold uncertainty                    5 ps
Derate, cells and nets              0.95 early, 1.05 late
Derate, SRAMs and register files    0.90 early, 1.10 late (cell delays)
Maximum transition                  150 ps on every net
Port driver                         ``BUFx2_ASAP7_75t_R``
Port load                           5 fF
``scan_en``                         0 in func, 1 in scan_shift (case
                                    analysis)
==================================  =====================================

The fakeram and fakeregfile views exist at the typical corner only, so
their cell delays take 10% each way instead of the 5% that the corner
libraries carry. The top applies that derate only where the partitions
are read flat and the macros are present.

Port budgets are written against the mean clock arrival at the level's
registers, through the ``at_mean_arrival`` helper of the sign-off
installation. Before the clock tree exists that is the ideal clock edge.
Once the tree is built the helper names a register whose arrival is
nearest the mean as the reference pin. A budget of 500 ps on a CHI input
therefore means that the link controller's data arrives 500 ps after the
clock reaches an average register of the top, and the top has the
remaining 611 ps less its setup uncertainty and setup time.

Top ports
---------

The budgets at the top come from the specification's limits. Every
input also has ``-min 0``, and every output ``-min 0``. The partitions'
ports take a hold window of their own, derived below.

=================================  ========  ==============  ==============
Ports                              Clock     func            scan_shift
=================================  ========  ==============  ==============
``chi_*``, in and out              core_clk  500 ps          2000 ps
``post*``, in and out              core_clk  610 ps          2000 ps
``ahb_*``, in and out              hclk      1000 ps         2000 ps
``hresetn``                        hclk      1000 ps         2000 ps
``scan_in[21:0]``                  core_clk  200 ps          2000 ps
``scan_out[21:0]``                 core_clk  150 ps          2000 ps
``scan_in[22]``                    hclk      200 ps          2000 ps
``scan_out[22]``                   hclk      150 ps          2000 ps
``core_rst_n``                     core_clk  bounded, below  bounded, below
``scan_en``                        none      held at 0       held at 1
=================================  ========  ==============  ==============

``hresetn`` is released in step with ``hclk``, so on its paths into the
AHB slave's flip-flops it carries the AHB input budget. Its assertion
path to the AHB response outputs is bounded below.

Chains 0 to 21 shift on ``core_clk`` and chain 22 is the top's own hclk
chain. In func the scan ports carry nothing, but their paths still exist
through the scan flops' data inputs, so they are timed as if a partition
pin flop sat outside (200 ps in, 150 ps out, see below). That keeps the
partitions' scan ports within the same crossing budget as their other
ports.

In func, ``scan_en`` is held at 0 by case analysis, and every scan flop
then takes its ``D`` input. The value on a scan input reaches no
register in that mode, so its setup check means nothing there, and at a
chain head clocked late it made the hold padding cost setup (the post
engine's ``scan_in[3]`` missed setup by 18.5 ps through three hold
cells). Each partition therefore has ``set_false_path -setup`` from its
``scan_in`` ports in func only. The top keeps the check, because its
scan inputs meet the partitions' scan pins, which sign-off's crossing
search would then read as asynchronous inputs, and its own chain heads
have the setup to spare. The hold check stays, and scan shift
times the same paths for setup with the tester's 2000 ps. The proof is
the case analysis itself: the only path from a scan input is into the
``SI`` pin of the chain's first flop, whose mux selects ``D`` while
``SE`` is 0, and ``SE`` of every scan flop is driven from ``scan_en``
through buffers alone (``make check-scan-LEVEL`` shifts through every
chain with ``scan_en`` at 1 and would fail if a chain's ``SE`` came from
elsewhere).

Asynchronous inputs and crossings
---------------------------------

``core_rst_n`` is asserted without a clock. It clears the two reset
synchronizers (``core_clk`` and the bridge's ``hclk`` copy) and also
forces every ``lcrdv``, every TX ``flitv`` and every ``postN_ready`` low
at once. It gets a zero input delay on ``core_clk`` so that the timer
knows it, then a ``set_max_delay`` of one core period with
``-ignore_clock_latency`` and a ``set_false_path -hold``. The bound
covers the recovery check at the synchronizers and the path through the
forcing gates to the outputs, where the output budget is taken out of
it. For example ``core_rst_n`` to ``chi_rxreq_lcrdv`` must stay under
1111 - 500 = 611 ps.

``hresetn`` may be asserted at any time and then forces
``ahb_hreadyout`` high and ``ahb_hresp`` low through one gate each. That
path gets a ``set_max_delay`` of one hclk period with
``-ignore_clock_latency``. Because ``hresetn`` keeps its AHB input
delay, both AHB budgets are taken out of the bound, which leaves
2500 - 1000 - 1000 = 500 ps in func. The path has no hold check.
``hresetn`` is held low over at least two ``hclk`` edges, the first of
which may meet it in its setup window, so at release the slave's flops
already hold ready and OKAY and neither output moves. The
reset check on the RTL and on the routed top samples both outputs 10 ps
after each release to confirm it (*Own checks*, section
"Control outputs around reset").

Paths between ``hclk`` and ``core_clk`` are the bridge's request and
acknowledge, its held command and data, the core-ready flag and the
``core_rst_n`` release into the hclk half. All of them enter a two-flop
synchronizer or are held stable while a synchronized qualifier moves.
Each direction gets a ``set_max_delay`` of one period of the faster
clock (1111 ps in func, 10000 ps in scan shift) with
``-ignore_clock_latency``, and a ``set_false_path -hold``. No clock
groups and no full false paths are used, so a crossing that grows long
in layout still shows.

==============================================  ==========================
Exception                                       Reason
==============================================  ==========================
``set_max_delay`` from ``core_rst_n``           asynchronous assertion,
                                                bounded like a crossing
``set_false_path -hold`` from ``core_rst_n``    no hold relation to any
                                                clock
``set_max_delay`` from ``hresetn`` to           asynchronous assertion,
``ahb_hreadyout`` and ``ahb_hresp``             bounded like a crossing
``set_false_path -hold`` from ``hresetn`` to    release leaves both
``ahb_hreadyout`` and ``ahb_hresp``             outputs unchanged
``set_max_delay`` hclk to core_clk and back     asynchronous clocks,
                                                synchronized crossings
``set_false_path -hold`` hclk to core_clk       no hold relation between
and back                                        asynchronous clocks
``set_false_path -setup`` from ``scan_in*``     ``SI`` is not selected
(func only, partitions)                         while ``scan_en`` is 0
==============================================  ==========================

Partition crossings
-------------------

Every partition port is driven and captured by a flop at its pin. Between
two partition pins, or between a partition pin and a top flop, the top
holds only wire, repeaters and, on the response chain, the merge muxes.
A crossing is therefore one full core cycle from one pin flop to
another, and we share its 1111 ps as follows:

================================================  =======  ===============
Share                                             ps       Estimate at SS
================================================  =======  ===============
Setup uncertainty                                 35       given
Launch: pin flop clock to output, port buffer     220      about 180
Top: wire, repeaters, merge muxes                 616      about 330
Capture: port buffer, wire to the flop, setup     180      about 110
Skew between the two levels' port registers       60       given
Total                                             1111
================================================  =======  ===============

The estimates come from the ASAP7 SS RVT views and the kit's wire
values, without derate:

* A ``DFFHQNx2`` drives 4.5 fF in 94 ps. A ``BUFx4`` that drives the pin
  over about 100 um inside the partition (17.7 fF) adds 84 ps.
* Setup of ``DFFHQNx1`` is 29 ps. An input buffer and a short wire to the
  flop add 50 to 80 ps.
* A repeated wire on M6 with ``BUFx6f`` every 100 um costs 44 ps per
  100 um (32 ps of buffer, 12 ps of wire) at a slew of 54 ps. On M4,
  where the write bus runs in the north strip, it costs 54 ps per
  100 um. The longest crossing is the response chain from bank 3, about
  450 um of bank row: 200 ps of wire and repeaters, three merge muxes
  that stand in for repeaters at about 25 ps more each, and about 40 ps
  of port buffers give 315 ps, or 330 ps with the 5% derate. The write
  bus to bank 3 (about 450 um on M4 plus the drop into the bank) comes
  to about 370 ps.
* Port registers of each level must stay within 30 ps of their level's
  mean clock arrival, so a launching register early and a capturing
  register late can be 60 ps apart.

The top's share keeps about 300 ps in reserve. It pays for detours
around the reserved M6 bands, for drivers that are sized for 100 ps of
transition over the banks, and for the spread of the partitions' clock
latencies against the top's tree.

From the shares, a partition's port delays follow. An input gets the far
end's launch share, the wire and the skew. An output gets the far end's
capture share, the wire and the skew:

============================  =================================  =========
Ports                         func                               scan_shift
============================  =================================  =========
Inputs                        220 + 616 + 60 = 896 ps            2676 ps
Outputs                       180 + 616 + 60 = 856 ps            2676 ps
``post*`` (post engine)       610 + 100 + 60 = 770 ps            2160 ps
============================  =================================  =========

The partition inside then has 1111 - 35 - 896 = 180 ps from an input
pin to its flop, and 220 ps from a flop to an output pin, which is the
room that the table above gives it.

The first shares were 200 ps to launch, 150 ps to capture and 666 ps
for the top. On the routed partitions the capture share was the tight
one: the tree balances at SS, and at FF a port register could sit 20 ps
behind the mean arrival, so the hold padding that it needed took the
last of the 150 ps (the bank's write data and the post engine's bridge
registers missed setup or hold by up to 6 ps). The routed top had at
least 216 ps of setup slack at SS on every crossing between two
partitions, so 50 ps moved from the top's share to the partitions'
(run partitions-port-shares).

The hold side of a crossing is split in the same way. Data leaves the
far end no sooner than its fastest launch allows, and we budget that at
the FF corner with the 5% early derate:

==============================================  ======
Item                                            ps
==============================================  ======
``SDFHx1_ASAP7_75t_L`` clock to ``QN``          23
``BUFx2_ASAP7_75t_L`` behind it, into 5 fF      16
Wire in the top                                 0
Far port register ahead of its level's mean     -30
Earliest arrival after our mean                 9
==============================================  ======

The LVT ``SDFHx1`` is the fastest scan flop that any level uses, since
no level puts SLVT cells on its flops. Every partition output has a port
buffer behind its pin flop, and the top drives each crossing net from a
buffer or gate after its own flop, so we count one ``BUFx2``. The wire
gets no credit, because the shortest crossing is only a channel wide.
Sign-off holds each level's port registers within 30 ps of that level's
mean arrival, and the top's tree is balanced against the partitions'
latencies, so the far register may be clocked up to 30 ps before our
mean. Our own capturing register's offset is the other half of the
60 ps skew share, and the timer sees that one itself.

Every crossing input therefore gets ``-min 9``, and every crossing
output gets ``-min -9``, in both modes, because the far register and its
clock are the same in scan shift. The output figure is the same promise seen from
the launching side: the data must not leave the pin before 9 ps after
the level's mean arrival, which is what the far end's ``-min 9`` takes
for granted. For example, a pin flop of the bank clocked 23 ps after the
mean at FF, whose data comes 28 ps after the mean through the port
buffer, had 6 ps too little hold with ``-min 0`` and would have 3 ps to
spare with ``-min 9``. The scan inputs keep ``-min 0``, because they come
from the top's scan ports, whose own ``-min`` is 0. The ``post*`` ports
keep ``-min 0`` as at the top. The sign-off configurations state the
same figures as the first values of each level's port budgets (0.009 ns
in, -0.009 ns out).

These figures hold only while the top keeps its side, and the proof is
the top's flat timing across the crossings, which reads the real clock
arrivals at both registers. ``core_clk`` and
``scan_en`` take no delay, and ``scan_en`` is held as at the top.

In scan shift the far end of a partition port is either a pin flop or a
top scan port with its 2000 ps budget. We time every partition port as
the second case (2000 + 616 + 60), which leaves more than 7 ns inside.

The post engine's ``postN_valid``, ``postN_qid``, ``postN_entry`` and
``postN_ready`` run straight to the top's north pins. There the far end
is the top's own 610 ps budget, and the top adds an input buffer or the
reset gate on ``postN_ready`` and a short wire, for which we allow
100 ps. The post engine then has 1111 - 35 - 770 = 306 ps inside for
these ports.

``rst_n`` of a partition is driven by the top's reset synchronizer and
is an ordinary crossing. The partition captures it in a pin flop and
spreads it from there with a full cycle.

Synthesis
---------

The netlists are synthesized from these constraints (functional mode) at
the SS corner with RVT, LVT and SLVT cells. Because the port budgets
count from the registers' mean clock arrival, synthesis is told that the
clock arrives with zero latency, so that it does not shift the port
budgets by its own guess of the clock tree. Only rising flops that have
a scan twin are used (``DFFHQNx1`` to ``x3``). ``DFFASRHQNx1`` appears
only in the reset synchronizers, which stay off the scan chains. Clock
gates are those that the RTL places through its wrapper. Every register
keeps its name and polarity. The tool settings and the steps that run
them are listed in *Tools*.

What is checked
---------------

Synthesis reads the func files without a warning. The layout tool read
both modes of every level on the synthesized netlists, the top with both
partitions' netlists read flat beneath it, and its check_setup found no
unconstrained endpoint, missing delay, unclocked register or loop.
OpenSTA's own check agrees in func. In scan shift, standalone OpenSTA
leaves the registers behind clock gates untimed, because an ICG whose
``SE`` is held at 1 passes no rising edge in it, and the ports that such
registers drive then show as unconstrained. Sign-off times these
registers by its own rules. The early sign-off run has not been made,
because the levels have no sign-off configuration yet.

The shares above are estimates from the libraries and the kit's wire
values, not from a routed layout. They will be checked against the
first placement of each level.
