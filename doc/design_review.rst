Visalia-CQ design review
========================

The plan was checked against the specification's targets before design
work, by working concrete cases through it and recomputing its budgets.
Each fault below is shown by a failing case, and each fix is part of
*Visalia-CQ specification*. The message and pipeline models are
described in *Protocol and pipeline models* and run by ``make model``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read of line L waits in B0 while the last SnpResp of L's entry is
       in B1. The entry is released in B2 while the read's check in B1
       still sees it, so the read parks on a freed entry, is never
       replayed, and the core hangs.
     - high
     - The check in B1 treats the entry that B2 releases as absent, so
       the read is served with the new data.
     - ``+test=review`` (final acknowledge and read of one line in adjacent
       cycles, both orders), pipeline model
   * - 2
     - The line SRAMs are never cleared. A queue is enabled and the host
       polls slot 0 before the first post, and finds power-up data or an
       old entry with phase 1 that reads as valid.
     - high
     - Enabling a queue sends one line clear per line, which snoops like
       a write, and posts wait until the clears are done.
     - ``+test=review`` (queue re-created over lines last written with phase 1,
       polled before the first post)
   * - 3
     - Back-to-back posts fill the four words of a line that core A
       polls. Each write sees sharer A and takes its own entry, credit
       and snoop, which caps posting at half rate with two sharers.
     - high
     - Writes make the same check as reads. A write to a line with a live
       entry joins it, sends no snoop and returns its credit at once.
     - ``+test=review`` (snoops per written line against its sharers),
       ``+test=workload`` (``bench_post_permille``)
   * - 4
     - The far bank always wins the response chain, so with ReadOnce to
       bank 3 every cycle, bank 0 serves nothing. With registers at the
       partition pins a two-entry return buffer cannot sustain one read
       per cycle.
     - high
     - Registered ``ret_valid``, round-robin grant from the top that also
       sets the merge muxes, three-entry return buffer. Planned latency
       becomes 8 cycles.
     - ``+test=workload`` (``bench_read_permille`` per bank,
       ``bench_read_latency_cycles``), ``+test=review`` (stream to bank 3 and
       one read to bank 0)
   * - 5
     - Parked reads hold the TXDAT credit taken at dispatch. Sixteen
       sharers re-polling a written line use all 15 credits, and a read
       of an idle line in another bank waits for the slowest SnpResp.
     - medium
     - The return arbiter takes the credit at the grant. A parked read
       holds no credit and no buffer entry.
     - ``+test=review`` (many parked re-polls and a read to another bank,
       checked against 9 cycles)
   * - 6
     - After a core reset alone, the link controller still holds RXREQ
       credits that the unit grants again, and the unit's TX credit
       counts restart at zero while the controller will not grant them
       again. Port flops that reset synchronously also let a post or
       credit be counted at the reset edge.
     - high
     - A core reset also resets the link controller's side of the five
       channels. The raw reset forces every ``lcrdv``, TX ``flitv`` and
       ``postN_ready`` low at once.
     - ``+test=reset_core`` (link model reset with the unit, in mid-traffic,
       with an access in the first cycle after release)
   * - 7
     - An AHB transfer in the first cycle after ``hresetn`` is answered
       and dropped by a slave still held by a release synchronizer. A
       bridge write during the core sweep is overwritten by the sweep. A
       setup write in the cycle that a post reads the same queue is undone
       by the post's write-back.
     - high
     - ``hresetn`` is a synchronous reset with no synchronizer.
       Core-side accesses answer ERROR until the core is ready. Bridge
       accesses enter the post arbiter as a fifth requester.
     - ``+test=reset_ahb``, ``+test=reset_core`` (access during the sweep),
       ``+test=review`` (setup writes racing posts to one queue)
   * - 8
     - A CompAck for a request that took no tracker entry (ReadOnce with
       ExpCompAck, an error response) names a live entry of another core.
       That core can then be snooped while its CompData is still in
       flight.
     - medium
     - Every response with ExpCompAck carries a DBID from its bank's
       tracker or the top's pool. A stray CompAck or SnpResp is dropped
       and counted.
     - ``+test=errors`` (stray CompAck and SnpResp), message model
   * - 9
     - One reserved M6 band of a third of the bank's height lies over at
       least 41 um of line SRAM, fed only by M5 straps. The drop is about
       26 mV, over the whole 3% budget.
     - high
     - Six bands of about 10 um with the bank's M6 straps between them.
     - sign-off ``ir`` check of home_bank
   * - 10
     - B0's 100 ps slew cannot be reached at the top within 5% of its
       instances. About 2,000 drivers of nets across the banks see about
       20 fF, where BUFx2 gives 149 ps at SS, and 5% of the top is about
       550 instances.
     - high
     - The over-bank drivers are sized for 100 ps at A0, and hold at the
       macros' pins is repaired at A0 with B0's 10 ps.
     - A0 slew report on the over-bank nets, B0 ECO count of added and
       resized instances at the top
   * - 11
     - A post engine region of 65 x 100 um with 562 um2 of macros and
       about 2,700 um2 of cells is at 50%, not 55%.
     - medium
     - The region becomes 65 x 91 um and the top's region grows to match.
     - floorplan check script (utilization per partition)
   * - 12
     - The fallback of a taller bank breaks the outline, because 52%
       fixes the bank's area and only about 189 um of height gives 2.5:1.
     - medium
     - The write and snoop buses run in the north strip, which brings the
       bands to about 63%. Further overflow moves narrow buses to the
       strip, and the bank keeps its height.
     - global-route overflow of the top over the bank row, recorded in
       ``runs/``

