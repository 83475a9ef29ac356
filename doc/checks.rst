Own checks
==========

Sign-off measures most of what the specification asks of a level, one
level at a time. Short checks of our own cover the rest: the scan
chains, the top's control outputs around reset, timing across the
hierarchy, the targets that sign-off has no bar for, and at B0 the ECO
rules that sign-off's frozen check does not judge. Each is a make
target that reads a level's final files, prints its figures in a small
table and fails when a figure misses its limit, when an input file is
missing or when a tool stops early.

=====================================  ==========================================
Target                                 Checks
=====================================  ==========================================
``check-scan-LEVEL``                   every flip-flop on a chain or a listed
                                       synchronizer, and scan shift through
                                       every chain
``check-reset-visalia_cq``             control outputs of the top's RTL around
                                       reset
``check-reset-gates-visalia_cq``       the same on the routed top netlist with
                                       the partitions' netlists
``check-flat-LEVEL``                   flat timing at SS and FF
                                       (``check-flat-LEVEL-SS`` for one corner)
``check-targets-LEVEL``                SLVT share, hold cells, utilization,
                                       outline, channels and over-bank slew
``checks``                             all of the above for every level, with a
                                       summary in ``build/checks/summary.txt``
``check-b0-LEVEL``                     the B0 layout against A0's
                                       (``check-b0-layout-LEVEL``) and flat
                                       timing with the B0 constraints
                                       (``check-b0-flat-LEVEL-CORNER``)
``check-b0-scan-LEVEL``,               scan chains and reset outputs on the B0
``check-b0-reset-gates-visalia_cq``    netlists
``checks-b0``                          the B0 checks of every level, with a
                                       summary in ``build/checks/b0_summary.txt``
``check-c0-LEVEL``                     the C0 layout against B0's and flat
                                       timing (*C0 layout and flat timing*)
``check-c0-scan-LEVEL``,               scan chains and reset outputs on the C0
``check-c0-reset-gates-visalia_cq``    netlists
``check-c0-reset-visalia_cq``          control outputs of the C0 RTL around
                                       reset
``checks-c0``                          the C0 checks of every level, with a
                                       summary in ``build/checks/c0_summary.txt``
``prove-bridge-reset``                 the register bridge at its ports, with
                                       the top's survivor 25 and without it,
                                       under the core reset rule (a proof)
``check-cases``                        every check against its bad inputs in
                                       ``tests/cases``
``check-straight-bands``               the B0 ECO's straight-track script on a
                                       small layout, with bad outputs (in CI)
=====================================  ==========================================

A level's own files are ``build/LEVEL/pnr/final.v`` and ``final.def``
and its parasitics ``build/LEVEL/handoff/LEVEL.CORNER.spef``. At the top
the partitions stand as they were handed off, so their netlists are
``build/PARTITION/handoff/PARTITION.v``. The B0 files stand beside them
in ``build/LEVEL/b0/`` and ``build/LEVEL/b0/handoff/``, and the C0 files
of the partitions in ``build/PARTITION/c0/`` and
``build/PARTITION/c0/handoff/``. The top keeps its B0 layout at C0, so
its C0 checks read the top's B0 netlist with the partitions' C0
netlists beneath it. Results go to ``build/checks/LEVEL/``,
``build/checks/LEVEL/b0/`` and ``build/checks/LEVEL/c0/``, so the
steppings never overwrite each other's. The simulator is named in
``tools/checks.mk``.

Scan chains
-----------

``scripts/scan_chains.py`` first traces each chain in the netlist,
backwards from ``scan_out[k]`` to the ``scan_in`` port it starts from.
A chain may pass scan flops (entered at SI, left at QN), buffers, delay
cells, inverters and, at the top, a partition's own chain from its
``scan_out`` pin back to its ``scan_in`` pin. Anything else on the way,
a net with no driver or a constant fails the trace. The trace gives the
chain's length, its number of inversions and the full path of every
flop that it passes (``u_bank2/u_tracker.taken_blocks$_SDFF_PP0_`` at
the top, for example).

