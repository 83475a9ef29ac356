Protocol and pipeline models
============================

The bank's coherence rules are checked in two Murphi models before the
bank RTL relies on them. The message model (``model/murphi/protocol.m``)
treats the bank as one atomic agent that exchanges CHI messages with two
host cores over unordered channels. The pipeline model
(``model/murphi/pipeline.m``) follows the bank's B0, B1 and B2 stages
edge by edge, with its tables, bypasses and stalls, and keeps the host
side small. Both use two cores, two lines of one bank and two pending
entries, the smallest size at which reads, writes and acknowledges
collide on one line and entries run out. With the C0 fix the second
entry is the one kept for recovery, so the post engine holds one
pending credit, and a write's snoop and a read of a stale line can
still meet on one line.

``make model`` generates each verifier with rumur, compiles it and runs
it with four threads. It fails when a model reports an error or does not
finish within five minutes. It is not part of CI.

Data is modelled as an age per copy: the number of writes to the line
since the copy was read from the line SRAMs, so a copy of age 0 is the
line as it stands. Ages saturate at the model's ``AGE_MAX``.

Message model
-------------

The host cores issue ReadShared and ReadOnce, each with and without
ExpCompAck, Evict, and requests outside the window with and without
ExpCompAck. The bank answers CompData SC or I, Comp and the error Comp,
sends SnpMakeInvalid and takes SnpResp and CompAck. Device writes (posts)
take a pending credit and age every copy of their line. Every message
travels in its own slot and can be delivered in any order relative to
the others. A core reset of the unit clears the bank, the top and every
message in flight, keeps the host caches, and sets every sharer vector
to all ones. The reset can come at any step, at most once in a run, and
the host cores may read any line at any time after it. A message that
arrives in a state that does not expect it stops the run with an error.

The C0 fix is modelled as in *Visalia-CQ specification*, section "C0
stepping". Each line has a stale flag, which the core reset sets and the
release of any pending entry of the line clears. The bank takes a read
of a stale line that has no live entry by allocating a recovery entry
whose outstanding vector is the line's sharer vector, and parks the read
on it. Nothing is written to the line, so copies keep their age. While
the bank holds its recovery entry (from its allocation until it is
free), a read of another stale line with no live entry stays in the
request slot. A read of a stale line that has a live entry parks on it
as before. A recovery entry takes no pending credit and returns none,
and the post engine starts with ``ENTRY_COUNT - 1`` credits.

In the message model the bank takes a read, a SnpResp or a write in one
step, so the flag is cleared in the same step as the release, and the
model says nothing about the cycle in which that happens. The pipeline
model covers the timing.

Pipeline model
--------------

One rule is one clock edge. At each edge B2 performs the table updates
chosen in the previous cycle, then B1 chooses the next operations from
the state that B2 has just written, and the sharer scan issues at most
one snoop. Because B1 looks after B2 has written, B1 sees the entry that
B2 allocates, the entry that B2 releases and the sharer bits that B2
sets or clears in the same cycle, which are exactly the bypasses of the
specification. Between edges the post engine, the top and the host
cores may present a write, a request or an acknowledge at the bank's
pins, grant the response chain, deliver a snoop or CompData, or answer.

The bank starts in the state just after a core reset. Every line is
stale, every sharer bit is set, no entry is allocated and one core holds
one line with age 1, that is, from before a write whose SnpResp the
reset lost. The start states cover each choice of that core and line.
Line clears and writes are the same operation in the bank, so the model
counts every write as a line clear for ``wr_done``.

The model contains:

- the write, taken in B1 in every cycle, the acknowledge at the head of
  its queue, and a replay or else a new read, with no read beside a
  write or a SnpResp (a CompAck goes beside a read);
- the pending entries with their free, live and draining states,
  recovery bits, outstanding and snooped vectors, parked-read lists and
  the count of clears that wait for the entry's release;
- the stale flags, looked up in B1 beside the CAM check with the clear
  of the current cycle forwarded, and cleared in the cycle after a
  release;
- the read tracker, which blocks snoops of its line to its core until
  the CompAck;
- the three-entry return buffer, the registered ``ret_valid``, the top's
  count and grant flop and the bank's grant capture;
- the pending, request, acknowledge and snoop credits, and ``wr_done``.

A read in B1 waits (and no other read takes its place) when its line
has no live entry and either the return buffer is full after this edge
or it needs a tracker entry and none is free.

