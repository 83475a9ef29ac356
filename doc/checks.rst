Own checks
==========

Sign-off measures most of what the specification asks of a level, one
level at a time. Four short checks of our own cover the rest: the scan
chains, the top's control outputs around reset, timing across the
hierarchy, and the targets that sign-off has no bar for. Each is a make
target that reads a level's final files, prints its figures in a small
table and fails when a figure misses its limit, when an input file is
missing or when a tool stops early.

==============================  ===========================================
Target                          Checks
==============================  ===========================================
``check-scan-LEVEL``            scan shift through every chain
``check-reset-visalia_cq``      control outputs of the top's RTL around
                                reset
``check-flat-LEVEL``            flat timing at SS and FF
                                (``check-flat-LEVEL-SS`` for one corner)
``check-targets-LEVEL``         SLVT share, hold cells, utilization,
                                outline, channels and over-bank slew
``checks``                      all of the above for every level, with a
                                summary in ``build/checks/summary.txt``
``check-cases``                 every check against its bad inputs in
                                ``tests/cases``
==============================  ===========================================

A level's own files are ``build/LEVEL/pnr/final.v`` and ``final.def``
and its parasitics ``build/LEVEL/handoff/LEVEL.CORNER.spef``. At the top
the partitions stand as they were handed off, so their netlists are
``build/PARTITION/handoff/PARTITION.v``. Results go to
``build/checks/LEVEL/``. The simulator is named in ``tools/checks.mk``.

Scan shift
----------

``scripts/scan_chains.py`` first traces each chain in the netlist,
backwards from ``scan_out[k]`` to the ``scan_in`` port it starts from.
A chain may pass scan flops (entered at SI, left at QN), buffers, delay
cells, inverters and, at the top, a partition's own chain from its
``scan_out`` pin back to its ``scan_in`` pin. Anything else on the way,
a net with no driver or a constant fails the trace. The trace gives the
chain's length and its number of inversions, and it also counts the scan
flops of the netlists that no chain reaches, which must be none.

The script then writes a testbench that holds ``scan_en`` at 1, ties
every other input low and runs ``core_clk`` and ``hclk`` together at the
scan shift period of 10 ns. Each chain shifts a pattern from a 16-bit
LFSR of its own. Once a chain is full, the next 256 bits at its
``scan_out`` must equal the bits sent ``length`` cycles earlier,
inverted when the chain inverts an odd number of times. The netlist runs
from X on the kit's cell models with their timing left out, and the
macros on the project's own models. The kit has models of the RVT cells
only, so copies renamed to the LVT and SLVT cells are made in
``build/checks/models`` at run time.

This is a flush test. It shows that every chain is connected, that its
clocks reach every flop in shift and that the length is what the
netlist says. Capture, fault coverage and shift timing are left out.
Shift timing is part of sign-off's ``scan_shift`` mode.

Control outputs around reset
----------------------------

``scripts/reset_outputs_tb.sv`` runs the top's RTL in four states with
every input idle. Both resets are asserted at time 0. ``core_rst_n`` is
released between clock edges, asserted again in mid-run between edges
for eight cycles and released again, and ``hresetn`` is then pulsed for
three ``hclk`` cycles in step with ``hclk``. Each core release is
followed by 300 core cycles, which cover the 128-cycle sweep and the
first credits.

The nine core outputs (both RX ``lcrdv``, the three TX ``flitv`` and the
four ``postN_ready``) are sampled at every falling edge of ``core_clk``
and 10 ps after every fall of ``core_rst_n``. They must never be unknown
and must be 0 whenever ``core_rst_n`` is low. ``ahb_hreadyout`` and
``ahb_hresp`` are sampled at every falling edge of ``hclk`` from the
third rising edge with ``hresetn`` low, and must never be unknown.

The check leaves out traffic during reset, which the testbench's
``reset_core`` and ``reset_ahb`` runs cover, and the netlists.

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
WNS and TNS, which must not be negative.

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

The top's own SPEF per corner comes from ``make handoff-visalia_cq``,
and ``check-flat-visalia_cq`` fails on the first file that is missing. The scan shift mode, the SRAMs' delays
beyond their typical views (which make every path through them an
estimate) and slew and capacitance are left out.

Targets
-------

``scripts/check_targets.tcl`` reads the level's final DEF in OpenROAD.
Fillers are left out and taps count only toward utilization.

=============================  =========================================  ==================
Target                         Measured as                                Limit
=============================  =========================================  ==================
SLVT share                     SLVT cells over standard cells             at most 25%
Hold cells                     area of cells named ``holdN`` (hold        under 10% in the
                               repair) or ``hold_padN`` (the route        bank, 8% elsewhere
                               stage's pads) over standard-cell area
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
B0 ECO only adds hold cells. A cell that the ECO adds under another name
would not be counted. A net counts as crossing a bank by its pins, not
by its route, so a net whose pins lie beside a bank but whose route
passes over it is missed. The over-bank slew uses the top's own SPEF and
the partitions' timing views, and it fails when no net crosses a bank,
since that means the measurement found nothing to judge.

Results
-------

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
hold cells, share of area       2.9% (1,453)     5.3% (1,982)     3.0% (1,192)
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

Three figures miss. The bank alone misses setup by 0.8 ps on its
hand-off parasitics, where sign-off's slack check, on its own
extraction, passes by 0.7 ps. The top's crossing skew exceeds the 60 ps
share on the banks' crossings at both corners, although setup and hold
across every crossing pass. The top's tree keeps about 170 ps between
its own registers, and the spread moved from run to run (-64.6 to
+84.2 ps at SS on top-final-1). One net over a bank keeps 100.8 ps of
slew at SS. Each stands in ``signoff/pending``.
