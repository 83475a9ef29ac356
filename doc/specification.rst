Visalia-CQ specification
========================

Visalia-CQ is the home node for the completion queues of a DPU. The DPU's
engines post 16-byte completion entries into 256 queues held in the
unit's SRAM, and up to 64 host cores read the queue lines over the
coherent CHI link. The unit records which cores hold each line,
invalidates those copies before a changed line can be read again, and
parks reads that arrive while invalidations are outstanding. It runs at
900 MHz in ASAP7 and is built as a top level with two hardened
partitions, a home bank placed four times and a post engine placed once.
What is seen at the ports and registers is given in *Visalia-CQ
interface*, and the constraints and budgets per mode in *Constraints and
budgets*.

Normal operation
----------------

The examples below use queue 5 set up with ``BASE`` 0x040 and 16 lines,
so its ring holds 64 entries on global lines 0x040 to 0x04F.

A post
~~~~~~

An engine offers a post on ``post2`` with qid 5 while the queue's
producer index is 6. The post waits in the port's skid buffer until it
wins the round-robin arbiter in the post engine, which reads the
queue's state from its register file in the same cycle. In the next
cycle the engine forms the slot. Global line 0x040 + 6 / 4 = 0x041
lies in bank 1 (``g[1:0]``), at line 0x10 inside the bank (``g[9:2]``),
and the entry goes to word 2. Bit 127 is replaced by the phase bit, and
the index moves to 7. The write waits in the bank 1 queue of the post
engine until it has a pending credit for bank 1 and no older entry of
queue 5 waits for another bank. It then crosses the north strip on the
write bus, and the bank writes line SRAM 2 at row 0x10.

A read
~~~~~~

Core 20 sends ReadShared for global line 0x041 with ExpCompAck set. The
top decodes the opcode and the window, strips the bank bits and sends
the read east on the request bus to bank 1. In B1 the bank finds no
pending entry for line 0x10, reads all four line SRAMs, sets bit 20 of
the line's sharer vector and takes read-tracker entry 5. Two cycles
later the line sits in the return buffer. The top grants bank 1 the
response chain, and the DAT flit leaves as CompData SC with DBID 0x25
(tracker entry 5 of bank 1). Core 20's CompAck with TxnID 0x25 frees the
tracker entry.

A write that snoops
~~~~~~~~~~~~~~~~~~~

The next post to queue 5 (index 7) lands in word 3 of the same line.
The bank finds bit 20 set in the sharer vector and no live pending entry
for the line, so it allocates pending entry 3, copies the vector into
the entry's outstanding vector and sends SnpMakeInvalid to core 20 with
TxnID 0x43 (bank 1, entry 3). The pending credit for bank 1 stays with
the entry. When core 20's SnpResp with TxnID 0x43 arrives, bit 20 is
cleared in both vectors. The vector is now empty, so the entry is
released and the credit goes back to the post engine.

A parked read
~~~~~~~~~~~~~

Suppose core 33 sends ReadShared for line 0x041 while entry 3 still
waits for core 20. The read matches the live entry in B1, so it is
appended to entry 3's parked-read list and holds no return buffer entry
and no TXDAT credit. When the last SnpResp releases the entry, the entry
stops matching line 0x10 and the bank replays its parked reads, oldest
first, in cycles that no acknowledge needs. Core 33 receives the line
with the entry of index 7 in word 3, and bit 33 is set in the sharer
vector. The entry returns its pending credit once its parked list is
empty.

Partitions and units
--------------------

====================  ============  ==========================================  ===============
Level                 Instances     Units                                       Cells (plan)
====================  ============  ==========================================  ===============
visalia_cq (top)      one           CHI receive queues and credits, request     11,000
                                    decode and dispatch, return arbiter,
                                    response chain and DAT flit builder, snoop
                                    merge, TXRSP responses and the error DBID
                                    pool, AHB slave and register bridge, reset
                                    synchronizers
post_engine           ``u_post``    four skid buffers, round-robin arbiter,     18,000
                                    queue-state pipeline with forwarding,
                                    per-bank entry queues with the order
                                    fence, write bus driver, pending credits,
                                    queue initialization
home_bank             ``u_bank0``   request, write and acknowledge inputs,      20,000 each
                      to            line pipeline, pending table and CAM,
                      ``u_bank3``   sharer scan, snoop issue, read tracker,
                                    parked-read lists, return buffer
====================  ============  ==========================================  ===============

The placed total is 11,000 + 18,000 + 4 x 20,000 = 109,000 cells, of
which 49,000 are unique. The bank does not know its own index. The top
strips the bank bits from every address and adds them back to snoop
addresses and DBIDs, so the four banks are one module with no parameter
override.

The sharer scan finds the next core to snoop with a tree of four-input
priority blocks in three levels (4 x 4 x 4 = 64 cores). Each block
passes an "any set" bit up and encodes its two address bits on the way
down, as in the arbitration tree of *Low-power priority Address-Encoder
and Reset-Decoder data-driven readout for Monolithic Active Pixel
Sensors for tracker system*, sections 2.1 and 2.4.1. Here the tree is
plain synchronous logic and finishes in one cycle.

Memories
--------

Every macro sits behind a wrapper in ``rtl/common``. The line SRAM is
single-ported. The register files have one read and one write port with
a bit mask, and a read and a write of the same row in one cycle is never
relied on, because the logic forwards the newer value instead.

==================  ==================  ===========  ==========  ========================================
Memory              Macro               Count        Area (um2)  Organization
==================  ==================  ===========  ==========  ========================================
Line data           fakeram_256x128     4 per bank   1,404.5     SRAM *w* holds word *w* of the bank's
                                                                 256 lines
Sharer vectors      fakeregfile_128x64  2 per bank   280.9       one 64-bit vector per line, split by
                                                                 line bit 7, set and cleared by mask
Pending table       fakeregfile_32x46   2 per bank   102.1       32 rows of 92 bits (line, state,
                                                                 outstanding vector), PENDING_ENTRIES
                                                                 rows used
Parked reads        fakeregfile_64x64   1 per bank   234.1       read header and next-slot link of each
                                                                 parked read
Queue state         fakeregfile_128x64  2 in post    280.9       base, size, producer index, phase
                                        engine                   and enable per queue, split by qid
                                                                 bit 7
==================  ==================  ===========  ==========  ========================================

The macro areas follow from their outlines: 16.72 x 84 = 1,404.5 um2,
8.36 x 33.6 = 280.9 um2, 6.08 x 16.8 = 102.1 um2 and 8.36 x 28 =
234.1 um2. One bank then holds

4 x 1,404.5 + 2 x 280.9 + 2 x 102.1 + 234.1 = 6,618 um2

