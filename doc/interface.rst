Visalia-CQ interface
====================

This page gives everything that is seen at the unit's ports and
registers: signals, flit layouts, opcodes, credits, registers, reset
behaviour and the outcome wherever two requests meet on one line,
queue or table. The testbench and the reference model are written from
it. Partition ports, which the chip integrator never sees, are at the
end because the hardened blocks are delivered with their own views.

All core-domain ports are sampled and driven on the rising edge of
``core_clk``, and the AHB port on the rising edge of ``hclk``. Every
output is driven from a flip-flop. Bit 0 is the least significant bit of
every field.

Address map and lines
---------------------

The unit owns a 64 KiB window of host physical address space. The
window starts at ``WINBASE << 16`` (register ``WINBASE``, reset value
0). A request address ``Addr[47:0]`` hits the window when
``Addr[47:16] == WINBASE``.

Inside the window the memory is 1,024 lines of 64 bytes. The global
line number is ``g = Addr[15:6]``. ``Addr[5:0]`` is ignored by reads,
which always return the whole line. Lines are interleaved over the four
home banks by the two low bits of the line number:

==================  ===============
bank                ``g[1:0]``
line inside bank    ``g[9:2]``
==================  ===============

A line holds four 16-byte completion entries. Entry ``w`` of a line is
``Data[128*w+127 : 128*w]`` of the CHI data field. Every line reads as
zero after a queue enable has cleared it. The line SRAMs are not cleared
by reset, so a line that no enable has cleared since power-up holds
unknown data.

Completion queues
-----------------

There are 256 queues, numbered by an 8-bit queue ID (qid). Each queue
is a ring of ``4 * LINES`` entries on the consecutive global lines
``BASE`` to ``BASE + LINES - 1``, where ``BASE`` and ``LINES`` come from
the queue's ``QCFG`` register. Line numbers wrap modulo 1,024. The
producer index ``PI`` selects entry ``PI mod 4`` of global line
``BASE + PI / 4``.

A post writes the 128-bit entry into that slot with bit 127 replaced by
the queue's phase bit, then advances ``PI``. When ``PI`` wraps from
``4 * LINES - 1`` to 0 the phase bit inverts. The phase bit is 1 after
an enable, so the first pass over the ring writes entries with bit 127
set, while cleared slots read with bit 127 clear.

Queues must not overlap. The unit does not check it; if two enabled
queues share a line their entries overwrite each other in arrival
order.

CHI port (west edge)
--------------------

The five channels follow the AMBA CHI link-layer credit scheme with
``FLITPEND`` and the link activation handshake left out. A receiver
grants one credit per cycle in which it drives ``lcrdv`` high. A
transmitter sends one flit per cycle in which it drives ``flitv`` high,
and only while it holds a credit. A credit is never held back as a
reserve: every received credit may be used.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
chi_rxreq_flitv        in    1      request flit valid
chi_rxreq_flit         in    69     request flit
chi_rxreq_lcrdv        out   1      request credit grant
chi_rxrsp_flitv        in    1      response flit valid (CompAck, SnpResp)
chi_rxrsp_flit         in    23     response flit
chi_rxrsp_lcrdv        out   1      response credit grant
chi_txsnp_flitv        out   1      snoop flit valid
chi_txsnp_flit         out   64     snoop flit
chi_txsnp_lcrdv        in    1      snoop credit grant
chi_txrsp_flitv        out   1      response flit valid (Comp)
chi_txrsp_flit         out   31     response flit
chi_txrsp_lcrdv        in    1      response credit grant
chi_txdat_flitv        out   1      data flit valid (CompData)
chi_txdat_flit         out   543    data flit
chi_txdat_lcrdv        in    1      data credit grant
=====================  ====  =====  ==========================================

Credits
~~~~~~~

=========  ====================================  =============================
Channel    Credits                               Backed by
=========  ====================================  =============================
RXREQ      8, granted after reset and sweep      8-entry request queue in the
                                                 top
RXRSP      8, granted after reset and sweep      8-entry response queue in the
                                                 top
