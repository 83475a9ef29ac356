C0: the bank's functional ECO on the rebuilt B0 layout
======================================================

After the RTL change of the bank's read-wait credit hold and the
CompAcks beside reads, A0 and B0 were built again, and the C0 ECO ran
on the new routed B0 bank with the scripts that had closed it on the
old one (``make c0-home_bank``). These runs, on 2026-12-23, found why
it landed far worse and changed the update and the repair rounds. The
post engine's C0 update failed on the same layouts, for a reason of its
own (last section).

The first run
-------------

The update kept every B0 cell but 11 and added 922, and the first
repair round found -332.5 ps of setup at SS, 1,301 pins over the slew
limit and 25 clock pins over it, against about -163 ps on the old
layout. The rounds then spent 382 added and 180 resized cells and
still ended at -46.9 ps (TNS -830 ps) with 34 clock pins over 100 ps,
and the closing swaps took -72.5 ps to -29.5 ps with 60 swaps. The
change came to about 7% of B0's cells. The worst path runs from the
request queue's ``queue_empty`` through the read select into the
stale-recovery logic and ends at ``u_tracker.live[*]``:

::

   ^ rebuffer1799/Y (INVx6_ASAP7_75t_SL)     594.70   at ( 17.7,  82.1)
   ^ c0__20159_/Y (OR2x2_ASAP7_75t_SL)       651.01   at ( 29.5, 102.6)
   ^ c0__20168_/Y (OR2x2_ASAP7_75t_L)        730.55   at ( 50.8,  81.0)
   ^ load_slew6889/Y (BUFx2_ASAP7_75t_R)     806.52   at ( 44.8,  98.8)
   ^ load_slew7182/Y (BUFx3_ASAP7_75t_L)     854.06   at ( 27.2, 105.3)
   ^ c0__20258_/Y (OA332x1_ASAP7_75t_L)      918.13   at ( 27.7, 102.1)
   ^ load_slew7193/Y (BUFx2_ASAP7_75t_SL)    964.50   at ( 27.3, 104.8)
   ^ c0__20260_/Y (AND4x1_ASAP7_75t_SL)     1016.46   at ( 49.0,  87.2)
   ...
   slack (VIOLATED)                          -46.88

Why it landed worse
-------------------

On the rebuilt B0 bank the channel around the flag block's loads
(between the request queue and tracker on the west side and the
parked-read and sharer SRAM column at x = 34 to 42 um) is 50 to 90%
full. The update places each new cell on free sites near its loads,
so the flag block came out in clusters on both sides of the SRAM
column, over about 35 x 30 um, and the select logic above crossed the
column at almost every stage (20 um hops in the path above). The
scan path through the new flops grew from 504 um to 704 um. Each
clock gate's 16 flags were spread over the whole block too.

Legalizing the update's later cells made it worse. The scan twins are
0.27 um wider than the synthesized flops, and with the stronger clock
gates, the scan-enable leaf buffers and the slew buffers they pushed
135 new cells by more than 12 rows, up to 16.7 um. Most were flags
pushed away from their next-state OAI21, an x1 cell from the RTL that
has no larger size, so each of those nets read 130 to 230 ps at one
load. Of the 179 nets over the limit on the layout tool's extraction
of one updated layout, 148 had a new cell as driver.

Changes
-------

- The update sizes its own cells for timing on the placement, with
  every B0 cell held, after the scan splice and again after its slew
  steps (``update_sizing`` in ``flow/home_bank/c0.tcl``). A new cell
  counts as added at any size, so this costs nothing.
- A new gate whose output feeds one new flop alone is moved onto that
  flop before legalizing, so the flag and its next-state gate sit side
  by side (272 gates on the bank).
- The update writes the names of its cells, and the repair rounds
  count no resize of them and let them move past the bound for B0
  cells. The setup step sizes them first, with their flops held, since
  a larger flop loads a clock gate's net, which repair may not touch.
  Threshold swaps, in the rounds and in the closing swaps, try them
  before B0 cells.
- The closing swaps leave paths that pass none of the update's cells
  and do not fail. On the layout tool's extraction B0's write-data
  port paths stand at +1 ps, and closing them to the 2 ps margin had
  swapped 40 of B0's hold cells and port buffers.
- The sizing of the update's cells may take SLVT cells. Only those
  cells change, so SLVT stays far under its cap (0.5% after the ECO).
- The repair rounds write the cells they added or resized, and the
  closing swaps first try every cell that is counted already, through
  all their passes, and only then B0 cells.
- The flag clock gates are ICGx8DC (``new_clock_gate``). A sign-off run
  on the 5.08% layout failed the clock slew at TT: the 16 clock pins of
  the most spread group read 67.3 ps against 60 ps behind ICGx5.
  ICGx8DC drives 46 fF in 86 ps at SS, where ICGx5 takes 139 ps.