of macros, which is the plan's 6,617 um2 with the fractions kept. The
post engine holds 2 x 280.9 = 562 um2. With nine macros per bank that is
36 in the banks and 38 in all.

The line count follows from the macros. Each bank has 256 lines of
64 bytes, so the four banks hold 1,024 lines, the unit's 64 KiB window.
The pending CAM (line and valid per entry), the acknowledge counts, the
parked-list heads and tails, the read tracker and the return buffer are
flip-flops.

Pipelines and rules
-------------------

Post path
~~~~~~~~~

A post passes the skid register, arbitration with the queue-state read,
state forward and update, the bank queue, the write bus register, the
bank's input register and the SRAM write. The producer index and phase
are forwarded from the two younger stages, so back-to-back posts to one
queue advance the index every cycle. Register-bridge accesses to QCFG
and QSTAT enter the arbiter as a fifth requester and take the same path,
so a setup write and a post to one queue are ordered and forwarded alike.

Each of the four bank queues holds four entries. When an entry enters,
it records which entries of the same qid already wait in the other
three bank queues (twelve bits), and each bit clears as that entry
leaves. A head may leave only when all its bits are clear, so no older
entry of the same queue waits in another bank queue and the entries of a
queue leave the engine in post order. A post whose bank queue is full is
refused in the update stage. It moves into the engine's one retry
register if that is free, and otherwise stays at its skid head, and it
is its port's next candidate either way. The pipeline never stalls and
the other ports go on.

While a port's post is in the update stage, the entry behind it competes
in the arbiter, so a lone port is taken in every cycle. A grant made
that way is void if the update stage refuses the post ahead of it,
because that post must go first. ``postN_ready`` is registered, and it
counts the entry granted in the cycle as leaving the skid buffer in the
next. It does so only while the retry register will be free to take
that entry if it is refused, so while the register holds a refused post
ready counts no grant and a port is slower.

A bank performs every write a fixed number of cycles after it arrives,
because writes have first claim on the line SRAMs, so entries land in
the order in which they left the engine. A write leaves only when its
bank has a pending credit.

Bank line pipeline
~~~~~~~~~~~~~~~~~~

The bank has three stages. B0 holds the input registers. B1 selects the
operation, makes the CAM check and accesses the SRAMs and register
files. B2 takes the SRAM data and updates the tables. Each cycle the
bank takes the write, if there is one, the acknowledge at the head of
its queue, and a replay or else a new read. A read cannot share a cycle
with a write or a line clear, because it needs all four line SRAMs, nor
with a SnpResp, which clears its sharer bit through the write port that
a served read sets its bit through. A CompAck only frees a tracker
entry, so it shares B1 with a read.

A write always takes B1, so writes alone could keep a read or replay out
for as long as posts reach the bank every cycle. Once they have kept it
out for 16 cycles, the bank sends no pending credit back until it has
entered B1. The post engine has at most 32 credits for the bank (31 at
C0), counting those on their way back to it and the writes on their way
to the bank. The write in B1 in the sixteenth cycle holds one of them
inside the bank, so at most 31 more writes follow (30 at C0). A read or
replay therefore waits at most 16 + 31 = 47 cycles behind writes (46 at
C0), on top of cycles lost to SnpResps or a full return buffer. The
threshold of 16 lets a burst of up to 16 writes pass at full rate.
Beyond it, each hold costs about one credit round trip, six write
cycles, so posting into a bank keeps about 47 of every 53 cycles even
with a read always waiting. A lower threshold could shorten the bound by
at most 16 of its 47 cycles.

Reads and writes make the same one-cycle check in B1, against every
valid pending line, against the entry that B2 is allocating and against
the entry that B2 is releasing with its last acknowledge. The outcomes
are:

* A read that matches a live entry, or the one being allocated, is
  parked on that entry's list.
* A read that matches only the entry being released is served, because
  every old copy is gone and the SRAM already holds the new data.
* A write that matches a live entry joins it. It sends no snoop and
  returns its credit at once, because reads of the line have been parked
  since the entry was allocated, so the entry's vector already covers
  every core that may hold old data.
* A write that matches nothing reads the sharer vector. With no sharers
  it returns its credit at once. Otherwise B2 allocates an entry.

A sharer vector read in B1 sees the masked writes of the same cycle by
forwarding. A replay makes the same check as a new read, so a replayed
read that meets a newer entry of its line is parked again on that
entry.

Snoops leave one per cycle per bank while the bank holds a snoop credit.
The issue logic takes the oldest allocated entry that still has cores to
snoop, scans its remaining vector with the sharer scan and skips a core
whose live tracker entry for the same line is waiting for CompAck.

Rules adopted on a second reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules were added after a second reading of the plan. Each closes a
case that breaks a guarantee of the interface.

**Sharer vectors are all ones after a core reset.** The sweep that
follows a core reset writes every sharer vector to all ones instead of
zero. Host cores keep their cached copies through a core reset, and the
unit no longer knows who holds them, so a cleared vector would let the
first write to a line skip the snoop of a core that still holds the old
line. The cost falls on the first write to each line, which in practice
is the line clear of the first queue enable. That clear snoops all
64 cores. Clearing the whole window once takes 1,024 x 64 = 65,536
snoops, and at one snoop per cycle on TXSNP that is about 73 us of
snoop traffic after each core reset, shared among the queues as they are
enabled. A 16-line queue pays 1,024 snoops (about 1.1 us) plus the
host's round trip before its INIT bit clears.

**A released entry drains before it is reused.** When the last
acknowledge of a pending entry arrives, the entry stops matching its
line but stays allocated, in a draining state, until its parked-read
list is empty. Only then is its pending credit returned. Without this,
the credit would go back at the last acknowledge, the post engine could
send a write that takes the same entry for another line, and reads of
the first line still waiting for replay would sit on the new line's
list. They would be replayed after the wrong acknowledges or lost. New
reads of the first line do not wait for the drain. They are served at
once, which is allowed because the order of CompData between reads of
one line is free.

**A queue stays initializing until its clears are complete.** INIT stays
set until every line clear of the queue is complete, which means that
every stale copy of its lines has been invalidated. A clear that finds
no sharers and no live entry is complete at once. A clear that
allocates an entry is complete when that entry is released, and a clear
that joins a live entry is complete when that entry is released too,
since a join sends no snoop of its own. The bank reports each complete
clear on ``wr_done``. Because ``wr_done`` names no queue, only one queue
initializes at a time, and a second enable holds its AHB transfer until
the first initialization ends. Without the rule, INIT would clear when
the last clear left the post engine. Software could then hand the queue
to a core whose stale copy of slot 0, written with phase 1 in the
queue's earlier life, has not yet been invalidated, and the core would
take it as a new completion.

