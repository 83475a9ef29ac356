Bench: mutant survivors at RTL freeze
=====================================

The mutants check of the sign-off command passed on every level, with
seven survivors between them. Each was read in the mutated source and
the check's logs, and either met by a new directed test or shown to be
invisible at the ports. The RTL and the draw were not changed.

==============  =======  ==========================================  ======================
Level           Mutant   Change                                      Outcome
==============  =======  ==========================================  ======================
post_engine     3        ``grant[0]`` stuck at 1 in the arbiter's    caught by a new test
                         next-after mask
post_engine     9        reset value of one ``older`` bit of bank    equivalent
                         3, slot 2
post_engine     29       reset value of ``update_qid`` bit 4         equivalent
post_engine     103      bank-queue pick restarts from bank 0 after  not caught, order free
                         an idle cycle
visalia_cq      24       bridge reset left out of                    equal under the reset
                         ``command_post``                            rule, proved
visalia_cq      100      bank 2's acknowledge queue reads empty      not caught, a delay left free
                         with one entry
home_bank       10       first sharer register file written on the   equivalent
                         falling edge
==============  =======  ==========================================  ======================

Mutant 3 moves port 3 ahead of ports 0 to 2 after the register side of
the post arbiter wins. While line clears keep the register side
requesting, the arbiter then alternates between it and port 3, and the
other ports starve. The existing fairness test never had the register
side busy. The new test ``post_fairness_beside_clears`` (in
``+test=posts``) enables a queue of 32 lines while all four ports stay
loaded and requires, as the interface does, that no loaded port waits
more than four cycles. The unmutated RTL waits at most 4 cycles in both
simulators. Mutant 3 waited 61 and failed. The run grew from 40 to
43 us of simulation.

Mutants 9 and 29 change reset values that are overwritten before any
use. A slot's ``older`` bits are read only while the slot is occupied,
and the edge that fills it also loads them. ``update_qid`` is masked by
its valid bits while reset is held and in the first cycle after it, and
is reloaded from the grant every cycle. Mutant 24 was taken to be of the
same kind, because the core half reads ``command_post`` only with the
request toggle high, which the same reset clears and whose rising edge
reloads the command. A later proof showed this to hold only while every
core reset lasts until hclk has risen (survivor 25 below).
Mutant 10 makes one register file write at the falling clock edge
inside the cycle. Its address, data and mask come from flops and are the
same at both edges, and the only read that could see the early write is
one of the same row in that cycle, which the model returns as unknown
either way and the bank ignores.

Mutant 103 changes which bank's write goes first after a cycle in which
no bank queue could send. The order of writes to different banks is
free by the interface, each queue's own order is kept by the order
fence, and a bank that keeps requesting never sees the idle cycle, so
no bank starves. Mutant 100 makes bank 2's acknowledge queue look empty
for one cycle after one of two or more entries leaves, which delays an
acknowledge or lets a newer one go first. Nothing is lost or repeated,
and every outcome that depends on acknowledge timing is the same in
either order by the interface. The bench reaches the condition (10 times
in ``+test=tables`` and 6 in ``+test=cases`` in bank 2), and the
queue's own assertion would catch it, but the mutated netlist carries no
assertions. Both are listed as weaknesses of the bench.

A delayed acknowledge is visible at the ports, as a later RXRSP credit
and a later answer to the reads parked on its entry. *Visalia-CQ
interface*, section "Acknowledge timing", now says so and says why the
delay has no bound that the ports can show: an acknowledge waits in its
bank behind work that comes from posts, and the top serves its response
queue in order. The C0 bench prints the largest delay of each run
(three cycles with nothing ahead, up to 15 in ``+test=tables``) but
checks no bound, so mutant 100 still survives. Applied by hand to bank
2's acknowledge queue of the C0 RTL, with its assertions removed as in
the netlist, it triggered 10 times in ``+test=tables`` and 7 in
``+test=cases``, every run passed, and the RXRSP credits came back in
the same cycles as without it. The only change seen at the ports was one
CompData leaving 2 cycles earlier, which the interface allows.

Runs: the mutants check of each level after the new test passed (post
engine 28 of 30 and 19 of 20 in control logic, top 29 of 30 and 19 of
20, bank 29 of 30 and 20 of 20). Every bench run passed on the unmutated
RTL in both simulators.

C0 bench
--------

