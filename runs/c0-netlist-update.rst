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
flags, the flag select, and the cones whose function changes. (The wait
while the recovery entry is held changes the request queue's pop; a
later measurement, below, puts its share at 32 added and 12 removed
cells, not the queue's 192 storage bits that this record first
assumed.) The update's repair then buffers the flag array's common
nets (the reset into 256 flag gates, the line bits into the select) and
the select's paths to B2, and adds some 500 cells. The repair rounds add
about 80 more. The count moves by about 500 cells between RTL forms that
differ in a few lines, because synthesis restructures the bank's cones
and the update keeps only the nets that it proves equal.

The last form of these runs was the C0 patch of 2026-12-21: reading
the sharer row for the recovery entry gave wrong vectors while the
parked read set its own bit in the same row (``runs/c0-case-d.rst``),
so the vector was all ones, and that form came out at 8.74%. The
change limit of 5% was missed in every form of that day. Two
tries that did not help: keeping the flag module's hierarchy in
synthesis (1,167 cells at the update against 1,189) and building the
operators like the A0 run (the same cell count). Skipping the update's
repair kept the count at 975 + 53, but then 1,935 pins were over the
slew limit (worst 1.5 ns) and setup missed by 276 ps, so that run was
stopped.

The update without its own repair
---------------------------------

The update's own repair ran before ``c0_update.tcl`` moved the new clock
gates to their registers, so it timed the 256 flags on gates that hung
on one leaf at 280 ps of clock slew. Its log shows a repair of 169
buffers and 54 resizes for slew, then two setup passes from -203.6 ps
that added 412 buffers and resized 203 cells, and a hold miss of -62.7 ps
on a flag. ``flow/home_bank/c0.tcl`` now sets ``update_repair`` to 0: the
update places and routes the new netlist and repairs nothing, the gates
are placed, and the B0 repair rounds do all the repair on extracted
routes. The post engine, which brings no clock gates, keeps the update's
repair, and its C0 layout came out byte for byte as before.

=====================================  =========  ==========  =======  =======  ==============
Bank C0 layout (C0 patch)              Added      Removed     Resized  Share    Setup / hold
=====================================  =========  ==========  =======  =======  ==============
update with its repair (before)        1,723      127         24       8.74%    +5.9 / +6.1 ps
update without repair (adopted)        1,279      127         162      7.31%    +5.1 / +6.3 ps
=====================================  =========  ==========  =======  =======  ==============

Shares are the own count against 21,444 B0 cells; setup at SS and hold
at FF in the repair rounds' last timing. The repair rounds' first round
found 2,079 pins over the slew limit (worst 1,485 ps), buffered 183 nets
with 215 buffers, and swapped the threshold of 232 cells, 162 of them
B0's, for setup; the second and third rounds changed 2 and 0 more.

Where the 7.31% goes
--------------------

These figures were read from the logs and layouts of the adopted run and
of synthesis runs of parts of the RTL (scratch runs, not kept):

- The stale-flag module alone, synthesized on its own with the project's
  synthesis script: 751 cells, that is 256 flip-flops, 16 clock gates,
  256 next-state gates (one OAI21 each) and 223 gates of the 256-to-1
  select and the two decoders. That is 3.50% of the bank's B0 cells
  before anything else of the fix.
- The update's netlist change: 1,062 cells added (274 flip-flops, 16
  clock gates, 616 synthesized gates, 151 inverters, 5 tie and other
  cells) and 127 removed, 5.54% before any repair. The update adds an
  inverter where a net that it keeps is needed in the other polarity;
  87 of the 151 sit between a flag's output and its next-state gate,
  because in the whole bank synthesis chose an AO21 on the flag's
  complement for 87 flags where alone it used an OAI21 on every flag.
  13 more feed the two new 8-bit pipeline registers of the clear line
  (all 8 bits of the second, 5 of the first), whose flops have only an
  inverted output.
