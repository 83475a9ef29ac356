Clean sign-off of the three steppings on the mended RTL
========================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit d22992d with an empty build folder and the locked limits
beside it, from 08:24:34 on 2026-12-23 (to about 10:25, about 2 hours). It built A0 of every
level from the RTL to GDS and hand-off views, B0 by ECO on A0's routed
databases and C0 by the functional ECO on B0's, then ran the whole
sign-off on the nine configurations, two at a time with the partitions
before their top and the tops one after the other, and ``make checks``,
``make checks-b0`` and ``make checks-c0``. Nothing was written by hand
between the stages. Other work shared the machine during the run.

Commit d22992d holds the RTL mends of the four port-level faults
(``runs/port-faults.rst``), the new bench cases, the bank's port
registers repaired at A0 with B0's hold uncertainty
(``runs/bank-port-hold.rst``) and the C0 update's sizing and placement
(``runs/c0-rebuilt-bank.rst``). At 08:37, while the partitions' runs
were going, the clone was brought forward to commit 7f7021e, which
changes only the divisor of the top's B0 and C0 change share in
``signoff/visalia_cq_b0.toml`` and ``signoff/visalia_cq_c0.toml``
(16,599, the standard cells of the rebuilt A0 top, in place of 16,795);
both tops ran on it. No build input changed.

The builds took 9.5 minutes (the bank's C0 update 14 s and its repair
54 s). The partitions' sign-off runs took 8 minutes each, two at a time,
and the tops 16 to 20 minutes each, one after the other. The own checks took about 30 minutes. Sign-off was
version 1.6d, and its lock check passed on every configuration.

Verdicts
--------

::

   SIGNOFF PASS home_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL visalia_cq_b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL visalia_cq_c0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Layouts
-------

A working build of the same commits gave the same DEFs byte for byte
before the run.

=================  ================
Final DEF          SHA-256 (start)
=================  ================
home_bank, A0      792214a63d2f
post_engine, A0    a027f4315be1
visalia_cq, A0     5e5b02a6ccf4
home_bank, B0      711ba0b2ffd5
post_engine, B0    1b1859b2b5ba
visalia_cq, B0     b00bc171b23c
home_bank, C0      be1c5f2927dd
post_engine, C0    cf42328e978e
visalia_cq, C0     b00bc171b23c (the B0 top)
=================  ================

Sign-off figures
----------------

Setup at SS and hold at any corner, from each configuration's report.

===============  ==========  =========  ======================================
Configuration    Setup (ps)  Hold (ps)  Other
===============  ==========  =========  ======================================
home_bank        +2.6        +10.9      21,288 placed cells, IR 0.52%
post_engine      +20.1       +3.4       14,232 placed cells, 56.6% routed
visalia_cq       +37.4       +7.6       16,599 placed cells, IR 1.54%
home_bank_b0     +8.7        +7.5       change 0.66% (140 added, 1 resized)
post_engine_b0   +7.0        +3.1       change 0.50% (71 added)
visalia_cq_b0    +58.9       +2.6       change 2.92%; electrical FAIL
home_bank_c0     +7.0        +6.1       change 4.67% (950, 11, 39 of 21,428)
post_engine_c0   +7.4        +3.3       change 0.50% (42, 30, 0 of 14,303)
visalia_cq_c0    +58.9       +2.6       electrical FAIL, as its B0 layout
===============  ==========  =========  ======================================

The two failures, from the B0 top's report (the C0 top's is the same)::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_merge1.receiver2324/A 0.1057 ns (at most 0.1), u_merge0.receiver1858/A 0.101 ns (at most 0.1)
         fail slew/func/TT: 1 pins over; worst u_merge1.receiver2324/A 0.1003 ns (at most 0.1)

Each pin ends a crossing over a bank, driven by a BUFx12f or BUFx16f
from the next merge stage over about 100 um of M6, where the B0 ECO can
add no buffer. On this A0 top the two middle bands over each bank carry
113 to 133 crossings on 165 tracks against 84 to 98 in the outer bands,
so the straight-track plan leaves these nets between two neighbours over
the whole bank. A plan repeated three times on measured slews, tried in
a scratch clone, left 3 pins over as well (105.6 ps) and was not
adopted. The cure is at A0 (chain repeaters placed so that the middle
bands carry no more than the outer ones), which needs a new A0 top and
was not run. The own check of nets over a bank, on the layout tool's
extraction, reads 94.6 ps at worst and passes; sign-off's extraction
reads the same nets up to 30 ps slower.

Every own check of the three steppings passed (26 targets). Flat timing,
setup at SS and hold at FF: A0 bank +1.0 / +12.6 ps, post engine +19.1
/ +3.9 ps, top with every copy +45.0 / +7.5 ps; C0 top +9.4 / +2.7 ps.
Scan: 23 chains with 22,026 scan flops at A0 and B0 and 23,122 at C0,
all on chains. ``runs/signoff.csv`` was renewed by the ``--record``
runs and committed from the clone.
