Clean sign-off of the three steppings with the bands filled evenly
==================================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit ef9540d with an empty build folder and the locked limits
beside it, from 12:43 to 14:37 on 2026-12-23. It built A0 of every
level from the RTL to GDS and hand-off views, B0 by ECO on A0's routed
databases and C0 by the functional ECO on B0's, then ran the whole
sign-off on the nine configurations, two at a time with the partitions
before their top and the tops one after the other, and ``make checks``,
``make checks-b0`` and ``make checks-c0``. Nothing was written by hand
between the stages. Other work (a CI run at two parts of three threads
and a trial sign-off of the A0 top) shared the machine during its first
half hour.

Commit ef9540d differs from ``clean-signoff-7``'s in the top's placement
script, which deals the response chain's bits out to the bands over
each bank so that every band carries about as many crossings as the
others (``runs/top-band-balance.rst``), and in the divisor of the top's
B0 and C0 change share (16,456, the standard cells of the new routed A0
top). The partitions' inputs did not change.

Sign-off was version 1.6d, and its lock check passed on every
configuration. The partitions' runs took 8 to 11 minutes, two at a
time; the tops 17, 18 and 19 minutes.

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

Layouts
-------

A working build of the same commit gave the same DEFs byte for byte.
The partitions' DEFs are those of ``clean-signoff-7``.

=================  ================
Final DEF          SHA-256 (start)
=================  ================
home_bank, A0      792214a63d2f
post_engine, A0    a027f4315be1
visalia_cq, A0     5135023bc6c6
home_bank, B0      711ba0b2ffd5
post_engine, B0    1b1859b2b5ba
visalia_cq, B0     de28ace9a252
home_bank, C0      be1c5f2927dd
post_engine, C0    cf42328e978e
visalia_cq, C0     de28ace9a252 (the B0 top)
=================  ================

Sign-off figures
----------------

Setup at SS and hold at any corner, from each configuration's report;
the worst transition is at SS.

===============  ==========  =========  ==============================================
Configuration    Setup (ps)  Hold (ps)  Other
===============  ==========  =========  ==============================================
home_bank        +2.6        +10.9      21,288 placed cells, IR 0.52%
post_engine      +20.1       +3.4       14,232 placed cells, 56.6% routed
visalia_cq       +39.0       +9.6       16,456 placed cells, IR 1.54%, slew 120.3 ps
home_bank_b0     +8.7        +7.5       change 0.66% (140 added, 1 resized)
post_engine_b0   +7.0        +3.1       change 0.50% (71 added)
visalia_cq_b0    +39.0       +4.6       change 1.72% (11 added, 272 resized); slew 95.5 ps
home_bank_c0     +7.0        +6.1       change 4.67% (950, 11, 39 of 21,428)
post_engine_c0   +7.4        +3.3       change 0.50% (42, 30, 0 of 14,303)
visalia_cq_c0    +39.0       +4.6       the B0 top; slew 95.5 ps, IR 1.54%
===============  ==========  =========  ==============================================

The B0 top's worst transition is ``u_merge1.repeater511/A`` at 95.5 ps
at SS (``bus_repeater3220/A`` at 92.7 ps at TT and 93.0 ps at FF),
against B0's 100 ps. In ``clean-signoff-7`` three pins were over it.

Own checks
----------

Every own check of the three steppings passed (26 targets). Flat timing,
setup at SS / hold at FF: A0 bank +1.0 / +12.6 ps, post engine +19.1 /
+3.9 ps, top with every copy +30.5 / +7.5 ps; B0 +4.6 / +8.1, +6.5 /
+3.0 and +31.8 / +3.9 ps; C0 +3.4 / +6.1, +7.2 / +3.0 and +9.4 / +3.9
ps. The own check of the nets over a bank, on the layout tool's
extraction, reads 97.1 ps at worst on the A0 top (``bus_crossing4259``,
1,816 nets). The B0 top changes 1.72% of its cells (11 added, 272
resized), moves none by more than 0.432 um, and has 4.6% hold cells and
1.1% SLVT. Scan: 23 chains with 22,026 scan flops at A0 and B0 and
23,122 at C0, all on chains. ``runs/signoff.csv`` was renewed by the
``--record`` runs and committed from the clone.