- A C0 repair routes again each signal net that the router reports
  open before fill. The rebuilt B0 bank has 24 open port nets
  (write-data and ack pins, in B0's own ``final_drc.rpt``), and the
  5.08% layout kept one, ``wr_data[46]``, which failed the routing,
  lvs and parasitics checks. In the later runs that step found no open
  net left, because the rounds had routed those nets again already.

Results
-------

Each row is one full ``make c0-home_bank``; setup is at SS and hold at
FF on OpenROAD's extraction of the last repair round. Shares are the
change against B0's 21,369 standard cells.

===============================  ===========  ==============  ============  ===========  ============  ==========  =======
Run                              Update       First round:    Rounds:       Rounds end:  Closing       Change      Share
                                 added        setup, slew,    added,        setup, hold  swaps         against B0
                                 (removed)    clock slew      resized                    (before ->
                                                                                         after)
===============================  ===========  ==============  ============  ===========  ============  ==========  =======
scripts of the old layout        922 (11)     -332.5, 1,301,  382, 180      -46.9, +4.6  60 (-72.5 ->  about       about
                                              25                                         -29.5)        1,500       7%
new cells sized, free resizes    906 (11)     -108.7, 793, 0  237, 93       +5.1, +5.5   31 (-13.2 ->  1,247 to    5.8 to
                                                                                         +2.0)         1,278       6.0%
gates beside their flops, flops  889 (11)     -129.3, 409, 1  87, 79        +5.1, +4.8   48 (-9.3 ->   1,106       5.18%
held                                                                                     +2.0)
closing leaves B0's passing      889 (11)     as above        87, 79        +5.1, +4.8   24 (-9.3 ->   1,085       5.08%
paths                                                                                    +0.2)
SLVT in the sizing               886 (11)     -40.6, 373, 0   70, 92        +5.1, +5.1   12 (-4.1 ->   1,069       5.003%
                                                                                         +0.1)
counted cells first, in each     886 (11)     as above        70, 92        +5.1, +5.1   23 (-4.1 ->   1,075       5.03%
end's order                                                                              +0.2)
ICGx8DC, counted cells through   887 (11)     -45.5, 377, 0   70, 67        +5.3, +5.2   25 (-3.3 ->   1,057       4.95%
all passes first (adopted)                                                               0.0)
===============================  ===========  ==============  ============  ===========  ============  ==========  =======

The second run still ended with 24 clock pins over the limit: the
setup step had sized flags behind the clock gates. With the flops held
from the third run on, no clock pin is over the 100 ps limit at SS. In
the fourth row the rounds added 60 slew buffers and 27 hold cells (11
of them on B0's write-data port paths, which fell under the flow's
5 ps hold margin) and swapped 79 B0 cells for setup, and the closing
swaps changed 19 B0 cells. Trying the counted cells first within each
end's path (sixth row) made the closing swaps change more B0 cells,
not fewer, since each end still reached its B0 cells before the next
end's counted cells were tried.

In the adopted run the rounds added 51 slew buffers and 19 hold cells
and swapped 67 B0 cells, the closing swaps changed 22 more B0 cells,
and the change is 957 added, 11 removed and 89 resized. The splice
grew chain 3 from 994 to 1,093 flops (+9.96%), chain 2 from 995 to
1,094 (+9.9%) and chain 1 from 995 to 1,071 (+7.6%).

The post engine's update
------------------------

``carry_scan.py`` traces each B0 chain link back from a scan input
through buffers and hold cells. The post engine's B0 repair had moved
the scan input of ``u_state.written_qid[1]`` onto an equal net behind
two inverters, a synthesized one and the repair's ``rebuffer386``, so
the trace stopped at ``rebuffer386``, which the new netlist lacks.
Links are now traced through inverters as well, with their count; a
link through an odd number would get one inverter in the new netlist
(none does on these layouts). The C0 scan splice walks the chains the
same way. The post engine's update then carried all 4,226 scan flops
and 4 outputs, added 42 cells and removed 30, and the repair rounds
and closing swaps changed nothing (+6.2 ps).

Sign-off
--------

``signoff run signoff/home_bank_c0.toml -j 4 --record`` on the adopted
layout gave ``SIGNOFF PASS home_bank_c0: 29 passed`` (setup +6.2 ps,
hold +5.3 ps, change share 4.946%, cell area 3,258.3 um2, 51.44 mW).
The run on the 5.08% layout before it had failed these items:

::

   FAIL  lvs        fail opens: 1 of 23341 nets open: wr_data[46] (wr_data_46_port_buffer/A
                    on M1 at 53.983 188.262 um does not reach port wr_data[46])
   FAIL  routing    fail opens: 1 of 23339 signal nets open: wr_data[46] (...)
   FAIL  parasitics fail SS: 1 of 23280 loaded nets have no or partial parasitics
   FAIL  clocks     fail slew/func/TT: 67.33 ps (at most 60),
                    u_stale_lines.g_group[2].flags[13]$_DFF_P_/CLK; 16 of 4253 pins over

That run was stopped after these, before its goals. ``signoff run
signoff/post_engine_c0.toml --record`` gave ``SIGNOFF PASS
post_engine_c0: 29 passed``; the run before it had failed only the
record check, on the figures that the RTL change moved.

Not checked here: the own C0 checks (``make check-c0-home_bank``,
``check-c0-scan-home_bank``, the flat check on the hand-off views) and
the top's C0 sign-off with the new bank views. The closing swaps end
at 0.0 ps on the layout tool's extraction, under their 2 ps aim, so the
flat check may read the bank's flag paths at the edge. The 24 open port
nets of the rebuilt B0 bank stand in B0's own layout.
