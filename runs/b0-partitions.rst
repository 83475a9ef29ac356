B0: hold and slew ECO of the partitions
=======================================

The B0 ECO of each partition runs on its routed A0 database, the
reference build that passed sign-off at A0 (runs
``partitions-port-shares`` and ``post-write-pins``). Timed with the B0
constraints on their hand-off parasitics, no end of either partition
fails hold at 10 ps, so the work is slew: 111 nets in the bank and 48
in the post engine over 100 ps at SS, nearly all of them a delay cell of
A0's hold repair driving a macro's data pin.

::

   hold4371/Y                            100.00  135.71  -35.71 (VIOLATED)
   hold4321/Y                            100.00  132.02  -32.02 (VIOLATED)

   Net net4260
    hold4371/Y output (HB4xp67_ASAP7_75t_R)
    u_parked.u_macro/wdata_in[5] input (fakeregfile_64x64) 5.000

Hold margin on the uncertainty (b0-bank-padding)
------------------------------------------------

The first bank run asked hold repair for 2 ps over the 10 ps
uncertainty with ``-hold_margin 2``. The bank had no end under that
margin, but the layout tool padded every end that met hold narrowly as
well ("481 endpoints meet hold too narrowly for coupling and
variation"), 314 delay cells in all, and setup at SS fell from +0.6 to
-0.2 ps. The script now lays the margin on the uncertainty itself (12 ps
while hold repair runs) and asks repair for a margin just under zero,
so ends that already meet the margin get nothing. Both partitions then
needed no hold cell at all.

Setup by threshold swaps
------------------------

The bank's worst setup paths run from a write-data port through its
port buffer and one delay cell to the pin flop, with 0.6 ps of slack on
the tool's own extraction and -0.8 ps on the hand-off parasitics.
``repair_timing -setup -sequence vt_swap`` swapped two cells for 0.03 ps
and stopped, because it does not touch the delay cells. The script swaps
flavors itself: each cell on a path under the margin takes the next
faster flavor while the end gains and hold through the cell keeps
2 ps. Four cells went to LVT (``hold4365``, ``hold4367``, ``hold5073``
and ``wr_data_29_port_buffer``), and the bank's setup rose to +5.2 ps.

::

     1    1.21   13.71   33.07 1189.78 v wr_data_34_port_buffer/Y (BUFx2_ASAP7_75t_R)
     1    0.63   27.37   77.80 1267.58 v hold4413/Y (HB3xp67_ASAP7_75t_R)
                 27.37    0.06 1267.65 v write_data[34]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
                                  5.16   slack (MET)

The share of a step stops a run
-------------------------------

Run once with the slew share cut to 0.4% (85 cells in the bank), the
ECO stopped after slew repair and wrote nothing::

   eco slew: 114 changes of a share of 85, 114 in all of 1063
   Error: eco.tcl, 514 eco slew: 114 cells added or resized, over the step's share of 85 (21261 A0 cells)

Result
------

Each round is timed on OpenROAD's extraction of the round's DEF, as
sign-off extracts (see *B0: the top's crossings on sign-off's
extraction*). Slew repair put a BUFx2 between each slow delay cell and
its macro pin. ``make b0-home_bank`` took 28 s and
``make b0-post_engine`` 19 s for the ECO itself, and under a minute
each with GDS and hand-off views. The table gives the ECO's report,
timed by the layout tool on OpenROAD's extraction.

==============================  ===========  ===========  ===========  ===========
Figure                          bank A0      bank B0      post A0      post B0
==============================  ===========  ===========  ===========  ===========
cells added / resized           --           111 / 4      --           48 / 0
share of the 5% limit           --           0.54%        --           0.34%
setup WNS at SS (ps)            +3.1         +5.2         +10.6        +10.6
hold WNS at FF (ps)             +6.9         +6.9         +2.2         +2.2
worst signal slew (ps)          135.7        96.6         128.2        90.8
signal pins over 100 ps         120          0            48           0
clock pins over 100 ps          0            0            4            4
largest move of an A0 cell      --           0            --           0
SLVT share                      0%           0%           0%           0%
hold cells, upper bound         --           3.2%         --           5.4%
router markers                  --           0            --           0
==============================  ===========  ===========  ===========  ===========

The hold-cell share counts the cells named by A0's hold repair and every
cell that the ECO added, all of which are slew buffers here.

Sign-off, run with ``--only slack,electrical`` and ``--only frozen``
on the B0 configurations:

::

   home_bank_b0    PASS  electrical   13 of 13 items passed
                   PASS  slack        36 of 36 items passed
                   figures: setup_slack_ns=0.002801 hold_slack_ns=0.00451
                   PASS  frozen       5 of 5 items passed
                   cells_added 111, cells_resized 4, cells_moved 0, cells_removed 0
   post_engine_b0  FAIL  electrical   11 of 13 items passed
                   fail slew/func/SS: 4 pins over; worst clkbuf_macro_4/Y 0.1059 ns (at most 0.1)
                   PASS  slack        36 of 36 items passed
                   figures: setup_slack_ns=0.009767 hold_slack_ns=0.002132
                   PASS  frozen       5 of 5 items passed

Sign-off reads the bank's setup 2.4 ps lower than the layout tool does
on the same parasitics, so the 5 ps setup margin of the swaps is kept.

The post engine's four misses are its macro clock buffers, a BUFx4
each on a register file's 25 fF clock pin. They belong to the frozen
clock tree, so the ECO leaves them. An LVT flavor of the same cell,
which keeps place and wires, would bring them to 86.3 ps (SLVT 74.7 ps,
BUFx6f 71.6 ps). That needs either a B0 limit on signal nets alone or
a change to the tree. Equivalence,
DRC, LVS and the rest of sign-off were not run.

On the rebuilt A0 (b0-bank-hold-margin, b0-rebuilt-a0)
------------------------------------------------------

The A0 layouts were built again with the bank's hold repair before
routing keeping 20 ps of setup and the post engine's macro clock
buffers as BUFx8. The B0 ECO ran on copies of them unchanged. With a
hold margin of 2 ps, sign-off missed hold in the bank by 0.3 ps at one
write-data pin flop, an end that the layout tool timed at +2.3 ps::

   fail hold/func/FF: -0.00032 ns (at least 0), wr_data[105] to write_data[105]$_DFF_P_/D

The two timers differ on that path by the reference register that the
port budget counts from. The bank's margin is now 5 ps, which cost 24
delay cells and 8 ps of setup at SS.

==============================  ===========  ===========  ===========  ===========
Figure                          bank A0      bank B0      post A0      post B0
==============================  ===========  ===========  ===========  ===========
cells added / resized           --           153 / 0      --           71 / 0
share of the 5% limit           --           0.72%        --           0.51%
setup WNS at SS (ps)            +14.7        +6.6         +14.1        +14.1
hold WNS at FF (ps)             +2.3         +6.2         +0.7         +3.8
worst signal slew (ps)          132.7        94.3         127.4        90.7
signal pins over 100 ps         136          0            47           0
clock pins over 100 ps          0            0            0            0
==============================  ===========  ===========  ===========  ===========

::

   home_bank_b0    PASS  electrical, PASS  slack
                   figures: setup_slack_ns=0.004232 hold_slack_ns=0.003667
   post_engine_b0  PASS  frozen, PASS  electrical, PASS  slack
                   figures: setup_slack_ns=0.011745 hold_slack_ns=0.003151

