Bench: four faults seen at the top's ports
==========================================

Four faults were seen at the top's ports on the release RTL, at A0/B0
and at C0 alike: a bank that takes a write in every cycle serves no read
and no replay, a lone post port is taken only every other cycle, each
CompAck takes a read's bank cycle, and ``ahb_hreadyout`` stays low after
``hresetn`` falls until the next rising edge of ``hclk``. Each now has a
test in the bench, written from the interface and the fault's input and
driven only at the top's ports. The bench is held to twelve runs, so the
tests join the runs that already cover their part of the design:
``+test=tables`` for the bank, ``+test=posts`` for the post engine and
``+test=reset_ahb`` for the AHB slave. The C0 patch's testbench hunks
were rebased onto the new file, and its other hunks are unchanged.

The tests
---------

*Reads beside a write stream* (``+test=tables``). Queues 10 to 13 hold
one line each in bank 3 (lines 0x003, 0x007, 0x00B, 0x00F), and ports 0
to 3 each keep a post to their queue offered in every cycle. A ReadOnce
of line 0x013 (bank 3) arrives in stream cycle 100 and one of line 0x010
(bank 0) in cycle 101. Both must get CompData, each within its own
latency in an idle bank, taken first in the same run, plus the bound that
*Visalia-CQ interface*, section "Outcomes where requests meet", states
for a read's wait behind writes (47 cycles, 46 at C0). A second case
parks a ReadOnce of line 0x013 on the entry of a write that waits for
core 5's SnpResp. The SnpResp is released 100 cycles into the stream,
and the replay's CompData must follow within its idle latency plus the
same bound. A third case repeats the first with port 0 alone posting.
While no read waits, the four ports must have one post taken per cycle,
counted over 70 cycles before the reads and 400 cycles after each
answer.

*Read rate with CompAcks* (``+test=tables``). A 64-line queue is
written full and posting stops. Twelve reads are kept queued at the
link, all to the queue's 16 lines in bank 0, alternating ReadShared and
ReadOnce, seven in ten with ExpCompAck, and each CompAck leaves one or
two cycles after its CompData. Counted from 40 cycles after the first
read, 2,000 cycles must carry 2,000 CompData.

*Lone port rate* (``+test=posts``). Port 0 alone keeps a post to queue 1
(16 lines) offered in every cycle, with the other ports, the bridge and
the link quiet. Counted from 8 cycles after the stream starts, 2,000
cycles must take 2,000 posts, and QSTAT and every line must then match
the reference model. A second case takes every pending entry of bank 2
with writes that wait for core 62's SnpResps, so that port 0's stream
of 64 posts into a 16-line queue stops with its next post refused by a
full bank queue. The bench checks that the stream stopped. Once the
SnpResps return, the ring has been written exactly once, so QSTAT and the
image of each line show any post out of port order or taken twice. A
scratch copy of the release RTL whose post engine keeps a taken post in
its skid buffer while the bank queue is down to its last slot was run to
show that: ``QSTAT[230] reads 0000080a after 64 posts`` (ten posts taken
twice), and every line of the queue then read as an image the line never
had. Apart from the lone port's rate, which fails on the release RTL in
any case, no other case of ``+test=posts`` failed on that copy.

*hresetn between hclk edges* (``+test=reset_ahb``). Queue 20
initializes and its line clear waits for core 61's SnpResp, so a QCFG
write that enables queue 21 is held in wait states. ``hresetn`` falls a
quarter period after a rising edge of ``hclk``. ``ahb_hreadyout`` must
be 1 and ``ahb_hresp`` 0 50 ps later, and at every rising edge of
``core_clk`` until the release. In the second case (queues 22 and 23)
``hclk`` stops low for 40 core cycles after the assertion, and
``hresetn`` is released two rising edges after it runs again. In both
cases the abandoned write is read back and accepted either as carried
out, in which case the reference model takes it, or as not carried out.

Before and after
----------------