Return path
~~~~~~~~~~~

Each bank holds served reads in a three-entry return buffer. The bank
raises ``ret_valid`` in the cycle after a read's B1. The top's return
arbiter looks at the incoming ``ret_valid`` pulses and its counts of
waiting reads, and grants one bank per cycle in round-robin order, only
while it holds a TXDAT credit. The TXDAT credit is taken at the grant,
so a parked read holds no credit. The granted bank loads its oldest
read into its output register, and one cycle later the top's merge
muxes select that bank along the response chain and the TXDAT register
captures the flit. The partition handshake is given in *Visalia-CQ
interface*, section "Partition ports".

A read is served in B1 only when a return buffer entry is sure to be
free by the time its data arrives at the end of B2. A read served in B1
in cycle *t* needs an entry at the end of cycle *t* + 1. The bank sees
the grant for a read at the earliest three cycles after that read's B1
(ret_valid, grant, capture at the pin), so in cycle *t* it can count as
freed only the entries of reads served in cycle *t* - 3 or earlier. The
reads of cycles *t* - 2 and *t* - 1 still hold entries, and the read of
cycle *t* needs a third. With two entries a bank could serve only two
reads in every three cycles.

Read latency
~~~~~~~~~~~~

The table follows an uncontended ReadShared to the far bank (bank 3).
An uncontended read meets no other operation in the bank, its line
has no live entry and, from C0 on, is not stale, and its bank has a free
parked slot. Each row is one core
cycle and names the register that captures at its end.

=====  ===========================================================  ===================
Cycle  Work                                                         Captured by
=====  ===========================================================  ===================
0      REQ flit arrives at the west edge                            REQ register
1      decode of opcode, window and bank, credit check, dispatch    request bus register
2      request bus across the bank row                              bank B0 register
3      B1: CAM, tracker and return-buffer checks, SRAM read         ``ret_valid``
                                                                    register
4      ``ret_valid`` to the top, return arbiter (B2 loads the       grant register
       read into the empty return buffer's output register
       meanwhile)
5      ``ret_grant`` to the bank                                    bank grant register
6      response chain west through the merge muxes                  TXDAT register
7      DAT flit on the port
=====  ===========================================================  ===================

That is 7 cycles from REQ to the first DAT flit, against a limit of 9.
The two spare cycles are kept for pipeline registers on the request bus
or the response chain, should the far bank's path of about 370 um miss
900 MHz after routing. The read is uncontended when its bank's request
queue is empty, no write or SnpResp takes its B1 cycle, no
other bank wins the grant and the top holds a TXDAT credit.

Credits and queues
~~~~~~~~~~~~~~~~~~

A credit loop of *n* cycles carries one transfer per cycle only if it
has at least *n* credits. The table gives each size and the loop that it
covers. "Unit's share" is the part of the loop spent inside the unit.

=========================  ====================  ===================================================
Credit or queue            Size                  Loop covered
=========================  ====================  ===================================================
RXREQ, RXRSP credits and   8 each                unit's share 3 cycles (credit register, REQ or RSP
top receive queues                               register, dispatch), leaving 5 for the link
                                                 controller at one flit per cycle
TXSNP, TXRSP credits       up to 15 held         unit's share 2 cycles (credit capture, TX
                                                 register), leaving 13
TXDAT credits              up to 15 held         unit's share 5 cycles (credit capture, grant, grant
                                                 at the bank, bank output register, TXDAT
                                                 register), leaving 10
request and acknowledge    8 each per bank       loop 4 cycles (top register, B0 register, credit
slots                                            register, top capture), 4 spare for B1 cycles
                                                 taken by writes, SnpResps and replays
snoop slots in the top     4 per bank            loop 4 cycles (bank register, top queue, credit
                                                 register, bank capture), so a lone bank can send
                                                 one snoop per cycle. TXSNP carries one per cycle
                                                 for the whole unit.
pending credits            PENDING_ENTRIES per   a write that allocates nothing returns its credit
                           bank (32), 31 at C0   in 5 cycles. The remaining 27 (26 at C0) cover
                                                 lines that wait for acknowledges (see below).
return buffer              3 per bank            derived under "Return path"
read tracker               16 per bank           one read per cycle with ExpCompAck while CompAck
                                                 returns within 7 cycles of CompData. The unit's
                                                 share of the loop is 9 cycles.
error DBID pool            8                     error responses with ExpCompAck, which are rare
parked-read slots          64 per bank           one re-poll by each of 64 cores of one line
post skid buffer           2 per port            at one post per cycle an entry stays two cycles,
                                                 from its arrival to its update stage. Ready
                                                 counts the entry granted in a cycle as leaving,
                                                 so two entries carry a lone port's post in
                                                 every cycle
post retry register        1                     one refused post, so that a grant can be counted
                                                 as leaving before its update stage
=========================  ====================  ===================================================

The pending credits also bound how long the host may take to answer a
snoop before posting slows down. At one post per cycle, lines are filled
in order across the four banks, so each bank starts a new line every
16 cycles. If every line has one sharer, each new line holds an entry for
one snoop round trip *R*, and a bank needs *R* / 16 entries plus the
5 in the credit loop. With 24 entries *R* may reach 19 x 16 = 304 cycles
(about 340 ns). At 16 entries it is 176 cycles, and at 32 it is
432 cycles, or 416 cycles with the 31 credits of C0. TXSNP sets the
other limit. A new line every 4 cycles for
the unit allows at most 4 snoops per line, so full-rate posting holds
with up to four sharers per line.

While all 64 parked slots of a bank are used, no new read enters its
B1, whether or not it would park, and reads wait in the request queue
until a slot frees. Acknowledges have
first claim on B1 and need no parked slot, so the slots always drain.

Protocol models
~~~~~~~~~~~~~~~

The message protocol and the bank pipeline are model-checked at two
cores, two lines and two pending entries, with ReadOnce, ExpCompAck and
the error responses among the messages. *Protocol and pipeline models*
describes the models, what they leave out and what their writer had to
decide. Each counterexample becomes a testbench case in ``+test=cases``.
From C0 on both models also take a core reset and the stale lines of
the C0 fix, and with the fix switched off both give design-review case
d.

Floorplan
---------

================================  ==================  ==================================================
Region                            Size (um)           Contents
================================  ==================  ==================================================
die                               about 505 x 204     ratio 2.48
west column, north                65 x 91             post_engine, post ports on the north edge
west column, south                65 x about 104      top logic, CHI pins on the west edge, AHB and
                                                      system pins on the south edge
