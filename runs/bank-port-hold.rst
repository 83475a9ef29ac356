Bank: port registers repaired with B0's hold uncertainty
========================================================

On the new A0 layout of the bank (RTL with the read-wait credit hold and
CompAcks beside reads), sign-off failed one item, hold at FF on the
write data pins, in both modes::

   fail hold/func/FF: -0.002271 ns, wr_data[90] to write_data[90]$_DFF_P_/D; 7 of 9037 endpoints miss, by 0.008517 ns in all

The flow had the same end at +0.5 ps. The B0 ECO ended at -2.4 ps of
hold at FF with B0's 10 ps. In its second and third rounds hold repair
added nothing (RSZ-0064) on about 55 ends, all of them ``wr_data`` to
``write_data`` paths with a ``BUFx2`` port buffer and one or two delay
cells, because setup at SS had nothing left for a pad.

Cause
-----

The input budgets count from the reference register that sign-off picks
near the mean arrival. In the flow's timing of the routed A0 layout the
reference sits within 0.7 ps of the mean at both corners, and the 128
``write_data`` flops, which hang off five leaves under one branch of the
tree, sit on average 7.9 ps behind it at SS and 8.8 ps behind it at FF
(6.3 ps at the nearest one). With the 5% derate on both clock paths,
about 25 ps of the 180 ps that
the capture share leaves are gone before the port buffer. A delay cell
costs two to two and a half times more setup at SS than it gives hold
at FF, so 20 to 35 ps of setup bought only about 10 ps of hold.

Hold repair at A0 also chose poor cells there. It turned port buffers
into ``HB1xp67`` cells that drive the whole wire to the flop (62.6 ps at
SS into 3.6 fF at ``wr_data[16]``) and put delay cells on the pin's own
net, ahead of the port buffer.

Fix
---

* The bank's hold repair after the tree, on the global routes and on
  the extracted routes gives its 180 port registers B0's 10 ps of
  uncertainty (``port_hold_uncertainty``), as it already did for the
  macros' pins, so that A0 pads these paths while it can still place.
* The bank's port buffers and their pin nets are ``dont_touch`` from
  stitch on (``keep_port_buffers``), so hold cells go between the buffer
  and the flop.
* The port buffer is ``BUFx2_ASAP7_75t_L``, which is 9 ps faster at SS
  and 3 ps faster at FF than the RVT one. The crossing hold window
  already counts an LVT ``BUFx2`` as the fastest launch.
* The port registers start as LVT flops, which need about 10 ps less
  setup at SS. Later repair sized all but one of the 128 ``write_data``
  flops again, to RVT ``SDFHx2`` and ``SDFHx3``, so this gained little.
* The last hold pad is an LVT ``HB1xp67`` where setup has 30 ps. No end
  needed one in this run.

Results
-------

Both sign-off runs were full runs (``signoff run signoff/home_bank.toml
-j 4`` and ``signoff run signoff/home_bank_b0.toml -j 4``), on the
layouts that ``make route-home_bank handoff-home_bank b0-home_bank
handoff-b0-home_bank`` built.

=====================================  ====================  ====================
Figure                                 before                after
=====================================  ====================  ====================
A0 flow, setup SS / hold FF (route)    +8.1 / +0.5 ps        +0.5 / +9.1 ps
A0 cells, cell area (route)            21,063, 3,037.6 um2   21,174, 3,066.6 um2
A0 sign-off, setup SS / hold FF        pass / -2.3 ps        +2.6 / +10.9 ps
B0 ECO, added / resized                192 / 8               140 / 1
B0 ECO, setup SS / hold FF             +5.1 / -2.4 ps        +7.1 / +6.0 ps
B0 ECO, hold cell share (upper bound)  3.62%                 3.90%
B0 base of A0 standard cells           21,177                21,288
B0 sign-off, setup SS / hold FF        not run               +8.7 / +7.5 ps
=====================================  ====================  ====================

::

   SIGNOFF PASS home_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed, 0 s
         fail eco_cells_pct: 0.66225, recorded as 0.71861 (within 0.0144)
   SIGNOFF FAIL home_bank_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The B0 run failed only its record, on the smaller change share. The
share was recorded again with ``--record --only frozen,goals``, and the
slack figures of both steppings with ``--record --only slack``. A
second full B0 run then passed::

   SIGNOFF PASS home_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

A rebuild with the committed scripts
gave A0 and B0 DEFs identical to the signed-off ones.

The worst A0 setup end at sign-off is ``wr_data[25]``, whose path holds
three hold buffers (``BUFx2``, ``BUFx4``, ``BUFx2``, 97 ps at SS) ahead
of an ``SDFHx3`` flop. Its hold at FF was not read. At B0 the worst hold
end is ``wr_line[2]``.

Not run
-------

* The post engine and the top were not rebuilt. The flow library changes
  do nothing at a level that sets none of the new settings, but their
  stages will run again on the changed scripts.
* The C0 ECO was not run on the new B0 database.
* The port register skew against the mean was not read off the sign-off
  reports beyond the passing clocks item.