The script then counts every flip-flop of the netlists by its full
path. That is every instance of a DFF, SDF or ASYNC cell, and of the
latches DHL and DLL, of which the design has none. Clock gates (ICG)
are not counted. A flip-flop that no chain passes must be one of the
synchronizers that the scan swap (``flow/lib/scan.tcl``) keeps plain,
which means that its name must match a pattern of ``scan_exclude`` in
``flow/LEVEL/setup.tcl``. The script reads that list from the file and
matches it as the swap does, with Tcl's ``string match`` on the
instance name within its level and on its module path (empty, since
the netlists are flat). Each level's flip-flops are judged by that
level's own list, so at the top a bank's flops are judged by the bank's
list and the top's by the top's.

=============  ======================================  ==========================================
Level          ``scan_exclude``                        Flip-flops that it lists
=============  ======================================  ==========================================
home_bank,     ``*sync_2ff* *reset_sync*``             none, since neither partition holds a
post_engine    ``*sync.stage1* *sync.stage2*``         synchronizer
visalia_cq     ``*sync.stage1* *sync.stage2*``         10: both stages of the bridge's
               ``*_reset.stage1* *_reset.stage2*``     ``u_bridge_core.u_request_sync``,
                                                       ``u_bridge_hclk.u_ack_sync`` and
                                                       ``u_bridge_hclk.u_ready_sync``, and of the
                                                       reset synchronizers ``u_core_reset`` and
                                                       ``u_bridge_reset``
=============  ======================================  ==========================================

The report gives a table per level copy (the level itself, then each
partition instance) of its flip-flops, those on the chains, the listed
synchronizers off the chains and the unlisted flip-flops off the
chains, and then names every listed synchronizer with the pattern that
lists it. Any unlisted flip-flop off the chains fails the check, and the
failure gives their count and the first five paths. A scan flop that no
chain passes and a flop that two chains pass fail it too.

It then writes a testbench that holds ``scan_en`` at 1, ties
every other input low and runs ``core_clk`` and ``hclk`` together at the
scan shift period of 10 ns. Each chain shifts a pattern from a 16-bit
LFSR of its own. Once a chain is full, the next 256 bits at its
``scan_out`` must equal the bits sent ``length`` cycles earlier,
inverted when the chain inverts an odd number of times. The netlist runs
from X on the kit's cell models with their timing left out, and the
macros on the project's own models. The kit has models of the RVT cells
only, so copies renamed to the LVT and SLVT cells are made in
``build/checks/models`` at run time. The simulation runs whatever the
count of flip-flops found, so a failing report still gives the shift's
verdict on every chain.

The same check runs on every stepping: ``check-scan-LEVEL`` on A0,
``check-b0-scan-LEVEL`` on B0 and ``check-c0-scan-LEVEL`` on C0, each
top with its partitions' netlists of the same stepping.

This is a flush test. It shows that every chain is connected, that its
clocks reach every flop in shift and that the length is what the
netlist says. Capture, fault coverage and shift timing are left out.
Shift timing is part of sign-off's ``scan_shift`` mode.

Control outputs around reset
----------------------------

``scripts/reset_outputs_tb.sv`` runs the top's RTL in four states with
every input idle but two AHB reads. Both resets are asserted at time 0.
``core_rst_n`` is released between clock edges, asserted again in
mid-run between edges for eight cycles and released again. Each core
release is followed by 300 core cycles, which cover the 128-cycle sweep
and the first credits. ``hresetn`` is released in step with ``hclk`` and
asserted twice more between ``hclk`` edges. The first time, a read of
WINBASE during the sweep is in the first cycle of its ERROR response,
and ``hresetn`` is held for three ``hclk`` edges. The second time, after
the sweep, the same read waits for the bridge, ``hclk`` then stops low
for 40 core cycles, and ``hresetn`` is released two ``hclk`` edges after
the clock runs again.

The nine core outputs (both RX ``lcrdv``, the three TX ``flitv`` and the
four ``postN_ready``) are sampled at every falling edge of ``core_clk``
and 10 ps after every fall of ``core_rst_n``. They must never be unknown
and must be 0 whenever ``core_rst_n`` is low. ``ahb_hreadyout`` and
``ahb_hresp`` are sampled at every falling edge of ``hclk`` from the
third rising edge with ``hresetn`` low, and must never be unknown. While
``hresetn`` is low they must be 1 and 0 at every falling edge of either
clock and 10 ps after each fall of ``hresetn``, and they must still be 1
and 0 10 ps after each release. This last sample backs the constraints'
missing hold check from ``hresetn`` to the two outputs. The check also
fails unless ``ahb_hreadyout`` was 0 (or ``ahb_hresp`` 1) just before
each of the two assertions, so that the forcing is really exercised.

