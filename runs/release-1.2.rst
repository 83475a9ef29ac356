Release 1.2
===========

Release 1.2 is commit bedca10. Its design, flow, constraints, C0 patch
and sign-off configurations are those of commit 8fb8f1d, which run
``clean-signoff-6`` rebuilt from a fresh clone and signed off on all
nine configurations (A0, B0 and C0 of every level) with every own check
of the three steppings passing. Between the two, commit bedca10 and the
two before it change only CI's way of running its parts
(``mk/ci.mk``, ``.ci/run``), the own checks' document, that run's
record, the table of runs and the README. ``runs/signoff.csv`` is the
file that the run's ``--record`` wrote, unchanged from the commit
before it. The repository holds no tag: the release is named by its
commit.

It differs from release 1.1 in C0 alone. The bank's 274 new flip-flops
are scan flops on its chains (``runs/c0-scan.rst``), the own scan and
reset checks run on every stepping (``runs/scan-every-stepping.rst``),
the bench reads every stale line of the four banks after a core reset
(``runs/bench-survivors.rst``), and *Visalia-CQ interface*, section
"Core reset", states the rule under which the top's survivor 25 is
proved equal (``runs/bridge-command-reset.rst``).

The release runs
----------------

In the clean clone of run ``clean-signoff-6``, moved forward to bedca10
with its build folder as that run left it, ``make -j2 signoff-runs
SIGNOFF_FLAGS=--release`` ran ``signoff run signoff/NAME.toml --release
-j 7`` on each configuration, the partitions before their top, from
20:46:07 to 22:16:05 on 2026-12-22 (1 h 30 min). Sign-off was version 1.6d, and its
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
bank's C0 run, for one: setup 0.006207 ns, hold 0.006307 ns, change
share 4.98974%, each equal to the recorded value). ``signoff/pending``
was empty. The partitions took 8 to 10 minutes each, two at a time, and
the tops 19, 21 and 23 minutes for A0, B0 and C0. CI (``bash .ci/run``
with an empty HOME, on a clean clone of bedca10) then ran alone on the
machine and passed in 10 min 14 s, 614 s of it in ``make ci``.

What the release holds
----------------------

For each level and stepping: the routed database, the GDS (the top's
with the partitions' own layouts of the same stepping merged in), and
the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF at SS and
FF, constraints), all rebuilt by ``make signoff`` from this commit as
``doc/integration.rst`` describes. A0 and B0 are release 1.0's layouts
byte for byte, and the post engine's C0 layout is release 1.1's
(``runs/clean-signoff-6.rst``, section "Layouts"). The bank's C0 layout
is new. What the chip's test program sees change from release 1.1 is
the length of three of each bank's chains, with no pin changed
(*Visalia-CQ integration notes*, "From B0 to C0" and "Scan"). The
picture of the bank's C0 cells that ``make c0-picture`` drew in the
clean clone is byte for byte the one committed.

What stays open in release 1.2 is the README's list of weaknesses: thin
hold and slew margins, the bank's C0 change share 2 cells under its
limit, two bank chains 0.04 and 0.03 points under the 10% growth allowed, the
bridge's stale command outside the core reset rule, and mutant
survivors that the interface leaves free.