TXSNP      up to 15 held from the link           link controller
TXRSP      up to 15 held from the link           link controller
TXDAT      up to 15 held from the link           link controller
=========  ====================================  =============================

The unit grants its eight RXREQ and eight RXRSP credits one per cycle
once the core-side sweep has ended, then one more each time it takes a
flit out of the queue. It counts at most 15 credits on each TX channel;
the link must not grant a sixteenth.

Acknowledge timing
~~~~~~~~~~~~~~~~~~

A CompAck or SnpResp that reaches the unit's RXRSP pins while the
acknowledge path is idle has its RXRSP credit granted back three cycles
later: the flit is sampled at the pin, dispatched to its bank in the
next cycle, and ``chi_rxrsp_lcrdv`` is driven from a flip-flop one cycle
after that. The interface sets no upper bound on this time, and none can
be stated from what the ports show.

The reason is the bank. A SnpResp waits at the head of its bank's
acknowledge queue while the bank's pending table is busy with work that
comes from posts: a line clear whose update was held because an
allocation took the table's write port, a snoop vector being loaded for
the scanner, or a write in B2 that may allocate. A CompAck behind it in
the same queue waits too. While it waits, the bank returns no
acknowledge credit to the top, and the top's response queue serves its
eight entries in order, so an acknowledge for another bank waits behind
it as well. How long this lasts depends on the posts and on the bank's
pending entries, which are not visible at the ports.

The testbench measures the time from each RXRSP flit to the credit that
frees it (credits matched to flits in order) and prints the largest
value of each run:

=====================  ====================  ====================
Run                    Release 1.0 (cycles)  C0 (cycles)
=====================  ====================  ====================
``+test=tables``       15                    15
``+test=limits``       11                    12
``+test=cases``        6                     8
every other run        3                     3
=====================  ====================  ====================

In ``+test=tables`` the 15 cycles occur with seven flits ahead, during
the burst of 40 SnpResps to one bank while writes stream into it.

Flit layouts
~~~~~~~~~~~~

Request flit (RXREQ, 69 bits):

==========  ==========  =============================================
Bits        Field       Use
==========  ==========  =============================================
[5:0]       SrcID       requesting core, 0 to 63
[13:6]      TxnID       echoed in the response
[19:14]     Opcode      see below
[67:20]     Addr        byte address, 48 bits
[68]        ExpCompAck  the requester will send CompAck
==========  ==========  =============================================

Response flit received (RXRSP, 23 bits):

==========  ==========  =============================================
Bits        Field       Use
==========  ==========  =============================================
[5:0]       SrcID       responding core
[13:6]      TxnID       snoop TxnID (SnpResp) or DBID (CompAck)
[17:14]     Opcode      SnpResp 0x1, CompAck 0x2, RespLCrdReturn 0x0
[19:18]     RespErr     ignored
[22:20]     Resp        ignored (SnpResp to SnpMakeInvalid is always I)
==========  ==========  =============================================

Snoop flit (TXSNP, 64 bits):

