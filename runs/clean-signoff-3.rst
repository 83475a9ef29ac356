Clean sign-off of the three steppings
=====================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit e4a0df0 with an empty build folder, started at 17:14:49
on 2026-12-21. It built A0 of every level from the RTL to GDS and
hand-off views, then B0 by ECO on A0's routed databases, then C0: the
patched copy of the sources, its synthesis, the netlist update and
repair of each partition's routed B0 database, the partitions' C0 views
and the top's C0 GDS. It then ran the whole sign-off on the nine
configurations, two at a time with the partitions before their top, and
``make checks``, ``make checks-b0`` and ``make checks-c0``. Nothing was
written by hand between the stages. A CI run on another clone shared the
machine for its first 38 minutes.

The builds took 24 minutes, and the partitions' sign-off runs about 20
minutes each, two at a time. The clone lay where no locked limits could
be found beside it, so the lock check was not applicable in this run;
the CI runs of the same commits passed it on every configuration.

Verdicts
--------

::

   SIGNOFF PASS home_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL home_bank_c0 (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF FAIL visalia_cq_c0 (not signed off): 26 passed; failed: frozen, levels, goals; not applicable: lock, antenna, rebuilt, faults, record

   FAIL  goals        1 of 2 items passed, 0 s        (home_bank_c0)
           fail eco_cells_pct: 8.8053 (at most 5)

The top's runs took 44 minutes (A0), 56 minutes (B0) and 44 minutes
(C0), sharing the machine with the C0 runs of the working build. The C0
run of the top read the configuration of commit e4a0df0, whose frozen
start equals the top's C0 layout; sign-off refuses that, its goal then
had no figures, and levels failed on the bank's C0 verdict. Commit
8b717ab gives the top a C0 layout of its own, held against A0 as B0 was,
and that configuration's run in the working build passed every check of
the top's own (``runs/c0-working-build.rst``). The own checks that
follow the sign-off runs had not ended when this record was written;
the working build ran the C0 ones on the same layouts.

Rebuilt as release 1.0
----------------------

The final DEFs of A0 (all three levels) and of B0 (all three levels) are
byte for byte those of release 1.0's design files: the A0 DEFs and the
B0 top's against a build of commit 436e7e6 made the same day, and the B0
partitions' against a build of commit df12486 itself.

===========================  ================  ==================
Final DEF                    SHA-256 (start)   Same as
===========================  ================  ==================
home_bank, A0                f22892e97c53      release 1.0
post_engine, A0              70ff1c76dd74      release 1.0
visalia_cq, A0               6299c34b8ec6      release 1.0
home_bank, B0                a96011f1bc5a      release 1.0
post_engine, B0              83e89e781bb0      release 1.0
visalia_cq, B0               fd6e437e4230      release 1.0
home_bank, C0                f213787a731e      the working build
post_engine, C0              de3830fb0a29      the working build
===========================  ================  ==================

C0 figures
----------

==================================  ===============  ===============
Figure (sign-off)                   home_bank_c0     post_engine_c0
==================================  ===============  ===============
setup at SS / hold at FF            +6.2 / +6.3 ps   +11.7 / +3.2 ps
cells added, removed, resized       1,723, 142, 24   50, 19, 0
change share (goal at most 5%)      8.81%            0.49%
cells moved                         0                0
placed cells                        23,040           14,005
utilization                         54.6%            54.9%
IR drop                             0.52%            0.27%
DRC                                 0                0
mutants caught (all, control)       90.0%, 100.0%    90.0%, 90.0%
lines, branches covered             99.5%, 99.5%     99.7%, 99.0%
==================================  ===============  ===============

The mutant figures are those of the bench of commit e4a0df0; the bench
of commit 0ceefc1 adds the cases that catch the C0 survivors
(``runs/bench-survivors.rst``), and CI ran it on ea11f7b.