A new read of a stale line that matches neither a live entry (the entry
that B2 allocates in this cycle included) nor the release of this cycle
is parked, and B2 allocates a recovery entry for it in the next cycle
with the sharer row that B1 read. Such a read needs no return entry and
no tracker entry. It waits at the head of the request queue while a
recovery entry is held or being allocated. A replay makes no flag check
and is never held. A read that meets the release of its line's entry is
served whether the line is stale or not.

Properties
----------

Both models check the following at every reachable state.
Assertions in the bank's steps add that a recovery allocation finds a
free entry and a non-zero sharer vector, that a replay never reads a
stale line and that a read is never served while a core holds the line
older (message model).

===================================  =========================================
Check                                Meaning
===================================  =========================================
Read of an updated line              A core that takes CompData of age *a*
                                     finds no other core holding, or about to
                                     receive, a shared copy older than *a*.
Stale copies are awaited             Every shared copy of age above 0 belongs
                                     to a core in the outstanding vector of
                                     its line's live entry (or of the entry
                                     that B2 is about to allocate), or its
                                     line is flagged stale.
Stale lines                          A stale line without a live entry (and
                                     whose flag is not being cleared) has
                                     every sharer bit set.
Recovery entries                     At most one recovery entry is allocated,
                                     and a live recovery entry holds a stale
                                     line.
Sharer bits                          Every held or arriving shared copy has
                                     its sharer bit set.
One live entry per line              No two live entries hold one line.
Parked reads                         A read parks only on a live entry, and a
                                     free entry has an empty parked list.
Draining                             A draining entry waits for no
                                     acknowledge.
Pending credits                      Credits in the post engine, writes in
                                     flight and busy entries other than the
                                     recovery entry add up to
                                     ``ENTRY_COUNT - 1`` (``ENTRY_COUNT``
                                     with the switch off).
Line clears (pipeline)               Every write is reported on ``wr_done``
                                     once, at B2 when it allocates nothing
                                     and at its entry's release otherwise.
Other credits (pipeline)             Request, acknowledge and snoop credits
                                     add up to their slots, and every grant
                                     finds an entry in the return buffer.
Expected messages                    No CompData, Comp, CompAck or SnpResp
                                     arrives where the receiver does not
                                     expect it.
===================================  =========================================

The message model also proves that from every reachable state a state
can be reached in which no core waits for an answer and every pending
entry is free (a rumur liveness property), so no request can be stranded
and no entry can be held for ever. The pipeline model is too large for
that pass. It is checked instead for a state from which every move
returns to itself, which catches a bank that stops with work left.

The second coherence guarantee, order of entries, rests on the post
engine's order fence across banks, which neither model contains. Inside
the bank it reduces to every write being performed once, in arrival
order, at a fixed stage. The pipeline model checks the part that
depends on the bank, which is that a read returns the line as it stood
in its own B1 cycle, because a write in a later B1 ages the read's data
wherever it is.

Results
-------

These are the runs of ``make model`` on four threads. The C0 figures
are new. The release 1.0 figures are kept for comparison. They come
from the models with ``HOST_WAITS_FOR_CLEAR``, before the C0 fix, and
the release 1.0 message model also had Evict and a request outside the
window.

==================  ==========  ===========  ========  ========
Model               States      Rules fired  Time (s)  Result
==================  ==========  ===========  ========  ========
protocol, C0        2,441,269   9,929,314    112       no error
pipeline, C0        9,985,597   31,695,416   120       no error
protocol, 1.0       7,170,564   39,530,705   231       no error
pipeline, 1.0       15,400,604  53,234,405   147       no error
==================  ==========  ===========  ========  ========

The release 1.0 message model took 306 s when it was run again on the
machine of the C0 runs, so it no longer fits in five minutes there. The
C0 message model with Evict and outside requests went past five minutes
in its first pass alone (20.7 million states without the liveness pass).
With only the outside request left out it reached 5.9 million states,
and with only Evict left out it was stopped past 5.3 million, so both
are left out. With ``RESET_MAX`` at 2 the message model finds no error
in 4,807,180 states and 21,851,641 rules, in 240 s on three threads,
about half of it in the liveness pass. That leaves too little margin
under five minutes, so ``make model`` keeps one reset.

Counterexamples
---------------

Each model has switches near its top. Every switch is true in the
checked model, and setting one to false brings back a counterexample
that the model found while it was written. Each is written up as a
directed testbench case.

