Clean sign-off of the three steppings, with C0 at full scan
===========================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit 8fb8f1d with an empty build folder and the locked limits
beside it, from 18:41:31 to 20:36 on 2026-12-22 (1 h 54 min). It built
A0 of every level from the RTL to GDS and hand-off views, B0 by ECO on
A0's routed databases, and C0 by the functional ECO on B0's, now with
the bank's new flip-flops on its scan chains (``runs/c0-scan.rst``). It
then ran the whole sign-off on the nine configurations, two at a time
with the partitions before their top and the tops one after the other,
and ``make checks``, ``make checks-b0`` and ``make checks-c0``, which
now hold the scan and reset checks of every stepping
(``runs/scan-every-stepping.rst``). Nothing was written by hand between
the stages. Other work shared the machine during the builds and the
partitions' runs.

Commit 8fb8f1d differs from release 1.1 by the C0 scan of the bank
(``flow/lib/c0_scan.tcl``), the C0 configurations' cell counts without
the SRAM macros, the bench that reads every stale line of the four
banks, the core reset rule in the documents, the bridge proof and the
own checks of every stepping.

The builds took 10 minutes (the bank's C0 update 8 s and its repair
47 s). The partitions' sign-off runs took 8 minutes each, two at a time,
and the tops 19 minutes each. The own checks took 24 minutes, most of
it flat timing. Sign-off was version 1.6d, and its lock check passed on
every configuration.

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
   check-b0-scan-home_bank          pass
   check-b0-post_engine             pass
   check-b0-scan-post_engine        pass
   check-b0-visalia_cq              pass
   check-b0-scan-visalia_cq         pass
   check-b0-reset-gates-visalia_cq  pass
   check-c0-home_bank               pass
   check-c0-scan-home_bank          pass
   check-c0-post_engine             pass
   check-c0-scan-post_engine        pass
   check-c0-visalia_cq              pass
   check-c0-scan-visalia_cq         pass
   check-c0-reset-visalia_cq        pass
   check-c0-reset-gates-visalia_cq  pass

``runs/signoff.csv`` came out byte for byte as committed before the
run, whose C0 rows the working build's ``--record`` runs had written.
``signoff/pending`` was empty.

Layouts
-------

===========================  ================  ==================
Final DEF                    SHA-256 (start)   Same as
===========================  ================  ==================
home_bank, A0                f22892e97c53      release 1.0
post_engine, A0              70ff1c76dd74      release 1.0
visalia_cq, A0               6299c34b8ec6      release 1.0
home_bank, B0                a96011f1bc5a      release 1.0
post_engine, B0              83e89e781bb0      release 1.0
visalia_cq, B0               fd6e437e4230      release 1.0
home_bank, C0                19f7c6e29ce8      the working build (new)
post_engine, C0              de3830fb0a29      release 1.1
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
home_bank_c0     +6.2            +6.3            3,252.8 um2   change 4.99% (956 added, 7 removed,
                                                               107 resized of 21,444), 22,393 placed
                                                               cells, utilization 54.5%, IR 0.52%
post_engine_c0   +11.7           +3.2            2,413.0 um2   change 0.49% (50, 19, 0 of 13,974)
visalia_cq_c0    +52.8           +5.4            2,678.2 um2   power 220.88 mW, IR 1.54%
===============  ==============  ==============  ============  ==========================================

No kept cell moved at C0, and DRC and the router's markers were 0 on
every configuration. Scan shift at C0: setup at SS +7,085 ps (bank),
+7,085 ps (post engine) and +7,257 ps (top), hold at FF as in the
table, with 10 ps of hold uncertainty. Mutants at C0: bank 29 of 30 and
20 of 20 in control logic (survivor 11), post engine 28 of 30 and 19 of
20 (survivors 9, 29, 103; 95 proved equivalent), top 29 of 30 (19
proved equivalent) and 19 of 20 (survivors 25, 100). Coverage at C0:
bank 99.5% of lines and 99.5% of branches, post engine 99.7% and
99.0%, top 98.8% and 98.7%.

C0 own checks
-------------

======================  ======================================================
Check                   Figure
======================  ======================================================
bank C0 layout          4.99% (956 + 7 + 107 of 21,444), no kept cell moved,
                        0 of 9 macros and 0 of 57,736 grid shapes changed,
                        hold cells 3.2% of cell area, SLVT 0.3% (60 cells)
post engine C0 layout   0.49% (50 + 19 + 0 of 13,974), none moved, hold
                        cells 5.0%, SLVT 0.0% (1 cell)
bank flat timing        setup +4.5 ps at SS, hold +6.3 ps at FF
post engine flat        setup +9.0 ps at SS, hold +2.8 ps at FF
top flat, every copy    setup +4.5 ps at SS, hold +3.8 ps at FF, every
                        crossing within the 60 ps skew limit
scan, bank              4 chains of 1,093, 993, 1,092 and 1,069 flops,
                        4,247 of 4,247 flip-flops on them, 256 bits shifted
                        through each with no mismatch
scan, post engine       4 chains, 4,083 of 4,083 flip-flops on them
scan, top               23 chains, 22,955 flip-flops on them, the 10 listed
                        synchronizers off, none else
reset outputs           pass on the C0 RTL and on the C0 netlists (676 core
                        samples, 23 in reset, nothing unknown or high)
======================  ======================================================

At B0 the same scan check found 21,859 flip-flops on the top's 23
chains and the 10 synchronizers off, and the reset check on the B0
netlists passed.
