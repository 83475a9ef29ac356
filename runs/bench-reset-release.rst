Bench: reads at a core reset's release, and the snoop scan's pair node
======================================================================

Three findings on the bench after the four port mends were closed
without a change to the RTL: the review run failing in the four-state
simulator at A0, a bank mutant in the snoop scan that only random stimulus caught, and
a top mutant that takes the reset off a post-engine data register.

Reads at the release
--------------------

``+test=review`` failed in the four-state simulator at A0 with the
simulator's seed 10 and passed with its seeds 1 to 9, 11 and 12::

   BENCH FAIL cycle 4101: TXDAT line 17 version 52 to core 54 while core 21 is still a sharer of version 48

Case 6 keeps random traffic running, pulses the core reset and then
clears the bench's list of active queues. The traffic process and the
test wake at the same falling edge of ``core_clk`` when the reset is
released, and where the traffic process runs first it offers a random
read from the old list. A copy of the bench that printed every random
read within 128 cycles of a release showed the read of line 17 by core
54 in the release cycle (3959), to queue 1, which the reset had
disabled and which the test never enabled again. The interface
(*Visalia-CQ interface*, section "Core reset") forbids that read at A0
and B0 until the queue is enabled again and its INIT bit has fallen. At
C0 such reads are allowed, so the C0 runs passed. The same copy showed
the same race in ``+test=reset_core``, which failed with seed 5 (line 27
to core 39 while core 7 held version 106).

The bench now clears its list of active queues in the cycle in which it
asserts the core reset, beside the reference model's reset, and the
tests no longer clear it after the reset. The printing copy then showed
no random read within 128 cycles of a release in either run (seeds 1, 5,
10 and 12), and both runs passed with seeds 1 to 12.

Snoop scan pair node
--------------------

Bank mutant 1 holds ``pair_any[2*node] && pair_any[2*node+1]`` at 0 in
the scan's count of remaining cores (``u_snoop_scan.pair_many``), at the
node of cores 56 and 57 against 58 and 59. A scan left with one core of
each pair then counts a single core, so it marks itself empty after the
first of the two is sent. When the second can go in the next cycle, it
still leaves in the finishing cycle and nothing is seen, so a line with
just those two sharers is not enough. The new case of ``+test=review``
gives line 19 the sharers 57 and 58 and holds core 58's CompAck, so that
core 58's snoop must wait after core 57's. Four posts then write the
line, the CompAck is let go after 60 cycles, and the bench requires
two snoops, neither core still holding the line, and a read of the new
data. With the node forced to 0 in a scratch copy of the RTL, the run
sent one snoop, core 58 kept the line and the run ended on the
watchdog.

On this checkout the mutant did not survive before the change either.
With the bench of 682f07f the sign-off mutants check of the bank caught
it in ``test=random,seed=2``, and of the twelve runs in the four-state
simulator only that one failed. The catch rested on where that run's
random stimulus happened to fall, and no directed case held it.

Post-engine data register reset
-------------------------------

The mutant removes the reset of a ``post_data_register``, one of the
post engine's wide registers behind a clock gate. On this RTL the
top's draw names it 19, on bank 1's queue slot 2
(``u_post.reset_n stuck at 1 as the condition of 'data_out <= '0;'``),
and the sign-off command proved it equivalent::

   Property proved.  Time =     1.13 sec

No mutant of the write bus register (``u_queues.u_write_bus``) was
drawn here, so it was checked in the simulator. The gate is open while
reset is low, so the register loads the bank queues' chosen entry at
every reset edge. The queues are emptied at the first edge, so from the
second edge on nothing is picked and the entry loaded is zero, which is
the reset value. The reset synchronizer and the partition's reset
register keep the reset low for at least two edges. Outside reset the
register is loaded only together with ``wr_valid``, and the banks read
the bus only with their registered ``wr_valid``. A scratch copy of the
register without its reset, beside a shadow register with it, was run
through the twelve A0 runs. The write bus register differed from its
shadow at one or two reset edges in each run and at no cycle out of
reset, and every run passed. The mutant is equivalent by that
structure, which the runs agree with, so no bench case can show it at
a port.

Runs
----

The rows of twelve runs come from ``make bench-sim`` and
``make c0-bench-sim`` (``SIM_THREADS=1``). The seeded rows were run by
hand on the same argument files with the simulator's seed set.

=================================  ===================  ===================
Run                                Before (682f07f)     After
=================================  ===================  ===================
``+test=review``, simulator seed   fail                 pass
10, A0
``+test=reset_core``, simulator    fail                 pass
seed 5, A0
twelve runs, four-state, A0        not run              12 of 12 pass
twelve runs, four-state, C0        not run              12 of 12 pass
bank mutant 1 in the four-state    caught by            caught by
simulator, A0                      ``random`` seed 2    ``review``
                                   alone
bank mutant 1, sign-off, A0        caught by            caught by
                                   ``random`` seed 2    ``review``
bank mutant 1, sign-off, C0        not run              caught by
                                                        ``review``
=================================  ===================  ===================

The function checks of sign-off (``make ci-function-LEVEL CI_JOBS=3``
and ``make ci-function-c0-LEVEL CI_JOBS=3``) then passed lock, design,
bench, coverage and mutants on both levels at both steppings.

===============  ============  ==============  ==========  ===========  ================
Configuration    Lines         Branches        Mutants     Control      Survivors
===============  ============  ==============  ==========  ===========  ================
home_bank        99.5% (397    99.4% (178 of   29 of 30    20 of 20     10
                 of 399)       179)
home_bank_c0     99.5% (412    99.5% (186 of   29 of 30    20 of 20     11
                 of 414)       187)
visalia_cq       98.9% (1,123  98.7% (447 of   29 of 30    19 of 20     24, 101
                 of 1,136)     453)
visalia_cq_c0    98.9% (1,138  98.7% (455 of   29 of 30    19 of 20     25, 101
                 of 1,151)     461)
===============  ============  ==============  ==========  ===========  ================

The bank's survivor (10 at A0, 11 at C0) inverts the write clock of the
first sharer register file, and is the equivalent survivor 10 of
``runs/bench-survivors.rst``. The top's survivors are the bridge reset
left out of ``command_post`` and bank 2's acknowledge queue, both
recorded there. The top's data register mutant was proved equivalent
(19 at A0, 20 at C0).

Not run or weak
---------------

``make bench-sim`` runs each run once, with the simulator's own default
seed. Seeds 1 to 12 were tried by hand on ``review`` and ``reset_core``
alone, so other races of the same kind may remain in other runs. The
scan case needs core 58's CompAck to be held, and a scan whose second
core can go in the next cycle would still hide the same fault at
another node. The write bus register was judged by simulation and by
the structure of its loads, not by a proof, because no mutant of it was
drawn. Gate-level runs and the B0 configurations were not run.
