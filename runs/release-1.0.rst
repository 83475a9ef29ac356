Release 1.0
===========

Release 1.0 is commit df12486. Its design, flow,
constraints and sign-off configurations are those of commit 56cc1a8,
which run ``clean-signoff-2`` rebuilt from a fresh clone and signed off
on all six configurations with every own check passing; the commits in
between change only documents, run records and ``runs/signoff.csv``
(written by that run's ``--record``).

The release runs
----------------

In the clean clone of run ``clean-signoff-2``, moved forward to
df12486 with its build folder as that run left it, ``make -j2
signoff-runs SIGNOFF_FLAGS=--release`` ran ``signoff run
signoff/NAME.toml --release -j 7`` on each configuration, the
partitions before their top, from 08:30:48 to 09:28:49 on 2026-12-21.
Sign-off was version 1.6d, and its lock check passed on every
configuration.

::

   SIGNOFF PASS home_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS post_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS visalia_cq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS home_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS post_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS visalia_cq_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each report records ``"release": true``. The record check, which the
``--record`` run of ``clean-signoff-2`` could not apply, passed on every
configuration: each run's main figures lie within 2% of
``runs/signoff.csv``. ``signoff/pending`` was empty, so nothing was
open. The runs took 8 to 10 minutes for each partition, 19 minutes for
the A0 top and 21 minutes for the B0 top.

What the release holds
----------------------

For each level and stepping: the routed database, the GDS (the top's
with the partitions' own layouts of the same stepping merged in), and
the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF at SS and
FF, constraints), all rebuilt by ``make signoff`` from this commit as
``doc/integration.rst`` describes; the sign-off configurations
``signoff/LEVEL.toml`` and ``signoff/LEVEL_b0.toml``; the B0 ECO scripts
(``flow/lib/eco.tcl``, ``flow/lib/straight_bands.py``,
``flow/LEVEL/eco.tcl``, ``mk/eco.mk``); and the run records in
``runs/``. The figures are those of ``clean-signoff-2``.
