Bank: CompAcks beside reads, and a bound on a read's wait behind writes
=======================================================================

Two faults of the bank's B1 select were seen at the top's ports, on the
A0/B0 RTL and on the C0 RTL alike.

A CompAck took a read's B1 cycle. ``read_allowed`` needed ``!ack_go``,
and ``ack_go`` includes CompAcks, although a CompAck only frees a
read-tracker entry. With 12 reads queued to one bank, 70% of them with
ExpCompAck, the unit gave 1,181 CompData in 2,000 cycles. Reads now wait
for a SnpResp only (``!snpresp_go``), and the tracker takes a take and a
release in one cycle. The take keeps priority, which matters only for a
stray CompAck that names the entry being taken.

A write always takes B1, and the post engine sends a bank a write
whenever it holds a credit for it, so four ports posting into bank 3 in
every cycle kept a bank 3 read out of B1 until posting stopped. The bank
now counts the cycles in which only a write keeps a read or replay out
(``read_wait``). From 16 such cycles on, ``u_credit_backlog`` sends no
``wr_credit`` until the read has entered B1. The post engine then has at
most 31 writes left for the bank (30 at C0), so the read waits at most
47 cycles (46 at C0). An assertion holds ``read_wait`` to that bound.

Probe
-----

A probe run outside the bench (not committed) posted from all four
ports into bank 3 in every cycle for 3,000 cycles, with a ReadOnce of
bank 3 in cycle 100, one of bank 0 in cycle 101 and 16 more bank 3
reads from cycle 1,000 on.

==========================  ==============  ==========  ==========
Figure                      before          A0 after    C0 after
==========================  ==============  ==========  ==========
bank 3 read, cycles         not answered    54          53
largest ``read_wait``       --              47          46
bank 0 read, cycles         7               7           7
posts in 3,000 cycles       3,004           2,904       2,904
==========================  ==============  ==========  ==========

Each of the 17 holds cost about six write cycles. In a second probe at
A0 a ReadOnce parked on a bank 3 entry whose last SnpResp was released
during the same posting. Before the change it was not answered while
posting went on. After it, the replay waited 46 write cycles and its
CompData left 58 cycles after the SnpResp was released. With the hold tied off,
the assertion failed in the same run. With the tracker's release given
priority over a take, the tracker's new assertion failed in
``+test=workload``.

Placement
---------

``make place-home_bank`` at A0, worst setup slack at SS after placement,
from the placement report and from OpenSTA on the placed database:

=====================================  ========  ===========  ===========
End                                    before    CompAck      both
                                                 change only  changes
=====================================  ========  ===========  ===========
level WNS (ps)                         +73.7     +86.2        +79.6
line SRAM ``ce_in``                    +236.6    +136.0       +119.7
sharer file ``wen_in``                 +126.9    +129.4       +106.1
``b2_serve``                           +246.9    +223.0       +182.0
``read_wait``                          --        --           +471.5
=====================================  ========  ===========  ===========

The level's worst ends are ports, as before. The SRAM enable lost most
of its margin with the CompAck change, where ``snpresp_go`` replaced
``ack_go`` in the read select and synthesis chose another structure
(worst path now from ``u_tracker.live`` through the free-entry pick).
The count adds 6 flip-flops and leaves the select path with over
100 ps. No routed run was made.