==========  ==========  =============================================
Bits        Field       Use
==========  ==========  =============================================
[5:0]       TgtID       core to be snooped
[13:6]      TxnID       ``{bank[1:0], 1'b0, entry[4:0]}``
[18:14]     Opcode      SnpMakeInvalid 0x0A
[63:19]     Addr        ``Addr[47:3]`` of the line, ``Addr[5:3]`` zero
==========  ==========  =============================================

Response flit sent (TXRSP, 31 bits):

==========  ==========  =============================================
Bits        Field       Use
==========  ==========  =============================================
[5:0]       TgtID       SrcID of the request
[13:6]      TxnID       TxnID of the request
[17:14]     Opcode      Comp 0x4
[19:18]     RespErr     OK 0b00, NDERR 0b11
[22:20]     Resp        I 0b000
[30:23]     DBID        see DBID below; 0 when ExpCompAck was 0
==========  ==========  =============================================

Data flit (TXDAT, 543 bits):

==========  ==========  =============================================
Bits        Field       Use
==========  ==========  =============================================
[5:0]       TgtID       SrcID of the request
[13:6]      TxnID       TxnID of the request
[17:14]     Opcode      CompData 0x4
[19:18]     RespErr     OK 0b00
[22:20]     Resp        SC 0b001 for sharing reads, I 0b000 for ReadOnce
[30:23]     DBID        see DBID below; 0 when ExpCompAck was 0
[542:31]    Data        the whole 64-byte line
==========  ==========  =============================================

Opcodes served
~~~~~~~~~~~~~~

=======================  ======  ==============================================
Request                  Code    Answer
=======================  ======  ==============================================
ReqLCrdReturn            0x00    none; the flit only returns a credit
ReadShared               0x01    CompData SC, sets the core's sharer bit
ReadClean                0x02    CompData SC, sets the core's sharer bit
ReadOnce                 0x03    CompData I, sets nothing
Evict                    0x0D    Comp, OK; the sharer bit stays set
ReadNotSharedDirty       0x26    CompData SC, sets the core's sharer bit
any other opcode         --      Comp with RespErr NDERR
a read outside window    --      Comp with RespErr NDERR
Evict outside window     --      Comp with RespErr NDERR
=======================  ======  ==============================================

ReadShared, ReadClean and ReadNotSharedDirty are called sharing reads
below. Evict is answered by the top alone and never reaches a bank.

Received RSP flits with opcode RespLCrdReturn return a credit and do
nothing else. Any other received RSP opcode is dropped and counted in
``DROP_RSP``.

DBID and CompAck
~~~~~~~~~~~~~~~~

Every response to a request with ExpCompAck set carries a DBID that
names a live tracker entry, and the requester must send CompAck with
``TxnID = DBID``.

=====================================  ==========================================
DBID                                   Tracker
=====================================  ==========================================
``{1'b0, bank[1:0], 1'b0, idx[3:0]}``  read tracker of the bank, 16 entries
``{1'b1, 4'b0000, idx[2:0]}``          top's pool for error responses and Evict
                                       with ExpCompAck, 8 entries
=====================================  ==========================================

A CompAck frees its entry. A CompAck that names a free entry, or whose
DBID matches neither form, is dropped and counted in ``DROP_COMPACK``.
A read's tracker entry is taken when the read is served, so a read with
ExpCompAck set waits in its bank while all 16 entries are live. An
error response with ExpCompAck set waits while all 8 pool entries are
live.

A tracker entry of a sharing read blocks every snoop of its line to its
core until the CompAck arrives. A sharing read without ExpCompAck takes
no tracker entry. Its CompData and a later SnpMakeInvalid to the same
core can then pass each other in the link. A requester that issues a
sharing read without ExpCompAck must therefore use the data once and keep
no copy if a SnpMakeInvalid for the line reached it while the read was
outstanding.

SnpResp
~~~~~~~

A SnpResp names its pending entry by the snoop's TxnID. It clears the
responding core's bit in the entry's outstanding vector and in the
line's sharer vector. A SnpResp whose entry is free or not yet snooped
for that core, whose core's bit is clear, or whose TxnID bit 5 is set,
is dropped and counted in ``DROP_SNPRESP``. Nothing else clears a
sharer bit.

Coherence rules
~~~~~~~~~~~~~~~

Each bank line has a 64-bit sharer vector. A write to a line whose
vector is not zero makes the bank take a pending entry for that line,
copy the vector into it, and send one SnpMakeInvalid to each core in it,
one per cycle per bank. Reads of that line are parked from the write's
cycle until the last SnpResp of the entry; they are then served with the
new data, oldest first. The guarantees are:

1. No core receives CompData of a line while another core whose copy is
   older may still hold it: every core that was a sharer when the data
   changed has sent its SnpResp first.
2. Entries of one queue are written into the lines in post order, each
   with the phase bit of its pass.
3. A sharer bit set by a sharing read is cleared only by that core's
   SnpResp.

A write that meets a live pending entry of its line joins it. It sends
no snoops, since every core that may hold old data is already in the
entry's vector. Up to ``PENDING_ENTRIES`` lines per bank (32) can await
acknowledges at once at A0 and B0, and 31 at C0; further posts to that
bank then wait in the post engine, while posts to other banks go on.

Post ports (north edge)
-----------------------

Four identical valid/ready ports, N = 0 to 3. A post is taken in every
cycle in which ``postN_valid`` and ``postN_ready`` are both high.

===================  ===  =====  =============================================
Port                 Dir  Width  Description
===================  ===  =====  =============================================
postN_valid          in   1      a post is offered
postN_ready          out  1      the port can take a post this cycle
postN_qid            in   8      queue ID
postN_entry          in   128    completion entry; bit 127 is overwritten
===================  ===  =====  =============================================

A valid post must stay unchanged until it is taken. Each port has a
two-entry skid buffer. ``postN_ready`` is registered from the state of
the post engine (that buffer, this cycle's grant and the retry register)
and never depends on ``postN_valid``. The four ports and the register
bridge share one round-robin arbiter, so each port gets at least one
post in every five cycles and the four together sustain one post per
cycle. A lone port that offers a post in every cycle is taken in every
cycle. While a post refused for a full bank queue waits in the retry
register, a port is taken in at most two cycles of every three.

A post to a disabled queue is taken, discarded and counted in
``DROP_POST``. A post to a queue that is initializing waits in its skid
buffer, which holds back later posts of that port, until the
initialization ends.

AHB-Lite port (south edge)
--------------------------

=================  ===  =====  ===============================================
Port               Dir  Width  Description
=================  ===  =====  ===============================================
ahb_hsel           in   1      slave select
ahb_haddr          in   16     byte address
ahb_htrans         in   2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in   1      write
ahb_hsize          in   3      only 0b010 (word) is accepted
ahb_hwdata         in   32     write data, in the data phase
ahb_hready         in   1      previous transfer done
ahb_hreadyout      out  1      this slave's transfer done
ahb_hrdata         out  32     read data
ahb_hresp          out  1      OKAY 0, ERROR 1
=================  ===  =====  ===============================================

A transfer is accepted when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Only aligned word transfers are served; any
other size, an unaligned address or an unmapped address ends with the
two-cycle ERROR response and changes nothing. Registers in the hclk
domain answer with no wait state. Registers in the core domain are
reached through the register bridge, which holds ``ahb_hreadyout`` low
until the core side has carried out the access. While the core side is
in reset or sweeping, such an access ends with ERROR and changes
nothing. A write to a read-only register (ID, STATUS, QSTAT) is answered
OKAY and changes nothing.

Registers
~~~~~~~~~

=================  =======  ======  =====  ====================================
Name               Address  Domain  Acc.   Fields
=================  =======  ======  =====  ====================================
ID                 0x0000   hclk    RO     0x5643_0001
STATUS             0x0004   hclk    RO     [0] CORE_READY
WINBASE            0x0100   core    RW     [31:0] ``Addr[47:16]`` of the
                                           window, reset 0
DROP_COMPACK       0x0104   core    RW0C   [15:0] dropped CompAcks
DROP_SNPRESP       0x0108   core    RW0C   [15:0] dropped SnpResps
DROP_RSP           0x010C   core    RW0C   [15:0] dropped other RSP flits
DROP_POST          0x0110   core    RW0C   [15:0] posts to disabled queues
QCFG[q]            0x1000   core    RW     [9:0] BASE, [17:10] LINES-1,
                   + 8q                    [31] ENABLE
QSTAT[q]           0x1004   core    RO     [9:0] PI, [10] PHASE, [11] ENABLE,
                   + 8q                    [12] INIT
=================  =======  ======  =====  ====================================

CORE_READY reaches hclk through a two-flop synchronizer, so it may lag
the core side by up to three hclk cycles.

The drop counters saturate at 0xFFFF and are cleared by any write. A
drop in the cycle of the clearing write may or may not be counted.
Reads of QCFG return the fields as written, with bits [30:18] zero.

Writing QCFG with ENABLE set starts an initialization of that queue: PI
is set to 0, PHASE to 1, INIT to 1, and one line clear is sent for each
of its lines, which writes zero to all four entries of the line and
snoops its sharers like any write. INIT stays 1, and posts to the queue
wait, until every one of those clears is complete, which means that
each cleared line's sharers have all sent SnpResp. Only one queue
initializes at a time: a QCFG write with ENABLE set while any queue,
itself included, is initializing holds the AHB transfer in wait states until that
initialization ends. Writing QCFG with ENABLE clear disables the queue
at once. A disable leaves PI and PHASE as they were. An initialization
runs until its clears are complete even if its queue is disabled
meanwhile, and until then that queue's INIT reads 1, posts to it wait,
and a new enable is held.

A register-bridge access to QCFG or QSTAT enters the post arbiter as its
fifth requester, so a setup write and a post to the same queue take
effect in arbitration order, and a post that wins after the setup write
sees the new state.

Clocks, resets and scan
-----------------------

=============  ===  =====  ===================================================
Port           Dir  Width  Description
=============  ===  =====  ===================================================
core_clk       in   1      core clock, 900 MHz
core_rst_n     in   1      core reset, asserted asynchronously, low active
hclk           in   1      AHB clock, 400 MHz, asynchronous to core_clk
hresetn        in   1      AHB reset, asserted asynchronously, low active
scan_en        in   1      scan shift enable
scan_in        in   23     scan chain inputs
scan_out       out  23     scan chain outputs
=============  ===  =====  ===================================================

Core reset
~~~~~~~~~~

``core_rst_n`` must stay low until ``hclk`` has risen at least once. With
a shorter core reset, or with ``hclk`` stopped through it, a bridge
access launched before the reset can be carried out after the sweep.

While ``core_rst_n`` is low, and from the moment it falls,
every ``lcrdv``, every TX ``flitv`` and every ``postN_ready`` is low. The
release is synchronized into ``core_clk``. After release each bank sets
every line's sharer vector to all ones, and the post engine clears every
queue's ENABLE, by sweeping the register files for 128 cycles. Until the
sweep ends no credit is granted, no post port is ready and STATUS
CORE_READY reads 0. Every queue is then disabled, with QCFG and QSTAT
reading zero, every pending entry,
tracker entry and credit count is reset, and the drop counters and
WINBASE are 0.

Host cores keep their cached lines through a core reset, and the unit
no longer knows who holds them, so setting the sharer vectors to all
ones makes the first write (or line clear) to each line after the reset
snoop all 64 cores. What a read does before that first write depends on
the stepping.

=========  ==============================================================
Stepping   Reads after a core reset
=========  ==============================================================
A0, B0     A line whose last write was still waiting for SnpResps when
           the reset came is in the line SRAM, and its pending entry is
           gone, so a read served before the next write of the line can
           give the new data to one core while another still holds the
           old copy. Software must therefore let host cores read a
           queue's lines after a core reset only once the queue has been
           enabled again and its INIT bit has fallen, because the
           enable's line clears invalidate every core's copy first. The
           protocol model shows the failure without this rule.
C0         No rule. The reset marks every line stale. The first read of
           a stale line is answered only after SnpMakeInvalid of the
           line has gone to every core, the requester included, and
           every SnpResp has come back, and the line is then no longer
           stale. A line also stops being stale when any pending entry
           of it is released (its last SnpResp), for example that of an
           enable's line clear.
=========  ==============================================================

At C0 each bank recovers one stale line at a time. While it does, it
takes no new read, so the bank's other reads wait until the read of the
recovered line has been replayed. The latency and rate figures of this page are
for reads of lines that are not stale.

A core reset also resets the link controller's side of all five
channels, so that both ends restart with no credits and no flit in
flight. A SnpResp or CompAck from before the reset must not arrive,
because the entry that it names may be live again after the reset and
the response would be taken as the answer to a new snoop.

AHB reset
~~~~~~~~~

``hresetn`` may be asserted at any time, with or without ``hclk``
running, and is released in step with ``hclk`` after at least two rising
edges of ``hclk`` with it low. From the moment it falls and for as long
as it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The
hclk domain takes the release as a synchronous reset with no
synchronizer, so a transfer in the first cycle after release is served.
A bridge access that was under way is abandoned on the hclk side. A
bridge access that hresetn cuts short, or that is due to start at the
hclk edge where hresetn falls, is carried out once, with its own address
and data, or not at all, and the hclk side starts no new bridge access
until the old handshake has ended.

If the core side enters reset while a bridge access waits for it, the
access ends with ERROR. Everything it may have changed is cleared by the
core reset and sweep.

Outcomes where requests meet
----------------------------

This table gives the result wherever two operations meet on one line,
queue or table. "Bank cycle" is the cycle in which an operation is in
the bank's B1 stage.

======================================  ======================================
Meeting                                 Outcome
======================================  ======================================
A post and a read of one line, read     The read returns the line without the
first in the bank                       post's entry. If the reader's copy is
                                        shared, the post's write then snoops
                                        it.
A post and a read of one line, write    With no sharers: the read returns the
first or in the same bank cycle         line with the entry. With sharers: the
                                        read is parked and returns the new
                                        line after the last SnpResp.
A final SnpResp and a read of its       Served with the new data in every
line, any relative cycle                order. A read in B1 in the cycle the
                                        entry is released is not parked.
Two posts to one queue, any cycles      Written in the order the arbiter took
                                        them, at consecutive slots, each with
                                        its pass's phase bit.
Posts of one port                       Taken in port order.
Posts of different ports in one cycle   Order is free (round-robin).
A setup write and a post to one queue   Take effect in arbitration order.
A CompAck and a snoop of its line       The snoop to that core waits for the
                                        CompAck; snoops to other cores go on.
A write and a live pending entry of     The write joins the entry and sends
its line                                no snoop.
A line clear and a live pending entry   The clear joins the entry. It is
of its line                             complete only when the entry is
                                        released.
Two reads of one line                   Order of CompData is free between
                                        cores; each sees a line state no older
                                        than the one at its bank cycle.
Parked reads of one line                Replayed, and answered with CompData,
                                        in parking order after the release.
                                        A replay that meets a newer entry of
                                        the line parks again, behind the
                                        reads already parked there.
A write and the final SnpResp of its    The write joins the entry and returns
line's entry in one bank cycle          its credit at once.
A write and a read or replay in one     The write goes first. A read or replay
bank cycle, any lines                   waits at most 47 bank cycles behind
                                        writes (46 at C0), because the bank
                                        holds back pending credits once the
                                        read has waited 16.
A SnpResp and a read or replay in one   The SnpResp goes first and the read
bank cycle                              waits.
A CompAck and a read or replay in one   Both are taken.
bank cycle
Evict and a read of one line            Independent; Evict never touches the
                                        sharer vector.
C0: a read of a stale line with no      SnpMakeInvalid to all 64 cores, then
live entry                              CompData of the line as it is. The
                                        bank takes no new read until this
                                        read has been replayed.
C0: a read of a stale line with a live  The read waits for that entry like
entry (a clear under way)               any read and gets no snoops of its
                                        own. The entry's release ends the
                                        line's stale state.
C0: a read of a stale line, then a      The post joins the recovery and the
post or clear of it                     read returns the line with the post's
                                        entry (or cleared) after the last
                                        SnpResp.
C0: reads of two stale lines of one     The second waits at the bank until
bank                                    the first has been replayed, then is
                                        recovered in turn.
======================================  ======================================

Partition ports
---------------

Every partition port is driven by a flip-flop at its pin and captured by
a flip-flop at its pin. The top holds only wires, repeaters and the
response chain's merge muxes between them.

home_bank
~~~~~~~~~

The bank knows nothing of its own index.

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
core_clk          in   1      core clock
rst_n             in   1      synchronous reset from the top's synchronizer
scan_en           in   1      scan shift enable
scan_in           in   4      scan chain inputs
scan_out          out  4      scan chain outputs
cfg_ready         out  1      sweep finished
req_valid         in   1      read request
req_line          in   8      line inside the bank
req_core          in   6      requesting core
req_txnid         in   8      request TxnID
req_once          in   1      1 for ReadOnce, 0 for a sharing read
req_expack        in   1      ExpCompAck
req_credit        out  1      one request queue slot freed (8 slots)
ack_valid         in   1      acknowledge
ack_compack       in   1      1 for CompAck, 0 for SnpResp
ack_core          in   6      responding core
ack_id            in   5      pending entry (SnpResp) or tracker entry
                              (CompAck, bits [3:0])
ack_credit        out  1      one acknowledge queue slot freed (8 slots)
ack_drop_compack  out  1      a CompAck was dropped
ack_drop_snpresp  out  1      a SnpResp was dropped
wr_valid          in   1      write for this bank
wr_clear          in   1      line clear: all four words to zero
wr_line           in   8      line inside the bank
wr_word           in   2      entry slot in the line
wr_data           in   128    entry
wr_credit         out  1      one pending credit returned
wr_done           out  1      one line clear complete
ret_valid         out  1      one more read will enter the return buffer
ret_grant         in   1      the top granted the chain to this bank
ret_data          out  512    line data of the granted read
ret_core          out  6      requesting core
ret_txnid         out  8      request TxnID
ret_dbid          out  5      [4] has a tracker entry, [3:0] its index
ret_shared        out  1      1 for CompData SC, 0 for I
snp_valid         out  1      snoop
snp_core          out  6      core to be snooped
snp_line          out  8      line inside the bank
snp_entry         out  5      pending entry
snp_credit        in   1      one snoop slot freed in the top (4 slots)
================  ===  =====  =================================================

Return handshake: the bank raises ``ret_valid`` for one cycle for each
read that it serves, in the cycle after the read's B1. The top counts
these and grants at most one bank per cycle, only while it holds a
TXDAT credit, in round-robin order. It can grant a ``ret_valid`` in the
cycle in which it arrives. ``ret_grant`` is a one-cycle pulse from a top
flip-flop. The ``ret_*`` outputs always show the oldest read of the
return buffer. The bank captures ``ret_grant`` at its pin, and the read
shown in the next cycle is the granted one: the top's merge muxes
select that bank in that cycle, the TXDAT register captures the flit at
its end, and the bank then shows its next read. The return buffer has
three entries, and a read is served in B1 only when an entry is sure to
be free by the time its data arrives.

Credits: the top starts with 8 request and 8 acknowledge credits for
each bank, the bank starts with 4 snoop credits, and the post engine
starts with ``PENDING_ENTRIES`` (32) pending credits for each bank at A0
and B0, and 31 at C0, where the bank keeps one entry for the recovery of
stale lines. A ``*_credit`` pulse returns one credit. A write that
allocates no entry returns its pending credit at once, except that a
bank whose read or replay has been kept out of B1 by writes for 16
cycles holds back every pending credit until that read has entered B1. A
write that allocates one returns it when the entry becomes free, which
is after its last SnpResp and after its last parked read has left for
replay (a draining entry still holds its credit). ``wr_done`` pulses at
the last SnpResp of the entry that a clear allocated or joined.

post_engine
~~~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
core_clk          in   1      core clock
rst_n             in   1      synchronous reset from the top's synchronizer
scan_en           in   1      scan shift enable
scan_in           in   4      scan chain inputs
scan_out          out  4      scan chain outputs
cfg_ready         out  1      sweep finished
postN_*           --   --     the four post ports, as at the top
wr_valid          out  4      write for bank 0 to 3, one hot
wr_clear          out  1      line clear
wr_line           out  8      line inside the bank
wr_word           out  2      entry slot in the line
wr_data           out  128    entry, phase bit in place
wr_credit         in   4      pending credit returned by bank 0 to 3
wr_done           in   4      line clear complete in bank 0 to 3
cfg_valid         in   1      register-bridge access, one-cycle pulse
cfg_write         in   1      write
cfg_addr          in   10     [9:8] register (0 QCFG, 1 QSTAT, 2 DROP_POST),
                              [7:0] qid
cfg_wdata         in   32     write data
cfg_done          out  1      access carried out, one-cycle pulse
cfg_rdata         out  32     read data, valid with cfg_done
================  ===  =====  =================================================

The bridge sends a new ``cfg_valid`` only after the previous
``cfg_done``.