Cases found on a second reading
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - Core 7 holds line L when the core domain is reset. The sweep
       clears L's sharer vector, so the next write to L sends no snoop,
       and core 9 reads the new line while core 7 still holds the old
       one.
     - high
     - The sweep sets every sharer vector to all ones, so the first
       write to each line snoops all 64 cores.
     - ``+test=reset_core``, ``+test=cases``
   * - b
     - The last SnpResp releases entry 3 of line L while two reads of L
       are parked on it, and the credit goes back at once. A write to
       line M takes entry 3 before the replays, and a read of M parks on
       the same list. The reads of L are then replayed after M's
       acknowledges, or lost.
     - high
     - A released entry stops matching its line but stays allocated,
       draining, until its parked list is empty, and only then returns
       its credit.
     - ``+test=cases``, pipeline model
   * - c
     - Queue 5 is enabled again over lines that it used before. INIT
       clears when the last clear leaves the post engine, and software
       starts the consumer on core 20, which still caches slot 0 with
       phase 1 from the earlier pass and takes it as a new completion.
     - high
     - INIT stays set until every clear of the queue is complete, which
       for a clear that allocates or joins an entry is when that entry is
       released. Only one queue initializes at a time.
     - ``+test=cases``, ``+test=review`` (queue re-created over old lines)

Cases found by the protocol models
----------------------------------

The models of *Protocol and pipeline models* gave six counterexamples
with a rule switched off. Five of them show rules that the design
already keeps, and each has a trace in ``tests/cases/model_*.txt``. The
sixth shows a limit of case a above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - d
     - A write to line L is waiting for core 7's SnpResp when the core
       domain is reset. The write is already in the line SRAM, the
       pending entry is gone, and a read of L by core 9 before the next
       write of L is served with the new line while core 7 still holds
       the old one. Setting the sharer vectors to all ones only helps
       at the next write.
     - high
     - Releases 1.0 (A0 and B0) keep the software rule: host cores read
       a queue's lines after a core reset only once the queue has been
       enabled again and its INIT bit has fallen. C0 removes the rule in
       hardware: each bank keeps a stale flag per line, set by the
       reset, and a read of a stale line first invalidates every core's
       copy through the recovery entry (*Visalia-CQ specification*,
       section "C0 stepping"). Closed for C0.
     - protocol and pipeline models (``STALE_RECOVERY`` off gives this
       case), ``+test=reset_core +stepping=c0`` on the C0 bench, and
       ``+test=reset_stale``, the same case alone, which fails on the
       release 1.0 RTL (run ``c0-case-d``)


Findings on the B0 method
-------------------------

The B0 method of *Visalia-CQ specification*, section "Late change
(B0)", was checked against the requirements' B0 budgets by a reviewer
who had no part in it, with only the requirements and that section.
The findings that hold are below. Two further points (the bank's port
paths taking so many swaps that the top's hold share runs out, and
utilization at B0) were not shown with figures. The runs since have
added under 1% of cells in each partition, and the B0 sign-off runs
time the top's hold on the partitions' B0 views.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The first exposure table timed the partitions on their hand-off
       parasitics, counted nets over 100 ps and ends under 0 ps, and
       came from A0 builds that were changed afterwards (the post
       engine's macro clock buffers, the top's new clock distribution).
       On sign-off's extraction the top had 152 pins over 100 ps where
       the hand-off parasitics showed 11.
     - high
     - The exposure is measured again on the rebuilt A0 levels, and the
       ECO times every round on the extraction that sign-off uses.
     - ``make b0-exposure-LEVEL``, runs ``b0-partitions`` and
       ``b0-top-crossings``
   * - B2
     - A top crossing over a bank, a BUFx16f on about 100 um of M6,
       reads 122 ps at SS. A faster flavor barely helps, a larger
       outline rarely finds free sites within 1 um in a full channel,
       double spacing slows its neighbours, and the halfway point lies
       over the bank, so no step is sure to bring it under 100 ps.
     - high
     - Most of that slew is coupling to the next tracks, and the router
       braids the crossings so that no track is free along a bank. The
       ECO's first round lays out every crossing of each band again on
       one middle track between two cut lines near the bank's edges,
       with the slowest crossings given free tracks beside them
       (``flow/lib/straight_bands.py``). No pin of the top is over
       100 ps at sign-off since (worst 99.28 ps at SS; the margin is
       0.7 ps).
     - ``signoff/visalia_cq_b0.toml`` electrical, runs
       ``b0-top-crossings``, ``b0-top-straight-tracks`` and
       ``clean-signoff-2``; ``make check-straight-bands`` with four bad
       outputs
   * - B3
     - The ECO counts instances, but the hold-cell cap is an area
       share that counts every cell the ECO adds as well as A0's hold
       cells, so a run inside its instance shares could still break it.
     - medium
     - The own B0 check counts A0's hold cells (by comparison of the
       layouts around each hold step) and every cell the ECO added, by
       area, against 10% and 8%.
     - ``make checks-b0`` (``check-b0-layout-LEVEL``), bad case
       ``b0_hold``
   * - B4
     - Hold cells added in the last round in front of a macro pin are
       never timed again for slew, and the setup swaps are guarded for
       hold in the functional mode only, while the top's worst hold end
       is in shift mode.
     - medium
     - The B0 sign-off runs time slew, setup and hold in both modes on
       the final extraction, and a miss fails them.
     - ``signoff/LEVEL_b0.toml`` (slack, electrical)
   * - B5
     - The ECO checks supplies and wiring before it writes the B0
       database, but not the static IR drop, which SLVT swaps and larger
       drivers raise.
     - low
     - The B0 sign-off runs check the IR drop against each level's
       share.
     - ``signoff/LEVEL_b0.toml`` (ir)
   * - B6
     - Found by a sign-off run, not by the reviewer: the ECO counted no
       pin over 100 ps where sign-off found three on the scan enable's
       repeater chain. The layout tool's timer gives a net that case
       analysis holds constant the slew of an ideal edge at its
       driver's input (81.2 ps where sign-off reads 106.5 ps on the same
       parasitics), so the ECO never repaired them.
     - high
     - The ECO measures and repairs slews with the case analysis on
       ``scan_en`` taken off, and puts it back for timing.
     - ``signoff/visalia_cq_b0.toml`` electrical, run
       ``b0-top-straight-tracks``


