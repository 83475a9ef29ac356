Clean sign-off of the three steppings, third run
================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit 483d4e3 with an empty build folder and the locked limits
beside it, from 13:24:12 to 15:10:59 on 2026-12-22 (1 h 47 min). It
built A0 of every level from the RTL to GDS and hand-off views, B0 by
ECO on A0's routed databases, and C0: the patched copy of the sources,
its synthesis, the netlist update, repair rounds and closing swaps of
each partition's routed B0 database, the partitions' C0 views and the
top's C0 layout. It then ran the whole sign-off on the nine
configurations, two at a time with the partitions before their top and
the tops one after the other, and ``make checks``, ``make checks-b0``
and ``make checks-c0``. Nothing was written by hand between the stages,
and no other run shared the machine.

Commit 483d4e3 is the adopted C0 form of ``runs/c0-working-build.rst``
with one more bench case (``stale_rest_of_bank0`` in
``+test=reset_core`` at C0, ``runs/bench-survivors.rst``, "Top at
C0"); the RTL, constraints and scripts are those of commit 28bdaeb.

The builds took 9 minutes (every layout step of this machine's run
ended within seconds to a minute, far faster than the 23 minutes of
``clean-signoff-4`` on the machine before). The partitions' sign-off
runs took 7 to 8 minutes each, two at a time, and the tops 16 (A0), 18
(B0) and 18 (C0) minutes. Sign-off was version 1.6d, and its lock check
passed on every configuration.

Verdicts
--------

::

   SIGNOFF PASS home_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq_c0: 30 passed; not applicable: antenna, rebuilt, faults, record

   check-scan-home_bank             pass
   check-flat-home_bank             pass
   check-targets-home_bank          pass
   check-scan-post_engine           pass
   check-flat-post_engine           pass
   check-targets-post_engine        pass
   check-scan-visalia_cq            pass
   check-flat-visalia_cq            pass
   check-targets-visalia_cq         pass
   check-reset-visalia_cq           pass
   check-reset-gates-visalia_cq     pass
   check-b0-home_bank               pass
   check-b0-post_engine             pass
   check-b0-visalia_cq              pass
   check-c0-home_bank               pass
   check-c0-post_engine             pass
   check-c0-visalia_cq              pass
   check-c0-reset-visalia_cq        pass

``record`` is not applicable in a ``--record`` run: each configuration
wrote its figures to ``runs/signoff.csv`` without comparing them. The
file came out byte for byte as committed before the run, since every
figure equals that of the working build's ``--record`` runs.
``signoff/pending`` was empty.

Layouts
-------

A0 and B0 of every level have the final DEFs that ``clean-signoff-3``
recorded for release 1.0, so make still rebuilds them byte for byte. The
C0 layouts are those of the working build of commit 28bdaeb.

===========================  ================  ==================
Final DEF                    SHA-256 (start)   Same as
===========================  ================  ==================
home_bank, A0                f22892e97c53      release 1.0
post_engine, A0              70ff1c76dd74      release 1.0
visalia_cq, A0               6299c34b8ec6      release 1.0
home_bank, B0                a96011f1bc5a      release 1.0
post_engine, B0              83e89e781bb0      release 1.0
visalia_cq, B0               fd6e437e4230      release 1.0
home_bank, C0                96b414ded816      the working build
post_engine, C0              de3830fb0a29      the working build
visalia_cq, C0               fd6e437e4230      B0 (the top's own layout)
===========================  ================  ==================

Sign-off figures
----------------

Setup at SS and hold at any corner, from each configuration's report.

===============  ==============  ==============  ============  ==========================================
Configuration    Setup (ps)      Hold (ps)       Cell area     Other
===============  ==============  ==============  ============  ==========================================
home_bank        +12.5           +4.7            3,056.1 um2   21,291 placed cells, IR 0.52%
post_engine      +12.5           +5.7            2,406.6 um2   13,903 placed cells, IR 0.27%
visalia_cq       +52.8           +4.0            2,672.0 um2   16,597 placed cells, IR 1.54%
home_bank_b0     +4.2            +3.7            3,066.9 um2   change 0.72%
post_engine_b0   +11.7           +3.2            2,411.4 um2   change 0.51%
visalia_cq_b0    +52.8           +5.4            2,678.2 um2   change 2.75%
home_bank_c0     +6.4            +6.3            3,224.8 um2   change 4.86% (930 added, 7 removed,
                                                               106 resized), 22,367 placed cells,
                                                               utilization 54.3%, IR 0.52%
post_engine_c0   +11.7           +3.2            2,413.0 um2   change 0.49% (50, 19, 0), 14,005 cells
visalia_cq_c0    +52.8           +5.4            2,678.2 um2   power 220.87 mW, IR 1.54%
===============  ==============  ==============  ============  ==========================================

No kept cell moved at C0, and DRC and the router's markers were 0 on
every configuration. Bench at C0: post 1,000 and read 1,000 per 1,000
cycles, read latency 7 cycles. Mutants at C0: bank 29 of 30 and 20 of
20 in control logic (survivor 11), post engine 28 of 30 and 19 of 20
(survivors 9, 29, 103), top 29 of 30 (1 more proved equivalent) and 19
of 20 (survivors 25, 100); the top's mutant 18, which survived in
``clean-signoff-4``, was caught by ``test=reset_core,stepping=c0``.
Coverage at C0: bank 99.5% of lines and 99.5% of branches, post engine
99.7% and 99.0%, top 98.8% and 98.7%.

C0 own checks
-------------

======================  ======================================================
Check                   Figure
======================  ======================================================
bank C0 layout          4.86% (930 + 7 + 106 of 21,444), no kept cell moved,
                        0 of 9 macros and 0 of 57,736 grid shapes changed,
                        hold cells 3.2% of cell area, SLVT 0.2% (55 cells)
post engine C0 layout   0.49% (50 + 19 + 0 of 13,974), none moved, 0 of 2
                        macros and 0 of 15,195 grid shapes changed, hold
                        cells 5.0%, SLVT 0.0% (1 cell)
bank flat timing        setup +4.9 ps at SS, hold +6.3 ps at FF
post engine flat        setup +9.0 ps at SS, hold +2.8 ps at FF
top flat, every copy    setup +9.6 ps at SS, hold +3.8 ps at FF
crossing skew           -41.6 to +29.7 ps at SS, -40.4 to +35.6 ps at FF
                        (banks); post engine -22.3 to +37.2 ps at SS and
                        -16.3 to +28.5 ps at FF; limit 60 ps either way
reset outputs (C0 RTL)  pass
======================  ======================================================

Excerpt of the top's C0 report (``build/signoff/visalia_cq_c0.log``)
--------------------------------------------------------------------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 71 s
   PASS  slack        42 of 42 items passed, 71 s
   PASS  corners      11 of 11 items passed, 72 s
   PASS  crossings    7 of 7 items passed, 84 s
   PASS  frozen       5 of 5 items passed, 93 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 135 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 172 s
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  constrained  19 of 19 items passed, 172 s
   PASS  sdc          23 of 23 items passed, 174 s
   PASS  routing      6 of 6 items passed, 313 s
   PASS  bench        16 of 16 items passed, 313 s
   PASS  macros       11 of 11 items passed, 315 s
   PASS  power        4 of 4 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