bank row                          4 x 100 x 190       home_bank, SRAMs in two columns of two facing west
channels                          10 wide             west of each bank, merge muxes and repeaters
north strip                       10 tall             write bus and snoop buses on M4 and M6
================================  ==================  ==================================================

Outline
~~~~~~~

The die width is the west column, four banks and four channels:
65 + 4 x 100 + 4 x 10 = 505 um. The height is the bank, the north strip
and a small core margin: 190 + 10 + 4 = 204 um. The ratio is 2.48.

Utilization is standard cells and macros over the region. A bank holds
6,618 um2 of macros and about 3,300 um2 of cells, so at 52% it needs
(6,618 + 3,300) / 0.52 = 19,070 um2. With that area fixed, the bank's
height *h* sets the whole outline. The die is 105 um of column and
channels plus four banks of 19,070 / *h* wide, and *h* + 14 tall, and a
ratio of 2.5 gives *h* = 189 um. We take
100 x 190 = 19,000 um2, which is 52.2%. A taller bank breaks the
outline. For example, a bank of 200 x 95 gives a die of 485 x 214, a
ratio of 2.27. For this reason the bank does not grow to relieve routing.

In each bank the four line SRAMs stand as two columns of two, 168 um
tall and about 34 um wide, in R0 so that their M4 pins face west toward
the bank's logic. The east column stands a few microns off the west
column to leave its pins a routing channel. The register files sit
between the SRAMs and the logic, in the west part of the bank.

The post engine holds 562 um2 of macros and about 2,700 um2 of cells.
In 65 x 91 = 5,915 um2 that is 55.1%. The first plan of 65 x 100 gave
50.2%, so the region was cut to 91 um and the top's logic below it
grew to match. The utilization targets hold for the routed level, whose
clock tree, repair and hold padding add about 1 point in the bank and
4.7 points in the post engine after placement. The post engine was
first placed at 55.1% in 65 x 82.6 um and came out at 59.8% once
routed, so its outline is 65 x 89.64 um (see "RTL freeze" below).

Channels and north strip
~~~~~~~~~~~~~~~~~~~~~~~~

A channel of 10 x 190 um holds one merge stage of the response chain
(532 AO22 cells, about 70 um2) and the repeaters of the buses that cross
the next bank (about 630 buffers, about 65 um2). That fills under a
tenth of its 1,900 um2. The width is set instead by the vertical tracks
that bring the buses down into the bank's west-edge pins, about 200 on
M5 and 150 on M7. It stays
under the 12 um limit.

The north strip, 10 um tall, has 10 / 0.048 = 208 tracks on M4 and
10 / 0.064 = 156 on M6, about 360 in all. The write bus takes 151 wires
(143 out and 8 credit and done lines back) and the four snoop buses take
84 (20 per bank plus its credit). The 235 wires use 65% of the strip.

M6 bands over the banks
~~~~~~~~~~~~~~~~~~~~~~~

The banks route up to M6 and leave a third of its tracks to the top.
A bank is 190 / 0.064 = 2,969 M6 tracks tall, so the top has about
990 tracks, which are laid out as six bands of 165 tracks (10.6 um)
with the bank's M6 straps between them. Over bank 0, where the load is
highest, the buses need:

==================================================  =====
Wires crossing bank 0                               Count
==================================================  =====
return data, westward                               512
return header (core, TxnID, DBID, shared)           20
``ret_valid`` and four credit or drop lines, x 3    15
request bus, shared, with three valids              27
acknowledge bus, shared, with three valids          15
``ret_grant`` and merge selects, x 3                6
reset, scan enable, ready and scan chains           31
total                                               626
==================================================  =====

That is 63% of the reserved tracks. The request and acknowledge buses
are shared by the banks with one valid per bank, because separate buses
would add about 70 wires. If global routing still overflows in the
bands, narrow buses move to the north strip.

Six bands are used instead of one because of the SRAMs' supply. One
band of 63 um would lie over at least 63 - 22 = 41 um of SRAM, since the
SRAM columns fill 168 of the bank's 190 um. Under it only M5 straps feed
the SRAMs' M4 rails, and 2.4 mW per SRAM over that span drops about
26 mV, several times the bank's share of the IR budget. The drop across
an unstrapped span fed from both ends grows with the square of its
length, so bands of 10.6 um bring it to about (10.6 / 63)^2 x 26 =
0.7 mV (an estimate, to be confirmed by the bank's IR check).

Pins and layers
~~~~~~~~~~~~~~~

=============  =============  ===================================================
Level          Top layer      Pins
=============  =============  ===================================================
home_bank      M6             request, acknowledge, return, grant and credits on
                              the west edge at the band heights, write and snoop
                              buses on the north edge
post_engine    M5             post ports on the north edge, write bus on the east
                              edge toward the strip, bridge, reset and scan on
                              the south edge
visalia_cq     M7             CHI (740 pins) on the west edge, post ports
                              (552 pins) on the north edge above the post engine,
                              AHB and system (141 pins) on the south edge
=============  =============  ===================================================

M8 and M9 carry the top's supplies. Every partition port is driven and
captured by a flip-flop at its pin, so every level crossing is flop to
flop with only wire, repeaters and the merge muxes in the top.

Power
-----

The static IR drop may reach 3% of the rail at a cell inside a
partition. That drop is the top grid's drop plus the partition grid's
drop in series, so the budget is split as 2.0% for the top and 1.0% for
each partition. The partitions sit side by side, so each gets its full
1.0%. At the 0.63 V corner that is 12.6 mV for the top and 6.3 mV in
a partition. The top gets the larger share because its grid carries the whole unit's
current across 505 um from the edge, while a partition spreads its own
current over 100 x 190 um.

The macro loads use 2.4 mW per fakeram_256x128 and 0.5 mW per register
file:

=============  ============================  ========  ===================
Level          Macros                        Power     Current at 0.63 V
=============  ============================  ========  ===================
home_bank      4 x 2.4 + 5 x 0.5             12.1 mW   19.2 mA
post_engine    2 x 0.5                       1.0 mW    1.6 mA
whole unit     4 x 12.1 + 1.0                49.4 mW   78.4 mA
=============  ============================  ========  ===================

Standard-cell power comes on top of these and is taken from the
activity of the ``+test=workload`` run.

Clocking
--------

The unit has two clocks, ``core_clk`` at 900 MHz and ``hclk`` at
400 MHz, asynchronous to each other. Both run at 10 ns in scan shift.
Their periods, uncertainties and exceptions are in *Constraints and
budgets*.

``core_clk`` enters on the south edge of the west column. The tree
builder clocks only the top's own registers and clock gates in the west
column and the north strip. Everything else gets the clock from a
distribution that the clock script builds from the floorplan, by query
of the partitions' clock pins and the channels:

====================  ==============  ==================================  ==============================
Buffer                Cell            Place                               Drives
====================  ==============  ==================================  ==============================
``trunk1``            BUFx12f         channel 0, half the height of the   ``trunk2``
                                      bank pins
``trunk2``            BUFx12f         channel 0, between the pins and     ``trunk3``, the register and
                                      the strip                           post engine leaves
``trunk3``            BUFx12f         north strip, above channel 0        ``trunk4``
``trunk4``            BUFx12f         north strip, halfway to the row's   ``root``
                                      middle
``root``              BUFx12f         north strip, middle of the bank     ``west``, ``east``
                                      row
``west``, ``east``    BUFx12f         north strip, between banks 0 and    two drop buffers each
                                      1, and between banks 2 and 3
``drop0`` to 3        BUFx12f         north strip, above each channel     the bank's leaf
bank leaf             BUFx12f         channel, level with the bank's      the bank's ``core_clk``, the
                                      clock pin                           merge leaf
merge leaf            BUFx12f, BUFx4  channel, beside the merge stage's   ``u_mergeN.select``
                      stages          select flop
register leaf         BUFx12f, BUFx4  channel 0                           the root of the register tree
                      stages
post engine leaf      BUFx12f, BUFx4  beside the post engine's clock pin  the post engine's ``core_clk``
                      stages
====================  ==============  ==================================  ==============================

The four bank pins see the same cells and the same wire lengths, so they
are in step by construction, and no clock wire is much longer than
120 um, which keeps every clock edge under B0's 100 ps at SS. A bank's
flops see its pin's arrival plus the bank's own insertion delay, which
the script reads from the bank's SS timing view (the mean of its
minimum and maximum clock tree path, 219.6 ps). The register, post
engine and merge leaves then get BUFx4 stages one at a time, each
measured where it stands, until the flops behind them arrive within half
a stage of the banks' flops. The post engine's insertion delay comes
from its own view in the same way.

