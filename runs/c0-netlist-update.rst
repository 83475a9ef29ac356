C0: the netlist update on the routed B0 bank
===========================================

The C0 ECO synthesizes the patched RTL with the A0 synthesis script and
has the routed B0 database take on the new netlist: cells and wires that
still serve stay, new cells are placed in free sites near their loads,
and the nets that change are routed again (``flow/lib/c0_update.tcl``).
The B0 ECO's repair rounds then run on the result (``flow/lib/eco.tcl``)
with the B0 constraints. These runs, from 2026-12-21, decided the
flow's steps and the bank's B1 structure. Each bank run took one to
five minutes, the post engine's under one.

Scan chains
-----------

The synthesized netlist has plain flops and ties the scan outputs low.
Given to the update as it was, every one of the post engine's 4,083 scan
flops changed kind and 5,618 cells went, the scan enable's tree and the
hold cells on the chains among them. ``flow/lib/carry_scan.py`` now gives
each flop of the new netlist its B0 master and its B0 chain (traced
through buffers and hold cells in the routed netlist), and each scan
output its last flop. With that the post engine's update kept every
chain: no register changed kind, 19 cells went and 49 came, for the 24
changed inputs of the credit counters (the layout tool's lines are in
``tools/log-excerpts/c0-netlist-update.txt``).

Registers whose reset value changes are renamed by synthesis (the
suffix names the reset value), so the 24 bits of the credit counters
are paired by the name before the ``$``. A new gate could also take the
name of a routed gate that the update removed, which read as a cell
moved by 4.75 um, so the new netlist's gates get a prefix.

The flag select in B1
---------------------

=====================================  ==============  =============  ===================================
B1 structure                           First setup     After repair   Result
=====================================  ==============  =============  ===================================
flag on the request queue's pop        -454 ps         -139 ps        failed: the select feeds the pop
(read waits while stale)               (queue head)    (queue count)  and the count's adder
flag on served and parked only,        -235 ps         +5.0 ps        adopted; new clock gates on one
fixed recovery entry                   (tracker)                      leaf, 316 clock pins over 100 ps
as above, clock gates at their         -235 ps         +5.2 ps        adopted
registers, fed from nearest leaves
as above, tracker entry given back     -210 ps         +5.1 ps        adopted (C0 patch)
in B2
=====================================  ==============  =============  ===================================

The first structure made a stale read wait at the head of the request
queue, which put the 256-to-1 select of the flags in series with the
pop. The select's line bits fan out to the whole flag array, and the
path reached the count register of the request queue 139 ps late after
repair. In the adopted structure the SRAMs, the request queue and the
sharer file see a read as at B0, and the flag meets the CAM result only
in the served and parked decisions, whose ends are registers.

The update hung all 16 new clock gates on one leaf of the B0 tree and
placed them beside their enable logic, up to 35 um from their
registers (280 ps of clock slew). ``c0_update.tcl`` now moves each gate
to the middle of its 16 registers, sizes it ICGx5 and feeds it from the
nearest leaf of ``core_clk``, at most two to a leaf; the clock slew
misses went from 316 pins to none.

Counts and the change limit
---------------------------

The bank's last run (tracker entry given back in B2), against B0's
21,453 standard cells:

=====================================  =========  ==========
Step                                   Added      Removed
=====================================  =========  ==========
netlist update, before its repair      975        53
update with its repair                 1,535      53
after the B0 repair rounds             1,620      53
=====================================  =========  ==========

The netlist's own change is 4.8% of B0's cells: 274 flip-flops, 16 clock
gates, about 280 gates that set and clear the flags, the flag select and
the changed logic. The update's repair adds about 560 buffers and the
repair rounds about 85 more, for 7.9% in all (with about 30 threshold
swaps), above the 5% of the C0 targets. Skipping the
update's repair kept the count at 975 + 53, but then 1,935 pins were
over the slew limit (worst 1.5 ns) and setup missed by 276 ps, so that
run was stopped. The repair buffers drive the flag array's common nets
(the reset into 256 flag gates, the line bits into the select) and the
select's path to the B2 registers.

Timing of the last run, on OpenROAD's extraction of the round: setup
+5.1 ps at SS, hold +6.3 ps at FF with 10 ps of uncertainty, worst slew
99.2 ps, no clock pin over the limit.