==========================  ===============  =========================================
Switch                      Model            Case
==========================  ===============  =========================================
``CAM_SEES_RELEASE``        pipeline         ``tests/cases/model_final_snpresp_and_read.txt``
``REPLAY_RECHECKS``         both             ``tests/cases/model_replay_meets_new_entry.txt``
``CREDIT_AT_FREE``          pipeline         ``tests/cases/model_credit_after_drain.txt``
                                             (needs ``POST_MAX`` 3)
``HOST_DROPS_RACED_DATA``   protocol         ``tests/cases/model_readshared_without_compack.txt``
``POOL_FOR_ERRORS``         protocol         ``tests/cases/model_error_dbid_zero.txt``
                                             (needs ``OUTSIDE_MAX`` 1)
``STALE_RECOVERY``          both             ``tests/cases/model_reset_with_write_in_flight.txt``
==========================  ===============  =========================================

``STALE_RECOVERY`` set to false gives the bank of release 1.0 with no
rule for the host, and both models then show case d of *Visalia-CQ
design review*. In the message model core 1 reads line L, a post to L
allocates an entry with vector {1}, the core reset clears the entry
before the snoop, and core 0 reads L and takes it with the post while
core 1 holds it without. The pipeline model starts with core 0 holding
L from before the reset. Core 1 sends ReadShared L, B1 serves it as at
B0, and six edges later core 1 takes the CompData while core 0 still
holds the older line. Both end on the check "a core reads a line that
another core still holds older".

The other switches still give their errors with the C0 models at the
sizes of the table. The message model's ``REPLAY_RECHECKS`` stops at
the bank's new check that a read is served while a core holds the line
older, one step before the host takes the data. ``CREDIT_AT_FREE`` with
``POST_MAX`` 3 was not brought back with the C0 pipeline model. It ran
for 600 s on one thread through 13 million states without reaching the
error, because the start after a reset adds the recovery traffic, so
that case rests on the release 1.0 run.

Decisions
---------

The models forced the following choices. The RTL and the testbench must
follow them.

Read beside a final SnpResp
  A read in B1 in the cycle in which B2 releases its line's entry is
  served with the new data. Without this bypass the read parks on a
  freed entry and its core never gets an answer.

Write beside a final SnpResp
  A write and an acknowledge can share B1. A write whose line's entry
  takes its last SnpResp in the same B1 cycle still sees the entry live
  and joins it. That is safe, because the entry's vector already holds
  every core that may have the old line, and the write returns its
  credit at once.

Draining entries
  After its last SnpResp an entry with parked reads is draining. The
  CAM check ignores draining entries, so a write to the line allocates a
  new entry when the line has sharers, and a new read of the line is
  served. In the model the entry becomes free in the B2 cycle after its
  last parked read has left B1. The RTL frees it one cycle sooner, when
  its last parked read is taken off the list into the replay register,
  which is safe because that replay makes the full CAM check again and
  no longer needs the entry.

Replay check
  A replayed read makes the same CAM check as a new read. If its line
  has a new live entry, the read parks again at the tail of that entry's
  list. Otherwise a replay can hand the newest line to one core while
  another still holds the line from before the newest write. As a
  result, parked reads are replayed oldest first within one entry, and
  a read that parks twice goes behind reads that parked on the second
  entry before it.

Pending credit
  A write returns its pending credit in B2 when it allocates nothing or
  joins a live entry. An entry's credit is returned when the entry
  becomes free, not at its last SnpResp. If it came back at the last
  SnpResp, a write could leave the post engine while every entry is live
  or draining, and it would find no entry.

Replay and read stalls
  Replays go before new reads, and while any entry drains no new read
  enters B1. A replay or a read that would be served waits in place while
  the return buffer has three entries after this edge, or while it needs
  a tracker entry and none is free. A read that will park needs neither.

Sharer scan
  The scan snoops the lowest live entry with a core left to snoop, and
  in it the lowest such core, one snoop per cycle while a snoop credit
  is held. A core whose snoop is blocked by its tracker entry is skipped,
  so snoops to other cores go on.

ReadOnce and CompAck
  A ReadOnce with ExpCompAck takes a tracker entry that blocks no snoop,
  because a ReadOnce sets no sharer bit. Its CompAck frees the entry like
  any other. A ReadOnce without ExpCompAck takes no entry and gets DBID 0.

Error responses
  An error response to a request with ExpCompAck must take its DBID from
  the top's pool. With DBID 0 the CompAck names tracker entry 0 of bank
  0, which may belong to another core's sharing read.

