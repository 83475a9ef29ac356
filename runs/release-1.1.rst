Release 1.1
===========

Release 1.1 is commit 460c0e3. Its design, flow, constraints, C0 patch
and sign-off configurations are those of commit 483d4e3, which run
``clean-signoff-5`` rebuilt from a fresh clone and signed off on all
nine configurations (A0, B0 and C0 of every level) with every own check
of the three steppings passing. Commit 460c0e3 adds only that run's
record, the table of runs, the survivors' record and the README.
``runs/signoff.csv`` is the file that the run's ``--record`` wrote,
unchanged from the commit before it. The repository holds no tag: the
release is named by its commit.

The release runs
----------------

In the clean clone of run ``clean-signoff-5``, moved forward to 460c0e3
with its build folder as that run left it, ``make -j2 signoff-runs
SIGNOFF_FLAGS=--release`` ran ``signoff run signoff/NAME.toml --release
-j 7`` on each configuration, the partitions before their top, from
15:13:38 to 16:37:17 on 2026-12-22. Sign-off was version 1.6d, and its
lock check passed on every configuration.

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

Each report records ``"release": true``. The record check passed on
every configuration: no figure was missing from ``runs/signoff.csv``
or unmeasured, and each recorded figure was met within its band (the
top's C0 run, for one: setup 0.052761 ns, hold 0.005406 ns, power
220.87 mW, change share 2.7475%, each equal to the recorded value).
``signoff/pending`` was empty, so nothing was open. The runs took 7 to
10 minutes for each partition, two at a time, and 20, 18 and 20
minutes for the A0, B0 and C0 tops. CI (``bash .ci/run`` with an empty
HOME, on a clean clone of 460c0e3) ran beside the tops' runs and passed
in 1,112 s.

What the release holds
----------------------

For each level and stepping: the routed database, the GDS (the top's
with the partitions' own layouts of the same stepping merged in), and
the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF at SS and
FF, constraints), all rebuilt by ``make signoff`` from this commit as
``doc/integration.rst`` describes. A0 and B0 are release 1.0's layouts
byte for byte (``runs/clean-signoff-5.rst``, section "Layouts"). C0 adds
the patch ``eco/c0.patch`` (RTL, testbench and reference model), the
C0 ECO scripts (``flow/lib/c0_update.tcl``, ``flow/lib/c0_close.tcl``,
``flow/lib/carry_scan.py``, ``flow/LEVEL/c0.tcl``, ``mk/eco_c0.mk``,
``tools/c0_hooks.tcl``), the
configurations ``signoff/LEVEL_c0.toml``, the C0 own checks
(``mk/checks_c0.mk``) and the run records in ``runs/``. The figures are
those of ``clean-signoff-5``.

What stays open in release 1.1 is the README's list of weaknesses: thin
hold and slew margins, the 274 new flops of each bank off the scan
chains, the bank's C0 change share 29 cells under its limit, mutant
survivors that the interface leaves free or that are equivalent, and
stale flags of banks 1 to 3 read after a reset only at the lines that
the bench names.
