C0: checks in the working build
===============================

Beside the clean run ``clean-signoff-3``, the C0 checks below ran in the
working build, whose C0 databases of both partitions are byte for byte
those of the clean run (the same final DEFs by hash). Its B0 top was
built again there after script changes and is also byte for byte the
clean run's.

The adopted C0 form (2026-12-22)
--------------------------------

Commit 28bdaeb: the recovery on entry 0 with the sharer-row vector
(``eco/c0.patch``) and the closing swaps (``flow/lib/c0_close.tcl``),
with ``signoff/pending`` empty. ``make c0-home_bank handoff-c0-home_bank
c0-post_engine handoff-c0-post_engine c0-visalia_cq`` rebuilt the C0
layouts from the B0 databases of this build, which are release 1.0's.
The post engine's C0 layout kept its bytes (final DEF de3830fb0a29) and
the bank's is new (96b414ded816). The runs below used those layouts.

================================  ==========================================================
Run                               Result
================================  ==========================================================
``home_bank_c0``, ``--record``    SIGNOFF PASS, 29 checks passed; eco_cells_pct 4.8618,
(06:18 to 06:37)                  setup +6.4 ps at SS, hold +6.3 ps at FF; mutants pass,
                                  survivor 11 as before
``post_engine_c0``                SIGNOFF PASS, 30 checks passed; eco_cells_pct 0.4937,
(06:40 to 07:07)                  setup +11.7 ps, hold +3.2 ps; mutants pass, survivors 9
                                  and 29 as before
``visalia_cq_c0``, ``--record``   SIGNOFF PASS, 30 checks passed; setup +52.8 ps at SS, hold
(07:23 to 08:10)                  +5.4 ps at FF; levels pass on both partitions; mutants pass,
                                  survivors 18, 25 and 100 (``runs/bench-survivors.rst``)
``make checks-c0``                every check passes (table below)
(06:18 to 06:40)
================================  ==========================================================

The post engine's run was made again because this build's earlier
report of it had failed on its record row, and the top's levels check
reads that report. It ran to a folder of its own and replaced the old
report at 07:08. A first top run (06:37 to 07:22) had already read the
old report, whose GDS hash was that of the post engine's GDS before the
rebuild wrote it again, and failed only on levels ("no run of its own
has judged this GDS"), with 29 checks passed and the same slack. The
run in the table was made after it.

=============================  ================  ================  ===================
Check                          home_bank         post_engine       visalia_cq
=============================  ================  ================  ===================
C0 layout against B0           pass: 4.86%       pass: 0.49%       --
                               (930 + 7 + 106)   (50 + 19 + 0)
hold cells, SLVT               3.2%, 0.2%        5.0%, 0.0%        --
flat setup at SS / hold at FF  +4.9 / +6.3 ps    +9.0 / +2.8 ps    +9.6 / +3.8 ps
crossing skew, SS / FF         --                --                -41.6 to +29.7 /
                                                                   -40.4 to +35.6 ps
reset outputs on the C0 RTL    --                --                pass
=============================  ================  ================  ===================

Before the closing swaps the bank's flat check at SS failed by 8.1 ps at
``u_tracker.taken_blocks`` (``runs/c0-netlist-update.rst``), and the
first ``home_bank_c0`` run on that layout failed only on the stale
pending row and on its record row. These are not the recorded runs.

Own checks on the adopted C0 bank (2026-12-22)
----------------------------------------------

With the bank's C0 ECO of commit 9520277 (next-state cells, x2 flags, the
worst new nets repaired first), the working build's C0 layouts of both
partitions and the top's C0 layout are byte for byte those of run
``clean-signoff-4`` (the same final DEFs by hash). After the C0 hand-off
views were written again, ``make checks-c0`` gave:

=============================  ================  ================  ==========
Check                          home_bank         post_engine       visalia_cq
=============================  ================  ================  ==========
C0 layout against B0           FAIL: 5.92%       pass: 0.49%       --
                               changed
hold cells, SLVT               3.2%, 0.1%        5.0%, 0.0%        --
flat setup at SS / hold at FF  +4.9 / +6.2 ps    +9.0 / +2.8 ps    +8.5 / +3.8 ps
crossing skew, SS / FF         --                --                -41.6 to +29.7 /
                                                                   -40.4 to +35.6 ps
reset outputs on the C0 RTL    --                --                pass
=============================  ================  ================  ==========

The bank's layout check counts 1,088 added, 111 removed and 70 resized
of 21,444 cells, against 5%; the other figures pass. The first try of
the flat checks stopped on their guard, because the hand-off SPEF was
older than the new C0 database, and passed once the views were written
again.

Own checks (``make checks-c0``), clean-signoff-3 layouts
--------------------------------------------------------

=============================  ================  ================  ==========
Check                          home_bank         post_engine       visalia_cq
=============================  ================  ================  ==========
C0 layout against B0           FAIL: 8.74%       pass: 0.49%       --
                               changed
flat setup at SS / hold at FF  +4.6 / +6.3 ps    +9.0 / +2.8 ps    +11.7 / +3.8 ps
reset outputs on the C0 RTL    --                --                pass
=============================  ================  ================  ==========

The top's flat check first stopped on its own guard, because the top's
B0 hand-off SPEF was older than its B0 database, which had been built
again. With the B0 hand-off views written again, ``check-c0-visalia_cq``
passed: setup +11.7 ps at SS and hold +3.8 ps at FF with every partition
copy, and crossing skew at the banks of -41.6 to +29.3 ps at SS and
-40.4 to +35.8 ps at FF (post engine -22.3 to +37.2 ps), against 60 ps.

The top's C0 sign-off
---------------------

``signoff run signoff/visalia_cq_c0.toml`` first stopped on its frozen
check: the top's C0 layout is its B0 layout, and sign-off refuses a
start that equals the final layout. The top now gets a C0 layout of its
own (a copy of B0's) and is held against the routed A0 top as B0 was.
A first run on that layout passed every check that it reached before
it was stopped, but power and IR drop could not run, because they read
the partitions' C0 sign-off reports and this build had none complete.
The partitions' C0 runs were then made in this build (``home_bank_c0``:
28 checks passed, goals open as listed in ``signoff/pending``, record
failed; ``post_engine_c0``: 29 passed, record failed, because
``runs/signoff.csv`` had no C0 rows yet), and the top's after them:

::

   PASS  slack        42 of 42 items passed, 171 s
   PASS  frozen       5 of 5 items passed, 257 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 2518 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail home_bank: build/signoff/home_bank_c0/report.json says FAIL
           fail post_engine: build/signoff/post_engine_c0/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL visalia_cq_c0 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Every check of the top's own passed: setup +52.8 ps at SS and hold
+5.4 ps at FF, the worst signal pin at 99.28 ps, frozen against A0,
equivalence, IR drop, DRC and LVS among them. The top fails only on its
partitions' verdicts and on the missing record row. The levels check
will keep failing while the bank's C0 misses its change goal.