Sharing read without ExpCompAck
  Such a read takes no tracker entry, so its snoop can overtake its
  CompData. The core then answers SnpResp, the bank clears its sharer
  bit, and the CompData that arrives after it carries the old line. The
  message model's host uses that data once and keeps no copy, and with
  that rule the model passes. A host model in the testbench must do the
  same.

Core reset
  A core reset loses every pending entry, while host cores keep their
  copies. A line that was written while its snoops were outstanding
  therefore has holders of the old line that the bank no longer knows
  about, and the all-ones sharer vectors only cover the next write.
  Release 1.0 left this to software, which read a line after a core
  reset only once it had been written again. With the C0 fix a read of
  a stale line is parked on a recovery entry that snoops every core,
  and the models pass with hosts that read any line at any time.

Where the recovery wait applies
  In the models only a read that would need a recovery entry waits
  while one is held. A read of a stale line that matches a live entry
  parks on it, and a read that meets the release of its line's entry is
  served, as the section "The B1 check" states. The RTL of the C0 patch
  is stricter: while the recovery entry is held or allocated, no new
  read enters B1 at all, so that the wait comes from registers and the
  flag select stays off the request queue's pop. That only removes
  interleavings that the models allow, and reads go on once the entry
  is free, so the models' results hold for it.

The recovery entry's vector
  The pipeline model gives the recovery entry the sharer row that B1
  read, and so does the RTL. By the models' invariant that a stale line
  without a live entry has every sharer bit set, that row is all ones.
  As in the models, a read parked for recovery neither sets its bit nor
  takes a tracker entry.

Flag clear and replays
  In the pipeline model a replay can leave B1 in the cycle of its
  entry's release, because B1 sees the release that B2 writes. The flag
  register is still set then, so the check "a replay never reads a
  stale line" is made on the flag as B1 sees it, with the release match
  and the forwarded clear. In the RTL a replay leaves at least two
  cycles after the release, so it meets only the cleared register.

Start of the pipeline model
  The pipeline model has no core reset. It starts just after one, with
  one core holding one line at age 1, which is the smallest start that
  reaches the fault. A core holding both lines, or both cores holding a
  line, is left out.

Line clears in the pipeline model
  Every write is counted as a line clear for ``wr_done``, because a post
  and a clear take the same path through the bank and differ only in
  whether ``wr_done`` is sent. A clear that joins a recovery entry is
  reported at that entry's release, and a recovery entry reports nothing
  of its own.

Served reads in the message model
  With the fix the bank asserts, when it serves a read, that no core
  holds or is about to receive the line older. With ``STALE_RECOVERY``
  false that assertion is off, so that the run goes on to the host's
  own check and shows the fault as a host sees it.

What the models leave out
-------------------------

Both models were cut down until each run took less than five minutes.

Message model:

- each core has one transaction at a time, and one CompAck in flight;
- there is no Evict and no request outside the window (changed for C0),
  and both were checked only by the release 1.0 run; with
  ``OUTSIDE_MAX`` 1 the top answers such a request in the same step as
  it arrives, so the pool of one entry is never full, and with
  ``EVICT_MAX`` 1 an Evict and its Comp are one step, since the bank
  changes nothing for it;
- the bank has one tracker entry and takes at most two posts in a run
  (with two posts, ages are exact);
- a line clear is modelled as a post;
- credits other than the pending credits, and queue sizes, are not
  modelled;
- the reset happens at most once, and the state before it starts with
  clear flags and empty sharer vectors, as after the queues were first
  enabled, so the recovery of power-up is not modelled.

Pipeline model:

- ReadShared always has ExpCompAck and ReadOnce never has it, there is
  no Evict message (a host copy may be dropped silently) and there are no
  error responses, all of which the message model covers;
- at most two posts in a run, so the pending credit rule is only shown
  with the switch and three posts (not repeated for C0);
- one tracker entry, so a take and a release never meet in one cycle,
  request and acknowledge queues of two, and ages that saturate at 1;
- the hold of pending credits while a read waits behind writes, since
  the credits return at once and two posts cannot keep a read out;
- TXDAT credits appear only as an unbounded delay of the top's grant,
  and a snoop credit returns when the host takes the snoop;
- no core reset and no sweep, which did not fit in the state budget;
  the model starts in the state after one instead, with a single stale
  copy (changed for C0);
- no liveness pass, only the check for a state that cannot move on.

Neither model checks the capacity of the parked-read list. Both have room
for every read that can park at their size.