Findings on the C0 fix
----------------------

The first form of the C0 fix was given, with the requirements and the
specification, to a reviewer who had no part in it. The findings that
hold are below. The first form kept one recovery bit per entry and held
a new read of a stale line only once the recovery entry was allocated.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Reads of two stale lines of one bank in consecutive cycles. The
       second is in B1 while B2 allocates the first one's recovery
       entry, which is not yet counted as held, so it takes a second
       recovery entry. With 31 write entries live the allocation finds
       no free entry and overwrites a live one.
     - high
     - The recovery entry is a fixed entry that writes never take
       (entry 31 in the first fixed form, entry 0 since the allocation
       tree gives it), and no new read enters B1 while it is held or
       while B2 allocates it. The hold is taken from registers alone.
     - pipeline model (at most one recovery entry),
       ``+test=reset_core +stepping=c0`` (two stale lines of one bank)
   * - C2
     - After any reset, including power-on, the first read of a line
       that no clear has reached takes about 85 cycles plus the host's
       snoop round trip, against the 9-cycle latency of an uncontended
       read, and the bank's other reads wait behind it.
     - medium
     - The latency and rate targets are for reads of lines that are not
       stale and have no live entry, which is what an uncontended read
       means. The workload reads lines that an enable has cleared.
     - ``+test=workload`` on the C0 RTL
   * - C3
     - The interface still gave the software rule, 32 pending credits
       and the B0 outcome for a read that meets a post, so a bench
       written from it would fail on C0.
     - medium
     - *Visalia-CQ interface* gives the core reset and the credits per
       stepping, and the outcomes of stale lines.
     - the twelve runs of the C0 bench, with ``+stepping=c0``
   * - C4
     - A SnpResp from before the reset that arrives after it names an
       entry that may be live again, for example the recovery entry,
       and is accepted as the answer of the new snoop.
     - low
     - The interface no longer claims that such a SnpResp names a free
       entry. It states that the link controller's side of the channels
       is reset with the core domain, as the integration notes require
       at every stepping, so no such SnpResp can arrive.
     - integration notes, "Resets"
   * - C5
     - The recovery entry is allocated and its triggering read parked on
       it in the same B2 cycle, which never happened at B0. If the
       allocation cleared the entry's list, the read would be lost.
     - low
     - The recovery allocation loads the entry's line and state and
       leaves its list to the park, which starts it with the read's
       slot.
     - ``+test=reset_core +stepping=c0`` (a lone stale read and its
       CompData)
   * - C6
     - With 31 credits the snoop round trip that full-rate posting
       allows is 416 cycles, not 432, and the credit table still gave
       24 entries.
     - low
     - Figures corrected in the specification.
     - none (documentation)

Found by the bridge proof
-------------------------

A proof of the register bridge against one of the top's mutants,
after release 1.1, found a case that no reading had.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A core reset shorter than about 280 ps, or one during which
       ``hclk`` is stopped, meets a bridge request that is up. The core
       side takes the request raised before the reset and carries out
       its command after the sweep, although the AHB access ended with
       ERROR.
     - low
     - *Visalia-CQ interface*, section "Core reset", and the integration
       notes require ``core_rst_n`` to stay low until ``hclk`` has risen
       once. The bridge's RTL is frozen and is not changed.
     - ``make prove-bridge-reset`` (no stale command under the rule);
       its bad case without the rule reaches the stale command
