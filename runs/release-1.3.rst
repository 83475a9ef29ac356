Release 1.3
===========

Release 1.3 is commit 048aaf9, which adds this record. Its design, flow,
constraints, C0 patch and sign-off configurations are those of commit
ef9540d, which run ``clean-signoff-8`` rebuilt from a fresh clone and
signed off on all nine configurations (A0, B0 and C0 of every level)
with every own check of the three steppings passing. Commit ae00753
after it changes the run records, the table of runs, the README and
``runs/signoff.csv``, the file that the run's ``--record`` wrote. The
repository holds no tag: the release is named by its commit.

It differs from release 1.2 in the four port-level mends and what they
brought (``runs/port-faults.rst``): a read's wait behind a bank's writes
is bounded (47 bank cycles, 46 at C0), a CompAck shares B1 with a read,
a lone post port is taken in every cycle, and ``hresetn`` forces the AHB
outputs ready and OKAY without a clock. Every level was laid out again
from the mended RTL; the bank's port registers are repaired at A0 with
B0's hold uncertainty (``runs/bank-port-hold.rst``), the bank's C0
update sizes its cells (``runs/c0-rebuilt-bank.rst``), and the top
fills its bands over the banks evenly (``runs/top-band-balance.rst``).

The release runs
----------------

In the clean clone of run ``clean-signoff-8``, moved forward to ae00753
with its build folder as that run left it, ``make -j2 signoff-runs
SIGNOFF_FLAGS=--release`` ran ``signoff run signoff/NAME.toml --release``
on each configuration, the partitions before their top, from 15:09:30
to 16:32:07 on 2026-12-23 (1 h 23 min). Nothing was rebuilt. Sign-off
was version 1.6d, and its lock check passed on every configuration.

::

   SIGNOFF PASS home_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS post_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS visalia_cq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS home_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS post_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS visalia_cq_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS home_bank_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS post_engine_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS visalia_cq_c0: 31 passed; not applicable: antenna, rebuilt, faults

Each report records ``"release": true``. The record check, which
compares the run's figures with ``runs/signoff.csv``, passed on every
configuration (17 to 19 items each).
``signoff/pending`` was empty. The partitions took 8 to 10 minutes
each, two at a time, and the tops 19, 19 and 18 minutes for A0, B0 and C0, one after the
other.

What the release holds
----------------------

For each level and stepping: the routed database, the GDS (the top's
with the partitions' own layouts of the same stepping merged in), and
the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF at SS and
FF, constraints), all rebuilt by ``make signoff`` from this commit as
*Visalia-CQ integration notes* describe. Every layout is new against
release 1.2; ``runs/clean-signoff-8.rst``, section "Layouts", gives
their hashes. The ports of every level and the outlines are release
1.2's; the pins' places were not compared with release 1.2's layouts.

What stays open in release 1.3 is the README's list of weaknesses:
thin hold and slew margins, the post engine's routed utilization over
its plan, a lone port's rate while a refused post waits, the read
bound reached exactly by the bench, the hresetn two-edge rule, no
design review of the changed B1 select, credit hold and retry
register, the bank's C0 change share 71 changes under its limit, the
bridge's stale command outside the core reset rule, and mutant
survivors that the interface leaves free.
