Clean sign-off of both steppings, with the top's straight tracks
================================================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran unattended on a fresh
clone of commit 56cc1a8 with an empty build folder, from 07:02:50 to
08:27:44 on 2026-12-21 (5,094 s). As in ``clean-signoff-1`` it built A0
of every level from the RTL to GDS and hand-off views, then B0 of every
level by ECO on A0's routed databases with their own views, ran the
whole sign-off on the six configurations, two at a time with the
partitions before their top, and then ``make checks`` and
``make checks-b0``. Nothing was written by hand between the stages.

The builds took ten minutes; the ECOs 29 s (bank), 25 s (post engine)
and 135 s (top); the sign-off runs 9 minutes for each partition, 19
minutes for the A0 top and 22 minutes for the B0 top. The final DEFs of
all three A0 levels and of both B0 partitions are byte for byte those
of ``clean-signoff-1``, and the B0 top's is byte for byte that of the
scratch run ``b0-top-straight-final``, so the build repeats exactly.

Verdicts
--------

::

   SIGNOFF PASS home_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS home_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS post_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS visalia_cq_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  electrical   13 of 13 items passed, 69 s        (visalia_cq_b0)
   PASS  drc          3 of 3 items passed, 1320 s        (visalia_cq_b0)

The record check is not applicable in a ``--record`` run, which wrote
the figures of all six configurations to ``runs/signoff.csv``. Against
the file of ``clean-signoff-1`` only the B0 top's figures changed (cell
area, changed cells, power, setup slack and wire length). All 14 own
checks of both steppings passed (``build/checks/summary.txt`` and
``b0_summary.txt``). ``signoff/pending`` is empty.

Figures
-------

A0 and the B0 partitions repeat ``clean-signoff-1``; the B0 top is new.

==================================  ====================  ====================  ====================
Figure                              home_bank             post_engine           visalia_cq
==================================  ====================  ====================  ====================
A0 setup / hold, sign-off           +12.5 / +4.7 ps       +12.5 / +5.7 ps       +52.8 / +4.0 ps
B0 setup / hold, sign-off           +4.2 / +3.7 ps        +11.7 / +3.2 ps       +52.8 / +5.4 ps
A0 flat SS setup / FF hold          +11.1 / +5.5 ps       +10.0 / +6.2 ps       +18.2 / +3.6 ps
B0 flat SS setup / FF hold          +2.5 / +3.2 ps        +8.5 / +2.8 ps        +17.9 / +3.8 ps
B0 crossing skew at the banks,      --                    --                    -41.6 to +29.7 /
SS / FF                                                                         -40.4 to +35.6 ps
B0 cells added / resized            153 / 0 (0.72%)       71 / 0 (0.51%)        59 / 397 (2.75%)
B0 largest move of an A0 cell       0 um                  0 um                  0.432 um
hold cells A0 / B0, share of area   3.0% / 3.3%           4.9% / 5.0%           4.1% / 4.3%
SLVT share A0 / B0                  0.0% / 0.0%           0.0% / 0.0%           0.0% / 1.5%
IR drop (sign-off)                  0.52%                 0.27%                 1.54%
power (sign-off, A0 / B0)           51.35 / 51.35 mW      12.99 / 12.99 mW      220.58 / 220.61 mW
placed standard cells A0 / B0       21,291 / 21,444       13,903 / 13,974       16,597 / 16,656
==================================  ====================  ====================  ====================

The B0 top's worst signal pin is ``bus_repeater4158/A`` at 99.28 ps at
SS: it passes by 0.7 ps. The B0 crossing skew with the post engine's
crossings is -41.6 to +37.2 ps at SS. The B0 top's setup rose from
+23.3 ps in ``clean-signoff-1`` to +52.8 ps, because the bank 0 credit
output now has its buffer beside the pin (*B0: the top's crossings on
straight tracks*).
