C0: the netlist update on the routed B0 bank
============================================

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

Against B0's 21,444 standard cells (the own check's count, fill and taps
left out), each run's C0 layout after the repair rounds:

=====================================  =========  ==========  =======  =======  ==============
RTL of the run                         Added      Removed     Resized  Share    Setup / hold
=====================================  =========  ==========  =======  =======  ==============
fixed recovery entry, gates placed     1,576      35          about    7.5%     +5.2 / +6.3 ps
                                                              30
tracker entry given back in B2         1,620      53          about    7.8%     +5.1 / +6.3 ps
                                                              30
flags of a group in one vector         1,228      47          26       6.07%    +5.4 / +6.3 ps
recovery vector all ones (C0 patch)    1,723      127         24       8.74%    +5.9 / +6.1 ps
=====================================  =========  ==========  =======  =======  ==============

Setup is at SS and hold at FF with 10 ps of uncertainty, on OpenROAD's
extraction of the last round; every run ended with no signal or clock
pin over 100 ps (worst 96.3 ps in the last).

The netlist's own change is about 975 cells plus the removals (4.8% of
B0's cells in the run that was stopped before its repair): 274
flip-flops, 16 clock gates, about 280 gates that set and clear the
flags, the flag select, and the cones whose function changes. The wait
while the recovery entry is held changes the request queue's pop, and
with it the write enables of the queue's 192 storage bits, so those
cones come new. The update's repair then buffers the flag array's common
nets (the reset into 256 flag gates, the line bits into the select) and
the select's paths to B2, and adds some 500 cells. The repair rounds add
about 80 more. The count moves by about 500 cells between RTL forms that
differ in a few lines, because synthesis restructures the bank's cones
and the update keeps only the nets that it proves equal.

The last form is the C0 patch: reading the sharer row for the recovery
entry gave wrong vectors (``runs/c0-case-d.rst``), so the vector is all
ones, and that form came out at 8.74%. The change limit of 5% is missed
in every form, by the fix's own size plus the repair of its nets. Two
tries that did not help: keeping the flag module's hierarchy in
synthesis (1,167 cells at the update against 1,189) and building the
operators like the A0 run (the same cell count). Skipping the update's
repair kept the count at 975 + 53, but then 1,935 pins were over the
slew limit (worst 1.5 ns) and setup missed by 276 ps, so that run was
stopped.

Equivalence against the A0 RTL
------------------------------

Sign-off's ``equiv`` and ``rtl`` checks prove each C0 netlist equal to
the patched RTL and its synthesized netlist (the C0 configurations). To
see that the change is in the netlist, the same two checks were run
once on the bank's C0 layout with the A0 design description and A0's
synthesized netlist (a copy of ``signoff/home_bank_c0.toml`` with those
two entries changed, not kept in the repository). Both failed, as they
must:

::

   FAIL  equiv        4 of 6 items passed, 165 s
           fail registers: 467 of 3973 registers' next states differ from the synthesised netlist: b2_park, ...
           fail macros: 154 of 1204 macro inputs differ from the synthesised netlist: g_sharer[1].u_sharer.u_macro/wen_in, ...
           note: 274 registers of the final netlist have no partner: b2_recovery, b2_snoop_line[0], ...
   FAIL  rtl          4 of 6 items passed, 264 s
           fail registers: 462 of 3968 registers' next states differ from the RTL: b2_park, ...

The same on the post engine's C0 layout: ``equiv`` found 24 of 4,083
registers different (the four credit counters) and ``rtl`` 378 (the
counters and the logic that reads them).

