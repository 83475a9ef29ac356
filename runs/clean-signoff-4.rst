Clean sign-off of the three steppings, second run
=================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit 9520277 with an empty build folder and the locked limits
beside it, started at 23:47:43 on 2026-12-21. It built A0 of every level
from the RTL to GDS and hand-off views, then B0 by ECO on A0's routed
databases, then C0: the patched copy of the sources, its synthesis, the
netlist update and repair of each partition's routed B0 database, the
partitions' C0 views and the top's C0 layout. It then ran the whole
sign-off on the nine configurations, two at a time with the partitions
before their top and the tops one after the other, and ``make checks``,
``make checks-b0`` and ``make checks-c0``. Nothing was written by hand
between the stages, and nothing else ran on the machine but the C0 own
checks of the working build, from 01:45.

The builds took 23 minutes. The partitions' sign-off runs took 16 to 18
minutes each, two at a time, and the tops 41 (A0), 40 (B0) and 40 (C0) minutes.
The lock check passed on every configuration.

Verdicts
--------

::

   SIGNOFF PASS home_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN home_bank_c0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN visalia_cq_c0 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

   OPEN  goals        1 of 2 items passed, 0 s        (home_bank_c0)
           fail eco_cells_pct: 5.9153 (at most 5)
   OPEN  levels       1 of 2 items passed, 0 s        (visalia_cq_c0)
           fail home_bank: build/signoff/home_bank_c0/report.json says OPEN [open: listed at the block's level]

``home_bank_c0`` is open on its change goal alone, which
``signoff/pending`` lists; the run read that row's text as it stood at
commit 9520277, with the old figure, under the same key. The top's C0
run is open only because it reads the bank's verdict; every check of
its own passed.

Rebuilt as release 1.0
----------------------

The final DEFs of A0 and B0 of every level have the SHA-256 sums that
``clean-signoff-3`` recorded for release 1.0's layouts, so make still
rebuilds them byte for byte. The C0 bank's final DEF is that of the
working build.

===========================  ================  ==================
Final DEF                    SHA-256 (start)   Same as
===========================  ================  ==================
home_bank, A0                f22892e97c53      release 1.0
post_engine, A0              70ff1c76dd74      release 1.0
visalia_cq, A0               6299c34b8ec6      release 1.0
home_bank, B0                a96011f1bc5a      release 1.0
post_engine, B0              83e89e781bb0      release 1.0
visalia_cq, B0               fd6e437e4230      release 1.0
home_bank, C0                c8f48cfeab1e      the working build
post_engine, C0              de3830fb0a29      clean-signoff-3
visalia_cq, C0               fd6e437e4230      B0 (the top's own layout)
===========================  ================  ==================

C0 figures
----------

==================================  ===============  ===============
Figure (sign-off)                   home_bank_c0     post_engine_c0
==================================  ===============  ===============
setup at SS / hold at FF            +6.3 / +6.3 ps   +11.7 / +3.2 ps
cells added, removed, resized       1,088, 111, 70   50, 19, 0
change share (goal at most 5%)      5.92%            0.49%
cells moved                         0                0
placed cells                        22,421           14,005
utilization                         54.3%            54.9%
IR drop                             0.52%            0.27%
DRC                                 0                0
mutants caught (all, control)       96.7%, 100%      93.3%, 95.0%
lines, branches covered             99.5%, 99.5%     99.7%, 99.0%
==================================  ===============  ===============

The bank's one mutant survivor is survivor 11, listed in
``runs/bench-survivors.rst``; survivor 97, which came with the flags'
next-state cells, is caught by the new case of ``+test=reset_core``.

The top's C0 run: setup +52.8 ps at SS and hold +5.4 ps at FF, the
worst signal pin at 99.28 ps against 100 ps, IR drop 1.54%, 16,656
placed cells, frozen against the routed A0 top, DRC and LVS passing.

Own checks
----------

``make checks`` (A0) passed every check: scan shift, flat timing,
targets and reset of every level. ``make checks-b0`` passed on every
level. In ``make checks-c0`` the bank's C0 layout check failed on the
change share alone (5.92%, 1,088 + 111 + 70 of 21,444; hold cells 3.2%,
SLVT 0.1%, no cell moved, macros and grid unchanged), which
``signoff/pending`` lists as ``c0-layout-home_bank``. The bank's flat
timing (+4.9 ps setup at SS, +6.2 ps hold at FF) and the post engine's
C0 layout (0.49%) and flat timing passed. The top's C0 flat check and
the C0 reset check were still running when the session that started the
run ended, which stopped them. ``make checks-c0`` was run again in the
same clone and build folder on 2026-12-22 (04:06 to 04:20, nothing
rebuilt). The bank's layout check failed as before, and every other
C0 check passed:

::

   check-c0-home_bank               FAIL
   check-c0-post_engine             pass
   check-c0-visalia_cq              pass
   check-c0-reset-visalia_cq        pass

The top's flat check across every copy gave +8.5 ps setup at SS (bank
2's sharer file into its pending table) and +3.8 ps hold at FF, and the
crossing skew was -41.6 to +29.7 ps at SS and -40.4 to +35.6 ps at FF
against 60 ps, the figures of the working build on the same layouts.