The runs before the mends were made on commit 3ea3eae:
``signoff run signoff/visalia_cq.toml --only design,bench -j 3`` and,
after ``make c0-src``, the same with ``signoff/visalia_cq_c0.toml``. Both
failed their bench check with 13 of 16 items passed, on the same lines at
A0 and C0 (the C0 bounds are one cycle lower)::

   ReadOnce of line 0x013 in bank 3 got no CompData in 999 cycles while 4 ports posted into bank 3 in every cycle, the bound is 54 cycles (7 in an idle bank and 47 behind writes)
   ReadOnce of line 0x013 parked on its pending entry got no CompData in 1000 cycles while 4 ports posted into bank 3 in every cycle, the bound is 58 cycles (11 in an idle bank and 47 behind writes)
   1180 CompData in 2000 cycles from reads kept queued to bank 0, half ReadShared, seven in ten with ExpCompAck and CompAck one or two cycles after CompData, expected 2000
   port 0 alone had 1000 posts to queue 1 taken in 2000 cycles, expected 2000 (one per cycle after 8 cycles of start-up)
   ahb_hreadyout 0 ahb_hresp 0 50 ps after hresetn fell between hclk edges during a QCFG write's wait states, expected 1 and 0 (with hclk running)
   ahb_hreadyout or ahb_hresp was wrong at 2 of 7 rising edges of core_clk while hresetn was low (with hclk running), expected 1 and 0 throughout
   ahb_hreadyout 0 ahb_hresp 0 50 ps after hresetn fell between hclk edges during a QCFG write's wait states, expected 1 and 0 (with hclk stopped)
   ahb_hreadyout or ahb_hresp was wrong at 40 of 43 rising edges of core_clk while hresetn was low (with hclk stopped), expected 1 and 0 throughout

The lone-port read case and the refusal case passed on the release RTL,
as a lone port then leaves its bank every other cycle. With only the
post engine's mend in place the lone-port read case failed too (no
CompData in 999 cycles), because a lone port then fills every cycle of
its bank.

The mends were then merged on a scratch branch: the bank's commits up to
4af3c42, the post engine's 629ba65 and the AHB slave's up to ce9718e.
Every bench run passed at A0 and C0.

================================  ==============  ==============  ==============
Case                              Release RTL     Mended, A0      Mended, C0
================================  ==============  ==============  ==============
bank 3 read beside 4 ports        none in 999     54 (bound 54)   53 (bound 53)
parked read's replay              none in 1,000   57 (bound 58)   56 (bound 57)
bank 3 read beside port 0 alone   7               54 (bound 54)   53 (bound 53)
bank 0 read beside the stream     7               7               7
CompData in 2,000 cycles          1,180           2,000           2,000
lone port, posts in 2,000 cycles  1,000           2,000           2,000
lone port stopped by refusal      after 26 (13)   after 27        after 14
hreadyout at hresetn assertion    0               1               1
hreadyout while hclk stopped      0 at 40 of 43   1 throughout    1 throughout
================================  ==============  ==============  ==============

Read latencies are in cycles from the RXREQ flit, or from the last
SnpResp for the replay, to the CompData. The release column gives A0,
with C0 in parentheses where it differs. The bank 3 reads meet their
bound exactly, which is the worst case of the interface's derivation.

On the scratch branch ``make ci-function-visalia_cq CI_JOBS=3`` and
``make ci-function-c0-visalia_cq CI_JOBS=3`` passed lock, design,
bench, coverage and mutants at both steppings. Coverage was 98.9% of
lines and 98.7% of branches at A0 (1,120 of 1,133 and 447 of 453) and
98.9% and 98.7% at C0 (1,135 of 1,148 and 455 of 461). Mutants were 29 of
30 and 19 of 20 in control logic at each stepping. The survivors are the
two already recorded in ``runs/bench-survivors.rst``: the bridge reset
left out of ``command_post`` (24 at A0, 25 at C0) and bank 2's
acknowledge queue reading empty with one entry (101). The bench's
simulation time at A0 went from 3.0 s to 4.3 s, with ``+test=tables``
from 44,720 to 53,692 cycles and ``+test=posts`` from 38,407 to 42,483.

Not run or weak
---------------

No netlist simulation, four-state run or own check was run on the new
tests, and the B0 configurations were not run. The read bounds add the
interface's wait to the latency that the same run measures in an idle
bank, so a mend that also slowed the idle path would be held only by
the workload's latency figure for reads, and not at all for replays,
whose idle latency the interface does not state. The order and
double-take check of the refusal case was shown on the scratch copy of
the release RTL, not on the mended post engine, and that mutation is
not among the sign-off mutants. The post engine's documents were not yet
committed when the mends were merged.
