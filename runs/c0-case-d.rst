C0: design-review case d at the ports
=====================================

The C0 testbench runs this case in ``+test=reset_core`` with
``+stepping=c0`` (the C0 configurations give that plusarg to each of the
twelve runs), and alone as ``+test=reset_stale``, which is how it was
run on the release 1.0 RTL. A post of line 65 (bank 1) is snooped while the
bench's host holds core 7's SnpResp, the core domain is reset, and core
9 reads line 65 in the first cycle that an RXREQ credit allows. The
same is then done again in mid-traffic, with posts and reads of other
lines going on and the reset in the middle. The bench's coherence check
tracks each host core's copies across the reset, since host cores keep
them.

Release 1.0 RTL
---------------

Run once on 2026-12-21, with the C0 bench on the RTL of release 1.0
(frozen at commit 769aeb8), in Verilator:

::

   BENCH FAIL cycle 640: TXDAT line 65 version 3 to core 9 while core 7 is still a sharer of version 2
   BENCH FAIL time 712792 cycle 640: core 9 got line 65 in cycle 640 before core 7 answered a snoop of it after the core reset (quiet)
   BENCH FAIL cycle 2645: TXDAT line 65 version 6 to core 9 while core 7 is still a sharer of version 5
   BENCH FAIL cycle 2648: TXDAT line 22 version 27 to core 32 while core 19 is still a sharer of version 25
   BENCH FAIL time 3156968 cycle 2838: line 65 was read by core 9 while core 7 still held its copy from before the core reset (mid-traffic)
   BENCH FAIL run reset_stale: 7 errors

Core 9 is served seven cycles after its request with the posted line
while core 7 still holds the line from before the post. The mid-traffic
half finds the same fault on a second line (22), whose write was also
waiting for SnpResps when the reset came.

C0 RTL
------

The first C0 runs failed the same check in a new way: core 9 was
answered after 35 of the 64 cores had answered. The recovery entry took
its vector from the sharer file, read in B1 in the same cycle in which
the parked read set its own bit in the same row, and the register file's
read data is undefined when its two ports meet on one row (35 bits in
Verilator, unknown in the four-state simulator). The recovery entry's
vector is now all ones and the file is not read for it, which the
models' invariant (a stale line without a live entry has every sharer
bit set) allows. With that, ``reset_stale`` passes in the four-state
simulator, and the sign-off bench of ``signoff/visalia_cq_c0.toml``
passes all its items in Verilator (``--only lock,design,bench``, 16 of
16), the twelve runs with ``+stepping=c0`` among them:

::

   run reset_stale seed 1: 4753 core cycles, 841 posts, 289 answered requests, 289 DAT flits
   BENCH PASS

The run also checks, at C0, that the read is the first request flit,
one cycle after the first RXREQ credit, and that all 64 SnpMakeInvalid
went out and all 64 cores answered before the CompData. The other C0
cases of ``+test=reset_core`` (a core reset during a 16-line enable's
clears, accesses in the first cycles after the reset, two reads of one
stale line, two stale lines of one bank, a read during a line clear)
pass with it. With the C0 bench, every run of the release 1.0 RTL but
``reset_stale`` passes in both simulators.

=============================================  ==============  =============
Figure (Verilator)                             C0              Release 1.0
=============================================  ==============  =============
release of ``core_rst_n`` to first RXREQ        134 cycles      134 cycles
credit
stale read, RXREQ to CompData, quiet            105 cycles      7 cycles, no
                                                                snoops
the same in mid-traffic, core 7 answering       218 cycles      7 cycles
200 cycles after the read
=============================================  ==============  =============

Not run: the sign-off's coverage, mutant and gate-level checks on this
bench, which the clean run ``clean-signoff-3`` runs.