On the routed top of run ``clean-signoff-1`` the distribution has
these arrivals, from the flat check's extracted parasitics:

=========================================  ==================  ==================
Point                                      SS (ps)             FF (ps)
=========================================  ==================  ==================
bank leaf outputs (the four bank pins)     452.3 - 456.9       255.0 - 256.5
flops at both ends of the bank crossings   603.2 - 673.5       315.7 - 366.6
crossing skew at the banks                 -41.3 - +30.0       -40.2 - +35.4
crossing skew at the post engine           -22.3 - +37.2       -16.3 - +28.5
=========================================  ==================  ==================

The skew that is left comes mostly from the bank's own tree, whose port
flops lie about 50 ps apart, and from the register tree's 15 ps, which
the tree builder is held to with a skew bound of 20 ps.

``hclk`` serves only the AHB slave, the hclk registers and one
half of the register bridge, all in the south part of the column.

The bridge carries one command at a time with a request and acknowledge
handshake through two-flop synchronizers, and its data is held stable
while the request is up. The core-ready flag crosses into hclk through
one more synchronizer. Clock gates are ICG cells behind the
``clock_gate`` wrapper.

Resets
------

``core_rst_n`` is asserted asynchronously and released through the
two-flop ``reset_sync`` in the top. The top sends the synchronized reset
to each partition's ``rst_n``, and every other core flop resets
synchronously, because ASAP7's scan flops have no asynchronous reset.
The nine outputs that must fall at the reset edge (the two RX
``lcrdv``, the three TX ``flitv`` and the four ``postN_ready``) are
gated with the raw ``core_rst_n`` after their flip-flops, so nothing is
counted at that edge.

After release, each bank sets its sharer vectors to all ones and the
post engine clears every queue's ENABLE by sweeping both register files
of 128 rows, which takes 128 cycles. Each partition raises ``cfg_ready``
at the end of its sweep. The top grants its first RX credits and
opens the post ports only when all five partitions are ready, and the
same condition, synchronized into hclk, is STATUS CORE_READY.

``hresetn`` may be asserted at any time and is released in step with
``hclk``, so the hclk domain takes it as a synchronous reset with no
synchronizer and serves a transfer in the first cycle after release.
Because its assertion may come between ``hclk`` edges or with ``hclk``
stopped, ``hresetn`` also forces ``ahb_hreadyout`` high and
``ahb_hresp`` to OKAY after their flip-flops, as the core reset does
for its nine outputs.
What a reset of one domain alone does to the other is given in
*Visalia-CQ interface*, section "Clocks, resets and scan". The rules for
the chip, including the reset of the link controller's side of the
channels, are in *Visalia-CQ integration notes*.

Test
----

The design is full scan, with separate chains per clock domain in every
level:

=============  ======  ==========================================
Level          Chains  Domain
=============  ======  ==========================================
home_bank      4       core_clk
post_engine    4       core_clk
visalia_cq     3       two core_clk, one hclk
=============  ======  ==========================================

With four banks that makes 23 chains at the top's ports. They are planned
at about 1,000 flops each, which shifts in about 10 us at 100 MHz. The
ICGs' SE input is tied to ``scan_en``, so every gate is open during
shift. The reset and crossing synchronizers are left off the chains,
and the scan script lists them. ``scan_en`` gets a buffer tree in each
level.

At C0 the 274 flip-flops that the fix adds to each bank are scan flops
as well (see "C0 stepping"). The ECO orders them by placement and
splices them into the bank's chains in three runs, each at the link of
B0 that passes closest, and leaves every other link as B0 has it. No
chain grows by more than 10%:

=================  =====  =====
Bank chain         B0     C0
=================  =====  =====
``scan_out[0]``    994    1,093
``scan_out[1]``    993    993
``scan_out[2]``    993    1,092
``scan_out[3]``    993    1,069
=================  =====  =====

The top's chains through the banks grow by the same counts, and its
other chains are as at B0. The longest chain at the top's ports then has
1,093 flops instead of the post engine's 1,021, so a full load shifts in
10.9 us at 100 MHz instead of 10.2 us. The post engine and the top add
no flip-flop at C0.

Timing margins
--------------

SLVT cells may make up at most 25% of the cells at every level. We plan
under 18% at A0, because B0's ECO may resize up to 5% of a level's
instances, and if every one of those became SLVT the share would reach
23%, still inside the cap.

Hold buffers at B0 must stay under 10% of the cell area in each bank and
8% elsewhere. In a bank that is about 330 um2, or some 5,600 of the
smallest hold cells (HB1xp67, 0.058 um2). B0's 5% cap (about 1,000
instances in a bank) binds well before that, so the area limit matters
mainly for the hold repair done at A0.