The mutants check was run on the C0 configurations of the home bank and
the post engine (``signoff/LEVEL_c0.toml``) before and after three new
cases. A new case of ``+test=reset_core`` at C0 clears one stale line of
bank 0 with a one-line queue enable and then reads every other position
of that line's group and the same position of every other group, each of
which must take its 64 snoops: it catches survivors 5 (a line select
stuck at 1) and 9 (a group's clock gate held open). In ``+test=posts``
the fence case starts each round from an empty bank queue at 31 credits,
which catches survivor 18 again as the release 1.0 bench did, and the
initialization case reads another queue's QSTAT while one initializes,
which catches survivor 106. Both were caught at release 1.0. The
survivors that remain are below.

==============  ===============================  ===============================
Level           Before (all, control)            After (all, control)
==============  ===============================  ===============================
home_bank_c0    27 of 30, 20 of 20,              29 of 30, 20 of 20,
                survivors 5, 9, 11               survivor 11
post_engine_c0  27 of 30, 18 of 20,              28 of 30, 19 of 20,
                survivors 9, 18, 29, 103, 106    survivors 9, 29, 103
==============  ===============================  ===============================

Home bank at C0
~~~~~~~~~~~~~~~

Survivor 11 (``clk`` inverted at pin ``wclk`` of
``g_sharer[0].u_sharer.u_macro``) makes the first sharer register file write
at the falling clock edge. It is the same mutant as survivor 10 at A0,
which the release records list as equivalent, and it is left for the same
reason. The write enable, address, data and mask are taken to come from
flops and hold the same values at both edges of the
cycle, so the row is written half a cycle early and holds the same value at
every later rising edge. The only read that could see the early write is one
of the same row in the same cycle, and the register file model returns
unknown data for that read whether or not the write came first. The C0 fix
also keeps the recovery entry off the sharer file read, so it adds no
same-row read of its own. We did not check this again, by proof or by simulation, on the C0 sources.

Survivor 97 came with the flags' next-state gates placed as cells, since
the mutants are drawn from the patched sources. It holds one input of
the gate of flag 6 in group 13 at 1, so that once cleared the flag is
set again by the next clear of another line of its group, and the line's
next read takes 64 needless snoops. The bench then read cleared lines
only right after their own clear. A new case of ``+test=reset_core`` at
C0 clears every line of group 13 of bank 0 in turn, each by a one-line
queue, clears line 0 once more, and reads each line, which must be
answered with no snoop. With it the home bank's C0 mutants check caught
29 of 30 and 20 of 20 in control logic, survivor 11 remaining (a run of
``--only lock,design,bench,coverage,mutants`` on the working build). The
same fault in the other 15 groups is not checked, since the bench reads
no cleared line there after a later clear of its group.

Post engine at C0
~~~~~~~~~~~~~~~~~

Survivors 9 and 29 change reset values that are overwritten before any use,
as at A0. A slot's ``older`` bits are read only while the slot is occupied,
and the edge that fills the slot also loads them. ``update_qid`` is masked by
its valid bit while reset is held and in the first cycle after, and is
loaded from the grant every cycle.

Survivor 103 restarts the bank-queue pick from bank 0 after a cycle in
which no bank queue could send. The order of writes to different banks is
free at the ports, each queue's own order is kept by the order fence, and a
bank that keeps requesting never sees the idle cycle, so no bank starves.
It was left at A0 for the same reason and no port shows it.

Top at C0
~~~~~~~~~

The top's C0 run (``signoff/visalia_cq_c0.toml``) draws its own mutants
over the whole design. In the working build of commit 28bdaeb and in run
``clean-signoff-4`` it left three survivors: 18, 25 and 100 (101 in
``clean-signoff-4``).

Survivor 18 holds the stale flag of line 51 of bank 0 (group 3,
position 3) at 0. The line then never counts as stale, and a read of it
after a core reset is served without the 64 snoops. The bench read that
line of bank 0 only after a clear had reached it, so this was a gap in
the bench. A new case of ``+test=reset_core`` at C0
(``stale_rest_of_bank0``, commit 483d4e3) read, after the reads of the
per-line cases above, every line of bank 0 that was still stale (223 of
256), sixteen reads of sixteen cores at a time; each had to take its own
64 snoops, and the host model fails any CompData of a line that is
still stale. The run grew from 19,379 to 41,789 core cycles (46 us of
the 80 us watchdog), 1.4 s in Verilator. The same flag forced to 0 by
hand in the C0 RTL (in every bank) made the new bench fail on line 204,
bank 0's line 51, with 0 of 64 snoops, while the bench of commit 91f5c63
passed with it. In run ``clean-signoff-5`` the top's C0 mutants check
caught survivor 18 in ``test=reset_core,stepping=c0``.

That case still read the flags of the other three banks only at the
lines that the other cases name, so a flag stuck at 0 elsewhere in banks
1 to 3 went unseen. The case now reads every line of the four banks that
is still stale (``stale_rest_of_banks``): 223 lines of bank 0 and 256 of
each other bank, 991 in all, each of which must take its own 64 snoops.
The banks are read side by side with four reads open in each. A bank
that waits for its SnpResps leaves TXSNP to the other three, so four
keep the channel busy. More would be wrong, since a bank takes no new
read while its recovery entry is held, and once its 8-slot request queue
filled, its next read would stop every bank's reads at the head of the
top's request queue. The 991 lines took 63,472 cycles against 63,424
snoops at one TXSNP flit per cycle, so the case runs at the channel's
rate. Bank 0 alone, sixteen reads at a time, had taken about 100 cycles
a line.

At that rate the run can't end inside the 80 us watchdog: the snoops
alone take 70.5 us and the rest of the run 19,375 cycles (21.5 us). We
raised the watchdog of ``reset_core`` to 120 us, as for ``workload``, and
that of ``reset_stale`` too, which runs the same cases but is not one of
the twelve runs. The A0 bench is unchanged.

==========================================  ================  ================
``+test=reset_core +stepping=c0``           Before            After
==========================================  ================  ================
Core cycles                                 41,694            82,847
Simulated time (watchdog)                   46 us (80 us)     92 us (120 us)
Stale lines read in turn                    223, bank 0       991, four banks
Wall time, own Verilator build              1.42 s            3.18 s
Twelve runs together, own Verilator build   7.5 s             9.2 s
==========================================  ================  ================

The before column is the bench of commit 838761f, and its 41,694 cycles
are also what run ``clean-signoff-5`` printed (the 41,789 above came
from an earlier build of the case). In the sign-off run after the change
the twelve runs took 5.8 s together on the top's C0 configuration and
6.4 s on the bank's, against the 40 s allowed, and ``reset_core`` took
2.2 s.

To see the new case fail, we forced the stale flag of line 51 of bank 3
(group 3, position 3, global line 207) to 0 in a scratch copy of the C0
sources. The flag register was cleared at every edge of its group's
clock, reset included, through a parameter set on ``u_bank3`` alone.
The copy was not committed. With this fault the new bench failed in
``reset_core`` alone, and the bench of commit 838761f passed all twelve
runs::

   BENCH FAIL cycle 29965: TXDAT line 207 to core 15 while it is stale: 0 of 64 cores have answered its SnpMakeInvalid since the core reset
   BENCH FAIL time 33328864 cycle 29971: the read of stale line 207 of bank 3 was answered after 0 snoops, expected 64
   stale: 991 lines of the four banks read in 63419 cycles
   BENCH FAIL run reset_core: 2 errors

After the change, ``signoff run signoff/visalia_cq_c0.toml --only
lock,design,bench,coverage`` passed (coverage 98.8% of lines and 98.7%
of branches, as before), and so did the bank's C0 bench. The top's C0
mutants check caught 29 of 30 (1 more proved equivalent) and 19 of 20
in control logic, survivor 18 in ``test=reset_core,stepping=c0``, with
survivors 25 and 100 left. The gate-level runs were not repeated.

Survivor 25 holds ``bridge_rst_n`` at 1 in the logic of
``command_post`` in ``bridge_hclk``. It is the A0 draw's mutant 24.
Both are proved equal to the RTL at the ports of the bridge, and so at
the top's ports, provided that every core reset lasts until hclk has
risen once (``make prove-bridge-reset``, run
``runs/bridge-command-reset.rst``). Without that rule they are not
equal. After a core reset that ends before hclk rises, the core side
can take the request left from before the reset. If hclk rises while
the core is taking it, the RTL reads WINBASE and the mutant reads
QCFG[0]. The equivalence checker found the same difference and cannot
take the rule. The rule is now stated in *Visalia-CQ interface*, section
"Core reset", and the integration notes, section "Resets", so the
survivor is equal for every use that the interface allows. Outside the
rule the RTL itself can carry out a stale bridge command (design review
P1). At the top's ports the difference is expected to be a few wait
states, which the interface leaves free, so no bench case is proposed.

Survivor 100 makes bank 2's acknowledge queue read empty with one entry,
as mutant 100 at A0. It delays an acknowledge, which *Visalia-CQ
interface*, section "Acknowledge timing", leaves unbounded at the
ports, as described above.

In run ``clean-signoff-5`` the top's C0 mutants check caught 29 of 30
(1 more proved equivalent by the check) and 19 of 20 in control logic,
with survivors 25 and 100.
