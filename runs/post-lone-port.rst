Post engine: a lone port in every cycle
=======================================

A lone port that offered a post in every cycle was taken only every
other cycle. The queue-state stage masked a port while its previous post
was in the update stage, because that post could still be refused there
and its skid head popped only then. With two entries and a ready that
counted only this cycle's pop, the skid buffer could not have carried a
post per cycle anyway: at that rate an entry stays two cycles, from its
arrival to its update stage.

Now the entry behind a port's post in the update stage competes in the
arbiter, a grant behind a refused post is void, and ``postN_ready``
counts the entry granted in the cycle as leaving. A refused post then
needs somewhere to go, or the buffer overflows. We tried two ways and
placed each with ``make place-post_engine`` on an otherwise unchanged
tree.

Three entries per port
    A third skid register on each port. A lone port reached 2,000 posts
    in 2,000 cycles, but the 540 flip-flops took the placed utilization
    to 56.2%. The clock tree, repair and hold padding added 4.7 points
    on the earlier routes, which would put the routed engine near 61%
    against the specified 55% (at most 57% in the floorplan check), and
    the die area is fixed. Not adopted.

One retry register
    A refused post moves into one register shared by the ports, if it is
    free, and is its port's next candidate. A grant counts as leaving
    only while that register will be free. The skid buffers keep two
    entries. Adopted.

Synthesis of the retry version first missed ``postN_ready``'s D by
2.7 ps, because the cancel and void terms were formed behind the grant.
Forming them per port beside the arbiter gave +42.5 ps.

=========================  ==============  ================  ==============
Figure                     before          three entries     retry register
=========================  ==============  ================  ==============
synthesis cells            9,647           11,380            10,137
synthesis cell area (um2)  1,748.1         2,006.8           1,833.5
synthesis worst slack      +30.9 ps        --                +42.5 ps
placed cells               10,941          12,740            11,391
placed cell area (um2)     2,170.8         2,479.1           2,281.3
placed utilization         50.6%           56.2%             52.6%
placed WNS at SS           +76.3 ps        +73.0 ps          +77.8 ps
placed TNS at SS           0               0                 0
=========================  ==============  ================  ==============

The worst placed paths are the write bus flops to the ``wr_*`` ports in
all three. The new paths after placement, on the placement's parasitic
estimate: ``postN_ready`` D +189.0 ps, ``update_valid`` D +192.8 ps
(+302.9 ps before), ``update_retry`` D +142.7 ps and the skid clock gate
enables +242.2 ps (+267.3 ps at the worst gate before).

A scratch copy of the testbench (not committed) measured 1,000 posts in
2,000 cycles on each port alone into a queue of 16 lines before the
change, and 2,000 in 2,000 with the retry register. That version also and passed with back-to-back drops, grants cancelled behind a
post under initialization, and a lone port into a bank out of pending
credits, which voided 501 grants and filled the retry register 12 times.
The rate of a lone port while the retry register is held (two posts in
three cycles) comes from a cycle model of the skid buffer and arbiter.
Its simulation did not run, because the scratch case's queue never left
initialization, on the old RTL as well.
The function checks (``make ci-function-post_engine``,
``ci-function-visalia_cq``, ``ci-function-c0-post_engine`` and
``ci-function-c0-visalia_cq`` with ``CI_JOBS=3``) passed lock, design,
bench, coverage and mutants at both steppings. Three survivors of the
post engine's draw lie in the new logic, the same at A0 and C0: 9
(``grant_void`` never set for port 1), 91 (``!post_taken`` inverted in
``leave_allowed``) and 98 (``from_retry[1]`` stuck at 1 there, so port 1
never counts a grant as leaving). No bench run has a lone port at full
rate, or a lone port whose posts are refused, so none of the three is
seen. Survivors 8 and 103 of the post engine are the two listed at RTL
freeze (a reset value of one ``older`` bit of bank 3, slot 2, and the
bank-queue pick's pointer), and 24 (25 at C0) and 101 of the top lie in
the bridge and in a bank's acknowledge queue, outside this change.

The routed figures were not run. The release's routes added 235.8 um2
of cells to the placed engine (2,170.8 to 2,406.6 um2). The same growth
on the retry version gives 56.9% routed, and the same ratio 57.2%,
against the floorplan check's ceiling of 57%. The routed utilization is
therefore the open risk of this change.

Bench cases for the survivors
-----------------------------

After the change the post engine's mutants check left survivors 9, 91
and 106 in ``post_queue_state`` beside the listed 8 and 103. Survivor
106 is not a renumbered old one. It holds ``init_qid`` to the bridge's
qid in every cycle but the one that starts an initialization, so a
bridge access to another queue during an initialization lets posts in
early and shows INIT on the other queue, so it is not equivalent. The
C0 survivor 106 of release 1.0 was caught by a read of another queue
during an initialization, which only the C0 bench had, and that read
catches this one too. We did not compare the two draws' texts, so that
they are the same mutant is likely but not shown. None of the A0
records lists it.

``+test=posts`` now has each port alone taken in every cycle (2,000
cycles on port 0 and 500 on each other port), and the refusal case on
every port. There bank 2 starts with no pending credit and then gets
one, so it takes the stream's writes one at a time and the stream's
posts to it are refused again and again. The 128 posts fill a 32-line
ring once and every line is read against the model. With every credit
back the port must again be taken in every cycle for 300 cycles. The
other-queue read during an initialization moved from the C0 hunks to
the A0 bench.

=========================  ===================  ===================
``test=posts``             before               after
=========================  ===================  ===================
core cycles                42,483               53,510
mutants (all, control)     28 of 30, 17 of 20   29 of 30, 19 of 20
survivors                  8, 9, 91, 103, 106   8, 103
=========================  ===================  ===================

Survivor 9 failed on port 1's refused ring (line 606 read as version 0,
expected 247), survivor 91 on port 1's rate (375 posts in 500 cycles)
and survivor 106 on the other-queue read (QSTAT[254] reads 00001000
while only queue 255 initializes). The counts of void grants and retry
fills in the new cases were not taken, since the bench sees only the
ports. The interface's bound of two posts in three cycles while the
retry register is held is not checked, for the same reason.

At C0 (``make ci-function-c0-post_engine CI_JOBS=3``) the mutants check
caught 29 of 30 and 19 of 20 in control logic, 9, 91 and 106 in
``test=posts,stepping=c0``, with survivors 8 and 103 left. The C0 posts
run took 53,987 cycles. The C0 check before these cases was not run
again here.
The top's function checks (``make ci-function-visalia_cq CI_JOBS=3``)
passed lock, design, bench, coverage and mutants, with the listed
survivors 24 and 101 of the top. The top's C0 function checks had not
finished when this record was written.