The maximum transition is 150 ps at A0 and 100 ps at B0. The top drives
about 2,000 net segments across the banks (the 626 band wires and the
235 strip wires, cut at each channel), each with about 20 fF of wire,
which a BUFx2 drives in about 150 ps at SS. B0 may touch only about
550 instances of the top's 11,000, so these drivers are sized for
100 ps already at A0.

Late change (B0)
----------------

The B0 stepping takes 10 ps of hold uncertainty and a 100 ps maximum
transition. Its ECO is a script on each level's routed A0 database
(``make b0-LEVEL``, and ``make handoff-b0-LEVEL`` for its views). It
adds or resizes at most 5% of the level's A0 standard cells, moves
existing cells only to nearby legal sites, keeps logic, clock tree,
macros, pins and power grid frozen, closes setup within the SLVT cap,
and is proved equivalent to the A0 RTL. The partitions go first, and
the top's ECO then reads their B0 views.

The A0 floorplan is made with that ECO in mind:

* local whitespace is left near the macros' pins, where hold buffers
  are hardest to add later,
* hold at the macros' pins is repaired at A0 with B0's 10 ps of
  uncertainty,
* so is hold at the bank's port registers, whose input paths have too
  little setup left for the ECO to pad them, and the bank's port
  buffers are LVT cells that repair leaves in place,
* the top's over-bank drivers are sized for 100 ps at A0,
* the SLVT share is held under 18% at A0.

The B0 configurations are ``visalia_cq_b0``, ``home_bank_b0`` and
``post_engine_b0``. They keep the A0 limits, add B0's hold uncertainty
and slew, and list the frozen items.

What B0 asks of the A0 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the routed A0 levels of run ``clean-signoff-1`` with the B0
constraints as sign-off times them (``make b0-exposure-LEVEL``), one
corner a session: a
partition alone on its hand-off netlist and parasitics, the top on its
own with the partitions' hand-off timing views. The cell count leaves
out fill and taps and takes in tie cells. Slews and setup are at SS,
hold at FF in the functional and the shift mode.

===========  ========  =====  ===========  ===========  ===========  ==========
Level        A0 cells  5%     Ends that    Hold WNS     Signal nets  Setup WNS
                              fail hold    (ps)         over 100 ps  (ps)
===========  ========  =====  ===========  ===========  ===========  ==========
home_bank    21,291    1,064  3            +0.5 / -1.1  126          +11.1
post_engine  13,903    695    0            +1.2 / +3.5  47           +10.0
visalia_cq   16,597    829    1            -2.4 / -2.0  12           +56.4
===========  ========  =====  ===========  ===========  ===========  ==========

Hold asks for little, because A0 repaired the macros' pins at 10 ps
already and kept a few ps elsewhere. Only three of the bank's port
paths miss, by up to 1.1 ps in the shift mode, and one end of the top
by 2.4 ps. The job is slew. In a partition the slow nets are the delay cells (HB1xp67 to
HB4xp67) that hold repair put in front of the macros' data pins, each
driving a 5 fF pin in up to 133 ps.

At the top the figures depend on the extraction. Sign-off extracts
with OpenROAD's extractor, which puts the coupling of a long straight
wire at its two ends, and on that extraction the top has 146 pins over
100 ps (up to 117.5 ps) where its hand-off parasitics show 12 nets. Nearly
all are the response chain's crossings and the bus crossings over the
banks, a BUFx12f or BUFx16f on about 100 um of wire in an M6 band, next
to the wires of the same bus. Setup there is +52.8 ps, as in A0's
sign-off. The ECO therefore
times every round on OpenROAD's extraction.

The clock tree is frozen at B0, so A0 builds it to meet 100 ps at its
own pins. The post engine's macro clock buffers are BUFx8, and the
top's leaves are fed from a buffer above each channel. A pin of the
top's clock trunk at 107 ps on sign-off's extraction went with a fourth
trunk buffer, and the B0 sign-off run finds no clock pin over 100 ps.

Repair
~~~~~~

The script loads the A0 database, takes out the fill, locks every A0
cell and reads the B0 functional constraints. Clock nets, the cells
that drive them and the macros are marked dont_touch for the session.
It then repairs in rounds, up to three in a partition and four at the
top, each timed on OpenROAD's extraction of the round before, in this
order:

1. Kept nets. The top's repeaters and crossings are kept from repair
   since A0. A kept net over 97 ps first takes faster flavors of its
   driver, down to 90 ps, and then a larger buffer where the larger
   outline fits on free sites in place. In the first round the top's
   crossings over the banks are then laid out again on straight tracks
   (see below). In a later round a kept net still over 97 ps gets a
   buffer halfway to its farthest load, where that point does not lie
   over a block.
2. Slew. Repair sizes a driver or buffers its net, aiming at 97 ps.
   A delay cell in front of a macro pin gets a buffer between it and
   the pin, which keeps its delay for hold. A net still over 97 ps
   after that, such as a bank's output pin on a long wire, gets a
   BUFx6f on the free site nearest its driver's pin, within 8 um.
   All of these count to the slew share. Slews are measured and
   repaired with the case analysis on ``scan_en`` taken off: the layout
   tool's timer gives a net held constant the slew of an ideal edge at
   its driver, where sign-off's timer propagates slews through it as
   through any other net (the scan enable's repeater chain read 81 ps
   in the one and 107 ps in the other).
3. Hold. Hold repair puts delay cells where an end has less than its
   margin over the 10 ps uncertainty, with scan_en released so that
   shift paths are repaired too. The margin is 2 ps, and 5 ps in the
   bank, whose port paths read up to 2.6 ps less hold at sign-off than
   in the layout tool. At the macros' inputs the cells go into the
   whitespace in front of the pins.
4. Setup. A cell on a path with less than 5 ps of setup slack may take
   the next faster flavor of the same cell, LVT and then SLVT. A swap
   stays only where the end gains and hold through the cell keeps its
   margin. The flavors share outline and pins, so a swap moves nothing
   and needs no new wire.
5. The new and resized cells are legalized with all other cells
   locked, the nets they touch are routed again by incremental global
   and detailed routing, and the level is extracted.

The rounds end when nothing is left to repair or repair can change
nothing more.

Straight tracks over the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a bank the top has only the M6 tracks of its bands, a third of
the bank's M6, and each band carries 88 to 104 crossings on 165 tracks.
The bus repeaters stand in the band nearest their bank pins, most of
them in the two middle bands, so the placement deals the response
chain's bits of each stage out to the bands in quotas that bring every
band over the bank they cross to one level with the bus crossings.
The router braids them: at A0 a crossing changes track up to 19 times
on short M7 jogs, so that every track of a band is taken somewhere along
the bank, and a net that the ECO routed again with more spacing came
back with three times the vias and new neighbours. Most of a crossing's
slew is its coupling to the wires on the next tracks (24 of its 32 fF
on one of them).

