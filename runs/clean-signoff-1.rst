Clean sign-off of both steppings
================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit b4944a8 with an empty build folder, from 03:23:51 to
05:00:50 on 2026-12-21 (5,819 s). It built A0 of every level from the
RTL to GDS and hand-off views, then B0 of every level by ECO on A0's
routed databases with their own views, ran the whole sign-off on the six
configurations, two at a time with the partitions before their top, and
then ``make checks`` and ``make checks-b0``. Nothing was written by hand
between the stages. The timing views of every partition and stepping
were written one corner a session by make.

The builds took ten minutes, the ECOs 31 s (bank), 20 s (post engine)
and 81 s (top), and the sign-off runs 11 minutes for each partition and
24 minutes for each top. The final DEFs of all three A0 levels are
byte for byte those of the earlier build in ``build/`` from the same
scripts, so the build repeats exactly.

Verdicts
--------

::

   SIGNOFF PASS home_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL visalia_cq_b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

   FAIL  electrical   7 of 13 items passed, 145 s
         fail slew/func/SS: 13 pins over; worst bus_repeater4119/A 0.1147 ns (at most 0.1),
                            bus_repeater4042/A 0.1138 ns (at most 0.1)
         fail slew/func/TT: 8 pins over; worst bus_repeater4119/A 0.1109 ns (at most 0.1)
         fail slew/func/FF: 6 pins over; worst bus_repeater4119/A 0.11 ns (at most 0.1)

The record check is not applicable in a ``--record`` run, which wrote
the figures of all six configurations to ``runs/signoff.csv``. Every
own check of both steppings passed (``build/checks/summary.txt`` and
``b0_summary.txt``), 14 targets in all. The top's B0 slew is the only
miss. Its cause and the three attempts on it are in *B0: the top's
crossings on sign-off's extraction*, and it stands in
``signoff/pending``.

Figures
-------

==================================  ====================  ====================  ====================
Figure                              home_bank             post_engine           visalia_cq
==================================  ====================  ====================  ====================
A0 setup / hold, sign-off           +12.5 / +4.7 ps       +12.5 / +5.7 ps       +52.8 / +4.0 ps
B0 setup / hold, sign-off           +4.2 / +3.7 ps        +11.7 / +3.2 ps       +23.3 / +5.4 ps
A0 flat SS setup / FF hold          +11.1 / +5.5 ps       +10.0 / +6.2 ps       +18.2 / +3.6 ps
B0 flat SS setup / FF hold          +2.5 / +3.2 ps        +8.5 / +2.8 ps        +17.9 / +3.8 ps
crossing skew at SS / FF (A0)       --                    --                    -41.3 to +37.2 /
                                                                                -40.2 to +35.4 ps
crossing skew at SS / FF (B0)       --                    --                    -40.7 to +37.2 /
                                                                                -39.9 to +35.1 ps
B0 cells added / resized            153 / 0 (0.72%)       71 / 0 (0.51%)        69 / 464 (3.21%)
B0 largest move of an A0 cell       0 um                  0 um                  0.648 um
hold cells A0 / B0, share of area   3.0% / 3.3%           4.9% / 5.0%           4.1% / 4.3%
SLVT share A0 / B0                  0.0% / 0.0%           0.0% / 0.0%           0.0% / 1.8%
IR drop (sign-off)                  0.52%                 0.27%                 1.54%
power (sign-off, A0)                51.35 mW              12.99 mW              220.58 mW
placed standard cells A0 / B0       21,291 / 21,444       13,903 / 13,974       16,597 / 16,666
==================================  ====================  ====================  ====================

The crossing skew includes the post engine's crossings (-22.3 to
+37.2 ps at SS). At the banks it is -41.3 to +30.0 ps at SS and -40.2
to +35.4 ps at FF. The four bank clock pins were 4.6 ps apart at SS
(452.3 to 456.9 ps) and 1.5 ps apart at FF (255.0 to 256.5 ps). The
routed design's over-bank slew, with the scan enable's held nets left
out, was 94.9 ps at most.

Not run: ``signoff run --release``, because B0 of the top is not signed
off.