- The repair rounds: 215 buffers and 162 threshold swaps of B0 cells.
  Of the 200 nets over the slew limit before them, 171 have at most 4
  loads and 157 span under 20 um; they inherit slew from a few nets
  with many new loads: the bank reset's B0 buffer now drives 186 more
  pins (973 ps), and about 30 nets of 17 to 66 loads (the select's line
  bits, the decoders, the entry number of an allocation into the snoop
  scanner's 32 slots). The repair buffers every violating net in one
  pass, so the small nets get buffers too. With the swaps held back
  until the slews were repaired (a scratch copy of the repair rounds),
  setup was -270.5 ps after the first round and -16.2 ps after the
  second: the flag select reads the read header's line, which comes
  after the select between the replay and the request queue, and its
  path to ``b2_read_entry`` runs 16 gates deep.

Three RTL forms were measured through the update and the repair rounds
in scratch copies; none is in the patch:

- No wait while the recovery entry is held, for measurement only (the
  form is wrong): 1,030 added and 115 removed at the update, so the
  wait's share is 32 added and 12 removed. The repair rounds were not
  run.
- The flag looked up for the request head only, since replays never
  read a stale line: 1,092 added and 119 removed at the update. It was
  stopped in the first repair round, whose slew repair needed 469
  changes, over its share of 448.
- The tracker entry taken only by a served read, with no give-back:
  1,033 added and 104 removed at the update, and 7.79% (1,432 + 104 +
  134) after the repair rounds, with 2 pins left over the slew limit.

Next-state cells, stronger flags and the worst nets first
----------------------------------------------------------

Three changes followed from those figures, each measured on its own in
scratch copies before it was kept:

- Each flag's next-state gate is an OAI21 cell in the RTL
  (``bank_stale_lines.sv`` in ``eco/c0.patch``). The update then adds
  961 and removes 111 cells, against 1,062 and 127, and 53 inverters
  instead of 151.
- The repair rounds buffered 60 nets behind new x1 flags; the update
  now sizes the new flip-flops x2 (``new_flop`` in
  ``flow/home_bank/c0.tcl``), which costs nothing in the count.
- The update repairs slew at 300 ps and then at 150 ps before the
  repair rounds (``update_slew_steps``), which fixes the nets with many
  new loads before the nets behind them are judged. The first repair
  round then buffered 71 nets instead of 183, and setup needed 70 B0
  cells swapped instead of 156.

=============================================  ================  =======  =======  =======  =======  ==============
Bank C0 layout                                 Update            Added    Removed  Resized  Share    Setup / hold
=============================================  ================  =======  =======  =======  =======  ==============
C0 patch, update without repair (2d0bde5)      1,062 / 127       1,279    127      162      7.31%    +5.1 / +6.3 ps
next-state cells                               961 / 111         1,161    111      156      6.66%    +5.6 / +6.2 ps
next-state cells, slew at 300 and 150 ps       1,023 / 111       1,167    111      69       6.28%    +5.2 / +5.6 ps
as above, flags x2 (adopted)                   1,011 / 111       1,088    111      70       5.92%    +5.5 / +6.3 ps
=============================================  ================  =======  =======  =======  =======  ==============

Tries that were not kept, each against the form in brackets:

- Slew repaired also at 100 ps (6.28%): 7.00%. The update added 282
  more cells on estimated wires, and the layout 151 more.
- New cells swapped first for setup (6.66%): 6.63%. 149 B0 cells were
  still swapped, because the failing paths run mostly through B0 cells.
- Only the nets with 12 or more new loads repaired first, at 90 ps, the
  other nets held (5.92%): 6.03%, with as many buffers in all.
- The select as 86 OA333 cells (6.66%): stopped, with 991 cells added
  and 112 removed at the update and 8,614 router markers in its first
  passes.
- The recovery vector read from the sharer row, with the stale read's
  own sharer write held back, the tracker taken by served reads only and
  the flag looked up for the request head (5.92%): 5.82%, and 5.72% with
  only the many-load nets repaired first. Its netlist change is 887
  added and 43 removed, but setup was -220 ps before the swaps, since
  the flag then drives the sharer write enables and the tracker. It was
  not kept, because it changes the pipeline for 0.1 to 0.2 points.

Entry 0 and the vector from the sharer row
-------------------------------------------

Forms measured on 2026-12-22, in scratch copies first, against the form
at 5.92%. The first one did not help:

- The flags written back a word at a time. Each group of 16 flags
  loads one shared next-state word, its group's flags with the cleared
  line taken out, so the 256 next-state cells give way to a 16-bit
  select of the cleared line's group. Alone the module synthesized to
  664 cells against 794 for the adopted form (both with the same
  stand-in constraints), and the update added 911 and removed 108
  cells against 1,011 and 111. The repair rounds then faced 1,244 pins
  over the slew limit and -291.0 ps of setup in their first round,
  because each word bit now drives 16 flags spread over the array and
  every flag feeds two selects. They swapped 191 thresholds and
  buffered widely, and after three rounds 20 pins were still over the
  limit: 1,256 added, 108 removed and 98 resized, 6.82%.

The cells that the update removed pointed at the rest. Most of them
were AO22, AO32 and AO33 gates that load the snoop scanner's 32 slots
and the tracker's live bits. The recovery entry's number came into the
scanner's push, the table's address and the write's hit entry through
a mux (entry 31 or the allocation's pick), and the tracker gave back
the entry that a parked read had taken, so synthesis built those cones
anew. The all-ones vector, ORed into the 64 data bits of the pending
table, added a gate a bit.

- The recovery entry as entry 0. Writes never request entry 0 from the
  allocation's priority tree, and a recovery requests it alone, so the
  lowest request wins and the tree itself gives the entry, and the mux
  goes.
- The vector read from the sharer row, as the pipeline model has it
  (the form that gave 5.72% to 5.82% before). A read parked for
  recovery reads its row in B1 through the port that writes use, only
  served reads set their bit, so the two ports never meet on one row,
  and only served reads take a tracker entry, so nothing is given back.
- The flag looked up with the read header's line, as before. With the
  request head's line the update's route met a spot of 195% demand
  beside the request queue (906 s of detailed routing, 1,029 cells
  added and 96 removed for entry 0 alone), and with the sharer-row
  vector the repair rounds buffered 125 nets.

=============================================  ================  =======  =======  =======  =======  ==============
Bank C0 layout                                 Update            Added    Removed  Resized  Share    Setup / hold
=============================================  ================  =======  =======  =======  =======  ==============
flags x2, slew at 300 and 150 ps (5.92%)       1,011 / 111       1,088    111      70       5.92%    +5.5 / +6.3 ps
recovery on entry 0                            992 / 92          1,067    92       75       5.75%    +5.5 / +6.3 ps
entry 0, sharer-row vector, head lookup        937 / 25          1,068    25       70       5.42%    +5.1 / +5.2 ps
entry 0, sharer-row vector (adopted)           870 / 7           930      7        106      4.86%    +5.5 / +6.3 ps
=============================================  ================  =======  =======  =======  =======  ==============

In the adopted form the update keeps every B0 cell but 7, and adds 870:
the flag module, the 18 new pipeline flops and the changed decisions.
The flag now reaches the sharer files' read and write enables, and the
first repair round found -158.0 ps of setup at SS, which 142 threshold
swaps (106 of them B0 cells) closed; it buffered the nets over the slew
limit with 60 buffers. The make flow rebuilt this form from the patch
with the same counts (``make c0-home_bank``, 05:48 to 05:50), 1,043
changes against the 1,072 that the limit allows.

The own flat check of that layout then failed at SS by 8.1 ps, at the
tracker's ``taken_blocks`` register behind the flag select, where the
repair rounds had read +10.0 ps on the same path. The rounds time on
OpenROAD's extraction, as sign-off does, and the hand-off SPEF, which
the flat check and the chip read, comes from the layout tool's, whose
wire capacitances along that path came out 2 to 5% higher, 18 ps over
25 stages. The C0 repair now ends with a closing stage
(``flow/lib/c0_close.tcl``): it extracts the final database as the
hand-off does and swaps the cells of every path under 2 ps of setup to
the next faster flavor, where the end gains and hold keeps its margin.
The flavors share footprint and pins, so no wire changes. On the bank
it found -8.8 ps and made 11 swaps, to +4.5 ps; each swapped cell was
new or already resized, so the count stayed at 930 + 7 + 106. On the
post engine it found +10.7 ps and changed nothing, and its C0 layout
kept its bytes.

The pipeline model already gave the recovery entry the sharer row and
no tracker entry, so it needed no change. The C0 bench passed its 16
items on the patched top in Verilator (``signoff run
signoff/visalia_cq_c0.toml --only design,bench``) before the layout
was built.

Equivalence against the A0 RTL
------------------------------

Sign-off's ``equiv`` and ``rtl`` checks prove each C0 netlist equal to
the patched RTL and its synthesized netlist (the C0 configurations). To
see that the change is in the netlist, the same two checks were run
once on the bank's C0 layout with the A0 design description and A0's
synthesized netlist (a copy of ``signoff/home_bank_c0.toml`` with those
two entries changed, not kept in the repository). Both failed, as they
must. On the layout of the adopted form (2026-12-22, with the closing
swaps):

::

   FAIL  equiv        4 of 6 items passed, 120 s
           fail registers: 839 of 3973 registers' next states differ from the synthesised netlist: b2_park, ...
           fail macros: 170 of 1204 macro inputs differ from the synthesised netlist: g_sharer[1].u_sharer.u_macro/raddr_in[0], ...
   FAIL  rtl          4 of 6 items passed, 274 s
           fail registers: 832 of 3966 registers' next states differ from the RTL: b2_park, ...
           note: 277 registers of the final netlist have no partner: b2_recovery, b2_snoop_line[0], ...

The first run, on the layout of the all-ones form (2026-12-21):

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