The first round therefore lays out every crossing of each band again
(``flow/lib/straight_bands.py``), once the kept nets have their faster
drivers:

* Two cut lines stand 1.5 um inside each bank's edges. A crossing keeps
  its wire outside them and the track on which it meets each of them.
* Between them it runs on one middle track, with its jogs in a zone
  near each cut line. The middle tracks keep the order of the tracks at
  the east cut, so that the jogs there never wait on each other in a
  cycle.
* The middle tracks are chosen by dynamic programming over the band's
  tracks. A neighbour on the next track costs a crossing in proportion
  to its slew over 40 ps, and a second neighbour twenty times as much,
  so that a full band pairs its crossings up rather than packing them,
  and the slowest crossings get both next tracks free. A jog costs
  little.
* A jog of a single track would put its two vias closer than the cut
  spacing allows, so such a move, and one crossing of each cycle of
  crossings that wait on each other's tracks near a cut, first steps
  through a free track.
* Middle tracks and steps keep two tracks clear of a band's edges.
* A net with a short run in a band that would meet the new wires is
  routed again by the router (two at the top). A band that cannot be
  laid out in this way is left as it is.

Every new piece is checked against the others and against the wires
that stay before a band is taken, and the layout tool's own check of
the routed design follows. The database takes the new wires through
its wire encoder. Fill then goes back, and the supplies and the wiring are
checked. Before the B0 database is written, macros, clock nets and
their drivers, pins and the power grid's shapes are compared with A0,
and any difference stops the run.

Every change counts to the step that made it first, and each step has
its share of the 5%:

===========  ====  ====  =====
Level        Slew  Hold  Setup
===========  ====  ====  =====
home_bank    2%    2%    1%
post_engine  2%    2%    1%
visalia_cq   3.5%  0.5%  1%
===========  ====  ====  =====

The top's crossings take most of its share for slew, since each needs
a faster or larger driver. A step that goes over its share, or an A0
cell that is removed, stops the run with an error.

A cell that keeps its outline does not move. A cell resized to another
outline may move at most 1 um (x and y together) to a legal site. A
kept driver grows only where the larger outline finds free sites
within that bound. New cells are placed beside their nets. The largest
move of any A0 cell is measured after each placement, and a move over
1 um stops the run.

C0 stepping
-----------

C0 removes in hardware the rule that releases 1.0 leave to software
after a core reset (case d of *Visalia-CQ design review*). It is a
functional ECO on the routed B0 databases of the home bank and the post
engine. The top's logic, its pins and every outline stay as at B0, and
so do the partitions' pins.

The fault
~~~~~~~~~

A write of line L waits for core 7's SnpResp when the core domain is
reset. The write is already in the line SRAM and the reset loses its
pending entry. The sweep sets every sharer vector to all ones, so the
next write of L snoops every core, but a read of L by core 9 before that
write is served with the new line while core 7 still holds the old one.
At A0 and B0 the interface therefore asks software to read a queue's
lines after a core reset only once the queue's enable has cleared them.

Stale lines
~~~~~~~~~~~

Each bank keeps one flag per line, STALE. Reset sets all 256 flags. The
flag of a line is cleared in the cycle after a pending entry of that
line is released. Whenever a line is stale and has no live entry, its
sharer vector holds all ones, because the sweep wrote them and only an
accepted SnpResp of a live entry clears a bit, and the release of that
entry would have cleared the flag. Any entry allocated on a stale line
therefore snoops all 64 cores, and its release means that every core's
copy is gone.

Writes and line clears are handled as at B0, and so is every read of a
line that is not stale. A read whose line is stale and that matches
neither a live entry nor the entry that B2 is allocating is not served.
It is parked on the *recovery entry*, entry 0, which writes never take,
and B2 allocates that entry for the line with the cores of the line's
sharer vector outstanding, which are all 64, exactly as for a write
that finds sharers but without writing the line SRAMs. The entry snoops
every core. Its
release clears the flag and drains the parked read, whose replay is then
served with the line as the SRAM holds it. Other reads of the line, and
a line clear or post that arrives meanwhile, meet the recovery entry
like any live entry. A read that meets the release of the line's last
entry is served, as at B0.

A recovery entry differs from a write's entry in what it returns. It
took no pending credit, so neither its release nor its last replay
returns one, and it sends no ``wr_done``. A line clear that joins it is
complete at its release and sends ``wr_done`` then, as any joined clear
does. A write that joins it returns its credit at once.

Pending entries and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write's allocation has no free-entry test, because the post engine's
pending credit guarantees a free entry. In C0 the post engine lends each
bank PENDING_ENTRIES - 1 = 31 pending credits instead of 32, and writes
allocate only among entries 1 to 31. Entry 0 is the recovery entry, so
writes and recovery together never need more than 32 entries. The
allocation's priority tree gives the lowest requested entry. Writes
never request entry 0, and a recovery's allocation requests it alone,
so the same tree and the same entry number serve both, and the snoop
scanner and the pending table see a recovery as a write's allocation.

While the recovery entry is held (from its allocation in B2 until its
last replay) no new read enters B1, whatever its line, so that a second
stale line never needs the entry. Acknowledges, writes and replays go
on, so the entry always drains. This costs time only after a core reset
and only when the host reads lines that no clear has reached: about 64
snoops and the host's round trip for each such line, during which the
bank's other reads wait. A replay never reads a stale line, because it
leaves its entry at least two cycles after that entry's release, which
cleared the flag one cycle after it.

With 31 credits the snoop round trip that full-rate posting allows (see
"Credits and queues") is (31 - 5) x 16 = 416 cycles instead of 432.

The B1 check
~~~~~~~~~~~~

The flag is looked up with the read's line (a 256-to-1 select from the
flag registers) beside the CAM check, and the two results meet only in
the served and parked decisions, whose ends are registers of B2, the
tracker, the parked-read slots and the sharer files' enables. The flag
cleared in the current cycle has not reached its register yet, so the
line being cleared is compared with the read's line and masks it.

* The line SRAMs and the request queue see a read in B1 as at B0, and
  the wait while the recovery entry is held comes from registers alone,
  so the flag stays off the SRAMs' pins and the request queue's pop.
* A read parked for recovery reads its line's sharer row in B1, through
  the read port that only writes use at B0, and B2 writes that row into
  the recovery entry as the vector. Only a served read sets its bit in
  the row, so the two ports of the register file never meet on one row
  (its read data is undefined when they do). The flag therefore reaches
  the read and write enables of the two sharer files, whose addresses,
  data and masks stay as at B0.
* A read parked for recovery takes no tracker entry. Its replay takes
  one, as any replay does.