The check leaves out traffic during reset, which the testbench's
``reset_core`` and ``reset_ahb`` runs cover.

``check-reset-gates-visalia_cq`` runs the same testbench, sequence and
judged outputs on the routed top netlist, with the hand-off netlists of
the four banks and the post engine beneath it. The cells run on the
kit's models and the renamed LVT and SLVT copies of the scan check, and
the macros on the project's own models. Every register starts unknown
and the cell models' timing is left out, so the run is zero-delay, and
recovery and removal stay with sign-off. The netlist has the same ports
as the RTL, and the testbench holds ``scan_en`` and ``scan_in`` low. A
run that has not finished after 900 s fails. Its bad input is a copy of
the top netlist in which the gate driving ``chi_rxreq_lcrdv`` loses its
reset input (``reset_gates_ungated_credit.sed``), and the check must
then find that output unknown at the start of reset. Note that this is
caught only at time 0, because all 16 RXREQ credits have been granted
before the mid-run reset, so a start from random values rather than X
would miss it. The sed script names the gate by its output net, so it
must change the netlist, or the case reports that it was not applied.

The same run is made on the B0 top with the partitions' B0 netlists
(``check-b0-reset-gates-visalia_cq``), and on the top's B0 netlist with
the partitions' C0 netlists (``check-c0-reset-gates-visalia_cq``). The
testbench drives only the top's ports, so the partitions are checked
as the top sees them and never alone.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one corner a session. It
reads the kit's views of the corner, the level's final netlist and its
partitions' hand-off netlists, links the level, and reads the level's
SPEF and each partition copy's SPEF at that copy's path. A SPEF older
than its level's final database belongs to an earlier layout, and the
check then stops and asks for the hand-off views to be built again. The
constraints are the level's ``func`` file with propagated clocks, so
derates and uncertainties are those of sign-off. The session reports setup and hold
WNS and TNS, which must not be negative, and lists the ten worst setup
and hold endpoints of the whole level with their start points and
slack, so that a level without partitions also names its failing ends.

For a level with partitions it also takes the worst path to each
endpoint through each partition copy's pins, and lists the ten worst
setup and hold paths that cross a level boundary. For each crossing from
a flop to a flop it reads the clock arrival at both flops' clock pins,
midway between the early and late arrival. The skew between the two must
stay within 60 ps either way, the skew share of a crossing in
*Constraints and budgets*. The table gives, per partition copy, the
range of launch and capture arrivals (the insertion delay on each side)
and of the skew. For example, a flop that launches at 700 ps into one
that captures at 740 ps gives a skew of +40 ps, which helps setup and
costs hold.

A crossing that ends at a clock gate's enable is left out of the skew
figure and listed on its own line with its worst setup slack. The gate's
clock pin stands ahead of the flops that it gates by the gate's own
place in the tree, so its skew says nothing about the flop-to-flop
budget, and such a path is judged by its slack alone. At the top each
bank has four of them, with over 400 ps of setup slack at SS in the
build that introduced this rule.

The top's own SPEF per corner comes from ``make handoff-visalia_cq``,
and ``check-flat-visalia_cq`` fails on the first file that is missing. The scan shift mode, the SRAMs' delays
beyond their typical views (which make every path through them an
estimate) and slew and capacitance are left out.

At B0, ``check-b0-flat-LEVEL-CORNER`` runs the same script on
``build/LEVEL/b0/final.v``, the partitions' B0 hand-off netlists and the
B0 SPEFs, each of which must be newer than its level's
``build/LEVEL/b0/final.odb``. The constraints are
``sdc/LEVEL.func.b0.sdc``, which adds B0's 10 ps of hold uncertainty.
The crossing skew limit stays at 60 ps.

Targets
-------

``scripts/check_targets.tcl`` reads the level's final DEF in OpenROAD.
Fillers are left out and taps count only toward utilization.

=============================  =========================================  ==================
Target                         Measured as                                Limit
=============================  =========================================  ==================
SLVT share                     SLVT cells over standard cells             at most 25%
Hold cells                     area of the cells that a hold step added   under 10% in the
                               and the final layout keeps, over           bank, 8% elsewhere
                               standard-cell area
Utilization (partitions)       cells, taps and macros over the core       52% (bank), 55%
                                                                          (post engine),
                                                                          within 2 points
