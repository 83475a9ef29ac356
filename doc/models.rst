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
collide on one line and entries run out.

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
to all ones. A message that arrives in a state that does not expect it
stops the run with an error.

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

The model contains:

- the write, taken in B1 in every cycle, and one of acknowledge, replay
  and new read, in that order, with no read beside a write;
- the pending entries with their free, live and draining states,
  outstanding and snooped vectors, and parked-read lists;
- the read tracker, which blocks snoops of its line to its core until
  the CompAck;
- the three-entry return buffer, the registered ``ret_valid``, the top's
  count and grant flop and the bank's grant capture;
- the pending, request, acknowledge and snoop credits.

A read in B1 waits (and so does the rest of the acknowledge, replay and
read group) when its line has no live entry and either the return buffer
is full after this edge or it needs a tracker entry and none is free.

Properties
----------

Both models check the following at every reachable state.

===================================  =========================================
Check                                Meaning
===================================  =========================================
Read of an updated line              A core that takes CompData of age *a*
                                     finds no other core holding, or about to
                                     receive, a shared copy older than *a*.
Stale copies are awaited             Every shared copy of age above 0 belongs
                                     to a core in the outstanding vector of
                                     its line's live entry (or of the entry
                                     that B2 is about to allocate).
Sharer bits                          Every held or arriving shared copy has
                                     its sharer bit set.
One live entry per line              No two live entries hold one line.
Parked reads                         A read parks only on a live entry, and a
                                     free entry has an empty parked list.
Draining                             A draining entry waits for no
                                     acknowledge.
Pending credits                      Credits in the post engine, writes in
                                     flight and busy entries add up to
                                     ``PENDING_ENTRIES``.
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

These are the runs of ``make model`` on four threads.

==========  ==========  ===========  ========  ========
Model       States      Rules fired  Time (s)  Result
==========  ==========  ===========  ========  ========
protocol    7,170,564   39,530,705   231       no error
pipeline    15,400,604  53,234,405   147       no error
==========  ==========  ===========  ========  ========

The message model uses most of its five minutes, mainly in the liveness
pass, so any addition to it must be paid for by a cut elsewhere.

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
                                             (needs ``POST_MAX`` 3, about two
                                             minutes on one thread)
``HOST_DROPS_RACED_DATA``   protocol         ``tests/cases/model_readshared_without_compack.txt``
``POOL_FOR_ERRORS``         protocol         ``tests/cases/model_error_dbid_zero.txt``
``HOST_WAITS_FOR_CLEAR``    protocol         ``tests/cases/model_reset_with_write_in_flight.txt``
==========================  ===============  =========================================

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
  about, and the all-ones sharer vectors only cover the next write. A
  read of that line before the next write returns the new line to one
  core while another still holds the old one. The message model passes
  with the rule that, after a core reset, the host reads a line only
  after it has been written again. Every queue is disabled by the reset,
  and enabling it clears its lines and snoops every core.

What the models leave out
-------------------------

Both models were cut down until each run took less than five minutes.

Message model:

- each core has one transaction at a time, and one CompAck in flight;
- Evict happens at most once in a run, and its request and Comp are one
  step, since the bank changes nothing for it;
- one request outside the window happens in a run, and the top answers
  it in the same step, so the pool of one entry is never full;
- the bank has one tracker entry and takes at most two posts in a run
  (with two posts, ages are exact);
- a line clear is modelled as a post;
- credits and queue sizes are not modelled, and the reset happens at
  most once.

Pipeline model:

- ReadShared always has ExpCompAck and ReadOnce never has it, there is
  no Evict message (a host copy may be dropped silently) and there are no
  error responses, all of which the message model covers;
- at most two posts in a run, so the pending credit rule is only shown
  with the switch and three posts;
- one tracker entry, request and acknowledge queues of two, and ages
  that saturate at 1;
- TXDAT credits appear only as an unbounded delay of the top's grant,
  and a snoop credit returns when the host takes the snoop;
- no core reset and no sweep, which did not fit in the state budget;
- no liveness pass, only the check for a state that cannot move on.

Neither model checks the capacity of the parked-read list. Both have room
for every read that can park at their size.