The flags stand in 16 groups of 16 registers, each group behind a clock
gate that opens for reset or for a clear of one of its lines, so that a
flag needs one gate of its own.

Why this fix
~~~~~~~~~~~~

Three other fixes were worked through and set aside:

* Clearing every line through its line-clear path after each reset.
  This deadlocks at power-on, since no snoop can leave before the unit's
  first RX credit and no credit is granted before every ``cfg_ready``.
  Its 256 clears a bank outrun the pending entries, it zeroes lines that
  consumers may poll, it returns credits and ``wr_done`` that the post
  engine never lent, and it adds 65,536 snoops (about 73 us) to every
  reset. *Visalia-CQ design review* lists the five cases.
* Answering a read of a stale line with an error response. The bank's
  return carries no error, so each bank would need a new output and the
  top's return chain a new bit along the bank row, and the host would
  have to retry a read that has no data.
* Holding a read of a stale line until software's queue enable clears
  it. That keeps the dependence on software, and a read of a line that
  no queue covers would wait for ever.

The recovery entry keeps every pin, leaves the top unchanged, answers
every read with data, and costs 64 snoops for each stale line read,
only after a reset.

What is seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

From the reset edge to the first credit, every port behaves as at B0:
the flags are set by the reset itself, and the sweep, the synchronizer
and the grant of the first credits are unchanged. A read of a stale
line of bank *b* is followed by one SnpMakeInvalid for that line to each
of the 64 cores, the requester included, one per cycle while the bank
holds snoop credits. Its CompData leaves after the last of those
SnpResps, with the line as the SRAM holds it: 105 cycles after the
request in the testbench's quiet case, whose host answers a snoop a few
cycles after it arrives. A line that no queue enable has cleared since
power-up holds unknown data, as at B0. With no stale line read, the unit
behaves as at B0, in every cycle and with the same latencies, except
that each bank lends 31 pending credits.

Cost
~~~~

Synthesis of the patched bank gives 17,396 cells against 16,401 for
release 1.0, with 274 more flip-flops (256 flags, the registered line
and valid of the flag being cleared, the line of the acknowledge in B2
and the recovery flag of B2) and 16 more clock gates. Each flag's
next-state gate is an OAI21 cell placed in the RTL, because mapped
freely in the whole bank 87 flags took an AO21 on their complement, and
the netlist update then needed an inverter for each. The post engine's
synthesis differs only in the reset values of its four credit counters.
The counts of the C0 ECO on the routed B0 databases are given with its
runs. The new flip-flops are scan flops on the bank's chains, as every
other flip-flop is (see "Test").

Sizing at first synthesis
-------------------------

The first synthesis of the whole design, at the slow corner with
PENDING_ENTRIES at the planned 24, gave these counts. Synthesis leaves
buffering to layout, so they are below the placed counts.

===========  ============  ==========  ==========  =========  =============
Level        Cells         Flip-flops  Inverters   SLVT       Cell area um2
===========  ============  ==========  ==========  =========  =============
home_bank    14,294        3,481       4,063       3.8%       1,984.0
post_engine  9,614         4,079       1,568       2.6%       1,745.8
visalia_cq   6,004         1,894       1,305       1.4%       960.6
===========  ============  ==========  ==========  =========  =============

Four banks, the post engine and the top came to 72,794 cells. Raising
PENDING_ENTRIES to 32 adds about 520 cells a bank (the CAM, the list
heads and tails and the entry states of eight more entries) and brings
the total to 74,948, still far from the planned 109,000 placed cells.
We therefore set PENDING_ENTRIES to 32, the value in the accepted range
nearest the plan. At 32 entries the 5-bit entry index also covers the
table with no unused codes.

The placed counts after the first full placement of every level (runs
``bank-first-place``, ``post-outline`` and ``top-rebuild``), with the
bank's long paths retimed and the response chain's merge stages kept as
modules, are:

===========  ==================  ============  ============  ============
Level        Synthesized cells   Placed cells  Utilization   Copies
===========  ==================  ============  ============  ============
home_bank    16,509              19,209        52.4%         4
post_engine  9,672               10,943        55.1%         1
visalia_cq   7,643               13,352        (top)         1
===========  ==================  ============  ============  ============

That is 4 x 19,209 + 10,943 + 13,352 = 101,131 placed standard cells
without taps, 7% under the plan's estimate of about 109,000. The frozen
RTL places at 4 x 19,206 + 10,941 + 14,349 = 102,114 cells, the top's
count now with its bus repeaters and post port buffers, and routes at
4 x 21,291 + 13,903 + 16,597 = 115,664 cells in run ``clean-signoff-1``,
fill and taps left out, and B0 adds 752 to that (4 x 153 + 71 + 69). The
shortfall comes from the plan's estimates per unit rather than from any
missing function. The bank has 3,973 flip-flops, about 1,600 of them the
return buffer, and its line data, sharer vectors, pending table and
parked reads live in the macros, so its logic is smaller than the
20,000 cells the plan assumed. The top's placed count includes 1,596
repeaters that hold the response chain's bank crossings. Nothing was
added to reach the estimate, and no function was cut.

RTL freeze
----------

The RTL is frozen at commit 9d2439c. The first full pass called for two
changes, each for a timing report: the post engine's skid registers load
whenever the port is ready, so that a port's valid reaches flops alone
(it missed setup into the skid clock gates by 18.5 ps), and the TXDAT
flit register lost its reset, whose gate put hold padding on the
response chain (-63 to -89 ps of setup). After release 1.2 four faults
at the top's ports were mended in the RTL of A0 and B0 and in the C0
change alike: the write-credit hold for a read that waits behind writes,
a lone post port taken in every cycle, CompAcks beside reads in B1, and
``hresetn`` forcing HREADYOUT and HRESP. Every level was then laid out
again from the RTL, and B0 and C0 were built from the new databases by
their ECO scripts. A further change of function goes through the ECO
rules of the specification.

The outlines below give the required utilization once routed. Die and
core are in um and um2, and the utilization is that of the final
database of the run named.

===========  ===============  ===========  ===========  ===========  ======================
Level        Die (um)         Die (um2)    Core (um2)   Routed       Run
===========  ===============  ===========  ===========  ===========  ======================
home_bank    100 x 190        19,000       18,351       53.4%        partitions-port-shares
post_engine  65 x 89.64       5,826.6      5,493.9      55.0%        post-write-pins
visalia_cq   507.2 x 204.0    103,469      101,855      (top)        top-final
===========  ===============  ===========  ===========  ===========  ======================

The top's ratio is 2.49:1 and its widest channel 10.02 um. The top's
own utilization of 83% counts the partitions as macros.