Aspect ratio (top)             die width over height                      2.5 within 0.1
Channels (top)                 gap from each partition to the nearest     at most 12 um
                               one east of it that overlaps it in height
Over-bank slew (top)           worst slew at SS on the pins of each net   at most 100 ps
                               whose pins lie west and east of a bank
                               and within its height (1 um margin)
=============================  =========================================  ==================

The hold cell limit is B0's. We hold the A0 figure to it too, because the
B0 ECO only adds hold cells. The flow writes the placed design before
and after each hold repair, as ``build/LEVEL/pnr/hold/STEP.before.def``
and ``STEP.after.def``. The steps are ``clock`` (repair after the tree),
``groute`` (on global routes), ``route`` (the routed repair) and
``pads`` (the route stage's delay cells and port buffers). A hold cell
is any instance that a step's after file holds and its before file
lacks, whatever its name, and that ``final.def`` still holds. For
example, a delay cell added on global routes and taken out again by the
top's trim is not counted. The routed repair also repairs setup and the
pads step also puts back port buffers, so every cell they add is counted
and the figure is an upper bound.

Each snapshot must be newer than the stage database that its step
starts from (``stitch.odb`` for ``clock``, ``clock.odb`` for
``groute``, ``groute.odb`` for ``route`` and ``pads``) and not newer
than ``final.def``. Otherwise it belongs to another build, and the check
fails, as it does on a missing snapshot.

A net counts as crossing a bank by its pins, not
by its route, so a net whose pins lie beside a bank but whose route
passes over it is missed. The over-bank slew uses the top's own SPEF and
the partitions' timing views, and it fails when no net crosses a bank,
since that means the measurement found nothing to judge. A net that the
``func`` and ``scan_shift`` constraints both hold at a constant (the
scan enable's repeaters) is left out and counted on its own line,
because sign-off times no edge on it in either mode. On the build of
run ``top-clock-distribution`` three nets were left out, among them the
one at 106.2 ps that had failed the check.

B0 layout
---------

``scripts/check_b0.tcl`` reads a level's B0 layout
(``build/LEVEL/b0/final.def``) and its routed A0 layout
(``build/LEVEL/pnr/final.def``) in OpenROAD. Both are read as text, with
the kit's LEFs, and at the top the partitions' hand-off LEFs, for the
cells' classes and sizes. Fill cells are left out everywhere, and taps
count only as cells that must stay in place.

=============================  =========================================  ==================
Target                         Measured as                                Limit
=============================  =========================================  ==================
Cells added or resized         standard cells that B0 adds or gives       at most 5%
                               another master, over A0's standard cells
Largest move                   largest abs(dx) + abs(dy) of a cell kept   1 um
                               from A0
Macros                         SRAMs and partitions whose master,         none
                               origin or orientation changed, or that
                               one layout lacks
Power grid                     shapes and vias of the special nets that   none
                               only one layout holds
Hold cells                     A0's hold cells that B0 keeps, at their    under 10% in the
                               B0 size, and every cell that B0 adds,      bank, 8% elsewhere
                               over B0's standard-cell area
SLVT share                     SLVT cells over B0's standard cells        at most 25%
=============================  =========================================  ==================

The move bound is the 1 um, x and y together, that the specification
gives a resized cell, and ``B0_MOVE_LIMIT_UM`` on make's command line
sets another. A0's hold cells come from A0's hold snapshots as above,
with the same date checks against A0's ``final.def``. Every cell that
the ECO adds counts as a hold cell, so the share is an upper bound when
the ECO also adds buffers for setup or slew.

Sign-off's own B0 runs (``signoff/LEVEL_b0.toml``) compare logic, clock
tree, pins and outline with A0's routed layout, and bound
``cells_added`` and ``cells_resized`` by a goal of 5% of A0's standard
cells. Our count keeps the same bound on a base that leaves out fill and
taps, and counts every added instance, connected or not. B0's 100 ps
transition limit is judged by sign-off's electrical check, which reads
it from the B0 constraints.

C0 layout and flat timing
-------------------------

``make checks-c0`` runs the B0 layout check on each changed partition's
C0 layout against its routed B0 layout (``B0_STEPPING=C0``), and the
flat timing of every level with the B0 constraints on the C0 netlists
and SPEFs. At the top that is the top's B0 netlist and SPEF with the
partitions' C0 views below it. The group also holds the scan chains of
every level and the reset outputs on the C0 RTL and netlists. Three
figures are counted differently at C0:

=============================  =========================================  ==================
Target                         Measured as                                Limit
=============================  =========================================  ==================
Cells added, removed or        standard cells that C0 adds, removes or    at most 5%
resized                        gives another master, over B0's standard
                               cells, the fix included
Hold cells                     B0's hold cells that C0 keeps (A0's hold   under 10% in the
                               cells and every cell that B0 added) and    bank, 8% elsewhere
                               the delay cells (HB) that C0 adds
Largest move                   as at B0, against B0's places              1 um
=============================  =========================================  ==================

Every cell that the C0 ECO adds cannot count as a hold cell, since the
ECO adds the fix's logic, so only its delay cells do. Macros, power grid
and SLVT share are judged as at B0. The bank's C0 layout fails the
change limit (``runs/c0-netlist-update.rst``), which is also this mode's
failing run on a real input.

Straight tracks
---------------

The B0 ECO of the top lays out its crossings over the banks again with
``flow/lib/straight_bands.py`` (specification, *Straight tracks over
the banks*). ``make check-straight-bands`` runs it on the small layout
of ``tests/cases/straight_bands.def``, written by
``tests/cases/straight_bands_gen.py``: a 20 x 10 um block with its M6
free between 2 and 8 um, and eight nets across it (one straight, two
that swap tracks, one that moves by a single track, a crossing at 95 ps
between two at 45 ps, and a clock net). ``scripts/check_straight_bands.py``
then reads the output and fails when a rewritten net no longer joins its
two ends, when two nets' pieces on one M6 track overlap or end less than
0.25 um apart, when two nets' jogs on one M7 column overlap, when a jog
spans less than two tracks or lacks a via at an end, when the clock net
was rewritten, or when the 95 ps crossing has a neighbour on the next
track at the block's middle. Four bad outputs, each a sed script on the
good one (``tests/cases/straight_bands_*.sed``), must each fail it with
their own message, and the same layout with a special wire in the band
(``straight_bands_special.def``) must be left as it is. All five are
detected. The check covers the script's geometry on this layout only;
on the top, the layout tool's check of the routed design and sign-off's
DRC judge the real wires.

Bad inputs
----------

``make check-cases`` runs each check on inputs that must make it fail
with the message named. The small bank in ``tests/cases/hold_steps``
(40 standard cells, 9 of them SLVT, and a register file) comes with the
DEFs of its four hold steps. Its five hold cells make 7.3% of its cell
area, and an unchanged copy of it passes the B0 layout check.

==============================  ==============================================  ===========================
Case                            Input                                           Fails on
==============================  ==============================================  ===========================
``scan_gated_chain``,           a chain behind a gated clock, a chain           the chain trace
``scan_tied_chain``             through a tied input
``scan_plain_flop``             a plain flop off the chains beside a reset      unlisted flip-flops off
                                synchronizer, judged by the top's list          the chains
``reset_ungated_credit``        a credit output not gated by reset              control outputs in reset
``reset_ungated_hreadyout``,    ``ahb_hreadyout`` or ``ahb_hresp`` not forced   AHB outputs busy in reset
``reset_ungated_hresp``         by ``hresetn``
``reset_ready_kept``            HREADYOUT's flop kept through the AHB reset     AHB outputs moved at
                                                                                release
``bridge_*``                    the bridge with ``command_post`` at 0, its      the bridge proof
                                request's reset removed, its launch ignored,
                                and the survivor and the RTL without the
                                core reset rule
``flat_timing_fast_clock``      the bank with 400 ps of setup uncertainty       setup, with its worst ends
                                                                                listed
``flat_timing_no_top``          the top without its own netlist                 a missing netlist
``targets_slvt``                every RVT cell of the bank swapped for SLVT     SLVT share
``targets_top_outline``         a 2.75:1 top with a 14 um channel and one       aspect ratio, channel,
                                cell, added at the tree's hold step             hold cells
``targets_hold_added``          four delay cells under plain names added by     hold cells (15.2%)
                                the pads step and kept
``targets_hold_stale``          a routed repair snapshot newer than the final   snapshot date
                                DEF
``targets_hold_missing``        no snapshot before the pads step                missing snapshot
``b0_resized``                  3 of 40 cells sized up                          cells added or resized
``b0_moved``                    an inverter moved 1.08 um                       largest move
``b0_macro``                    the register file mirrored                      macros
``b0_power``                    an M5 stripe moved 0.216 um                     power grid
``b0_hold``                     2 large delay cells added                       hold cells (11.5%)
``b0_slvt``                     2 inverters swapped for SLVT                    SLVT share (27.5%)
``b0_flat_stale``               a B0 SPEF older than the B0 database            stale parasitics
==============================  ==============================================  ===========================

Results
-------

Scan chains and reset outputs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layouts of release 1.1 (run ``clean-signoff-5``), every chain of
every level and stepping shifted without a mismatch, and the reset
outputs passed on the routed top of A0, B0 and C0. The count of
flip-flops fails at C0 on the bank's new flops
(``runs/scan-every-stepping.rst``). Each entry below gives the
flip-flops on the chains, the listed synchronizers off them and the
unlisted flip-flops off them.

==========  ====================  ====================  ====================
Stepping    home_bank             post_engine           visalia_cq
==========  ====================  ====================  ====================
A0, B0      3,973, 0, 0           4,083, 0, 0           21,859, 10, 0
C0          3,973, 0, 274 (FAIL)  4,083, 0, 0           21,859, 10, 1,096
                                                        (FAIL)
==========  ====================  ====================  ====================

The chains are 994, 993, 993 and 993 flops long in the bank, 1,021 x 3
and 1,020 in the post engine, and at the top the partitions' 20 chains
with the top's own 879, 879 and 126 (``hclk``).

Clean sign-off run
~~~~~~~~~~~~~~~~~~

``make checks`` and ``make checks-b0`` ran at the end of run
``clean-signoff-2`` (a fresh clone of commit 56cc1a8), on both steppings
of every level, and all 14 targets passed
(``build/checks/summary.txt``, ``b0_summary.txt``).

=====================================  ===============  ===============  ====================
Figure                                 home_bank        post_engine      visalia_cq
=====================================  ===============  ===============  ====================
A0 flat setup at SS / hold at FF (ps)  +11.1 / +5.5     +10.0 / +6.2     +18.2 / +3.6
B0 flat setup at SS / hold at FF (ps)  +2.5 / +3.2      +8.5 / +2.8      +17.9 / +3.8
B0 crossing skew, banks, SS (ps)       --               --               -41.6 to +29.7
B0 crossing skew, banks, FF (ps)       --               --               -40.4 to +35.6
hold cells A0 / B0, share of area      3.0% / 3.3%      4.9% / 5.0%      4.1% / 4.3%
B0 cells added or resized              0.72%            0.51%            2.75%
B0 largest move of a kept cell         0 um             0 um             0.432 um
B0 macros moved, grid shapes changed   0, 0 of 57,736   0, 0 of 15,195   0, 0 of 43,427
SLVT share A0 / B0                     0.0% / 0.0%      0.0% / 0.0%      0.0% / 1.5%
utilization (A0)                       53.4%            54.8%            --
over-bank slew at SS (A0, own)         --               --               94.9 ps, 3 held
                                                                         nets left out
scan shift (A0)                        pass             pass             pass (21,859 flops)
=====================================  ===============  ===============  ====================

The reset checks passed on the top's RTL and on its routed netlist with
the partitions' netlists. The sections below are earlier runs, kept for
what they showed at the time.

Earlier runs
~~~~~~~~~~~~

``make checks`` on the final databases and hand-off views of the
signed-off builds (runs partitions-port-shares, post-write-pins and
top-post-m7) gave the figures below.

==============================  ===============  ===============  ====================
Figure                          home_bank        post_engine      visalia_cq
==============================  ===============  ===============  ====================
chains (flops)                  994, 993 x 3     1,021 x 3,       16 through banks,
                                                 1,020            4 through the post
                                                                  engine, 879, 879,
                                                                  126 (hclk)
scan shift, 256 bits a chain    pass             pass             pass (21,859 flops)
setup WNS / TNS at SS (ps)      -0.8 / -1.4,     +9.7 / 0         +43.1 / 0
                                FAIL
hold WNS / TNS at SS (ps)       +13.8 / 0        +23.5 / 0        +18.6 / 0
setup WNS / TNS at FF (ps)      +93.0 / 0        +96.1 / 0        +276.3 / 0
hold WNS / TNS at FF (ps)       +8.8 / 0         +7.8 / 0         +5.6 / 0
crossing skew at SS (ps)        --               --               -107.0 to +89.4,
                                                                  FAIL
crossing skew at FF (ps)        --               --               -80.3 to +70.2, FAIL
clock arrival at crossings,     --               --               576 to 731 (SS),
both sides (ps)                                                   313 to 428 (FF)
SLVT share                      0.0% (0)         0.0% (2)         0.0% (0)
hold cells (by name), area      2.9% (1,453)     5.3% (1,982)     3.0% (1,192)
utilization                     53.4%            55.0%            --
aspect ratio                    --               --               2.49:1
widest channel                  --               --               10.02 um
over-bank slew at SS            --               --               100.8 ps, FAIL (1 of
                                                                  1,814 nets over
                                                                  100 ps)
==============================  ===============  ===============  ====================

The control outputs of the top's RTL stayed known through both core
resets and low while ``core_rst_n`` was asserted (23 samples in reset,
676 in all), and the AHB outputs stayed known from the third ``hclk``
edge of ``hresetn`` on.

The hold cells of these builds were counted by their names (``holdN``
and ``hold_padN``), since the builds predate the hold snapshots. The
count by comparison, and with it ``check-targets-LEVEL``, needs the next
full build, and until then the check fails on the missing snapshots.

Three figures miss. The bank alone misses setup by 0.8 ps on its
hand-off parasitics, where sign-off's slack check, on its own
extraction, passes by 0.7 ps. The top's crossing skew exceeds the 60 ps
share on the banks' crossings at both corners, although setup and hold
across every crossing pass. The top's tree keeps about 170 ps between
its own registers, and the spread moved from run to run (-64.6 to
+84.2 ps at SS on top-final-1). One net over a bank keeps 100.8 ps of
slew at SS. Each stood in ``signoff/pending`` then; the A0 closure
runs (bank-write-pins, top-clock-distribution) closed all three, as the
table of the clean run above shows.

B0 checks before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Before any B0 database existed, we ran the B0 checks on copies of the
signed-off A0 builds, each level's A0 files standing in for its B0
files, which shows the A0 layouts against B0's constraints.

=========================================  ===================  ===================  ===================
Figure (A0 layout, B0 constraints)         home_bank            post_engine          visalia_cq
=========================================  ===================  ===================  ===================
setup WNS / TNS at SS (ps)                 -0.8 / -1.4, FAIL    +9.7 / 0             +43.1 / 0
hold WNS / TNS at SS (ps)                  +8.8 / 0             +18.5 / 0            +13.6 / 0
setup WNS / TNS at FF (ps)                 +93.0 / 0            +96.1 / 0            +276.3 / 0
hold WNS / TNS at FF (ps)                  +3.8 / 0             +2.8 / 0             +0.6 / 0
crossing skew at SS (ps)                   --                   --                   -107.0 to +89.4,
                                                                                     FAIL
crossing skew at FF (ps)                   --                   --                   -80.3 to +70.2,
                                                                                     FAIL
pins over 100 ps at SS (sign-off)          120, worst 135.8     not run              not run
=========================================  ===================  ===================  ===================

Every hold figure is 5 ps below A0's, as the added uncertainty gives.
The bank's worst setup ends are the write data pin flops, fed from
``wr_data[103]`` and ``wr_data[104]``, as at A0. The tightest hold ends
at FF are the bank's ``u_ack_queue.pin_valid`` (from ``ack_valid``),
scan paths between the post engine's queue entries, and the top's AHB
address registers (``ahb_haddr[6]`` into ``u_ahb.launch_address[3]``
keeps 0.6 ps).

Sign-off's electrical check (``signoff run signoff/home_bank_b0.toml
--only electrical``) failed on the bank's A0 layout at SS with 120 pins
over 100 ps. The worst is ``hold4371/Y`` at 135.8 ps, and 108 of the
pins are on hold delay cells (HB1xp67 to HB4xp67). TT and FF passed.
This is the case in which every net is left at its A0 slew, and it shows
B0's limit reaching sign-off through the B0 constraints.

``check-b0-layout-LEVEL`` was also run on each A0 final DEF edited by a
script (300, 200 and 150 delay cells added, 200, 100 and 100 buffers
sized up, 20 inverters moved by up to 0.216 um) and reported those
changes and no others. The hold share there rests on the stage
databases in place of hold snapshots, so it is no figure of the design.
