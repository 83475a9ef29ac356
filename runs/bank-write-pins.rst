Bank: hold repair keeps setup at the write data pins
====================================================

The bank's flat timing check (``make check-flat-home_bank``) times the
hand-off netlist with the hand-off SPEF. On the build of run
partitions-port-shares it missed setup at SS by 0.8 ps (TNS -1.4 ps) on
three write data inputs, while sign-off's slack check passed the same
layout by 0.7 ps on its own extraction. The flow's own report gave
+0.6 ps at the same end. Its port budget counts from another reference
register (``u_tracker.core[15][5]`` against ``write_data[119]`` in the
flat check), whose clock arrives 1.5 ps earlier.

Failing paths
-------------

The worst path, timed with OpenSTA on the hand-off netlist and SPEF at
SS, runs from the pin through the port buffer and one delay cell into
the pin flop:

::

   896.00 1154.22 v input external delay
     1.99 1156.22 v wr_data[103] (in)
    37.03 1193.25 v wr_data_103_port_buffer/Y (HB1xp67_ASAP7_75t_R)
    81.07 1274.32 v hold4367/Y (HB3xp67_ASAP7_75t_R)
     0.04 1274.36 v write_data[103]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
                  ...
   -20.93 1273.57   library setup time
           -0.79   slack (VIOLATED)

``wr_data[104]`` (-0.58 ps) has the same cells. ``wr_data[112]``
(-0.04 ps) has a ``BUFx2`` port buffer, an ``HB2xp67`` and an
``HB1xp67``. In all, 24 input ends lay within 5 ps of zero, all but
one on the write bus, and 20 of them carry an ``HB2xp67`` or
``HB3xp67`` pad.

Cause
-----

The flop of ``wr_data[103]`` stands 1.5 um beside and 6.4 um below its
pin, and no wire on the path carries more than 1.5 fF. The placement
under the pins and the pin window cost nothing here, and the delay cells
take the slack. The ``HB3xp67`` costs 81 ps at SS and gives 32 ps at FF,
where the end kept 24.7 ps of hold. Without it the end would miss hold
by 7.7 ps, so it needs a pad, but one of about a third the size.

The pad comes from the hold repair after the clock tree. On that stage's
estimates, before the repair, the end missed hold at FF by 17.5 ps and
had 82.4 ps of setup at SS. The repair chose the ``HB3xp67`` and left
1.4 ps of setup. On the routes the end needs only 7.7 ps, but the later
repairs only add cells, so the pad stayed and the routed wires took the
last picosecond.

Fix
---

The bank's settings now give hold repair at the tree and global route
stages two margins. It must leave 20 ps of setup at every end
(``-setup_margin``), and it aims 5 ps past the hold check
(``-hold_margin``) to make up for smaller pads. The routed repair and
the last hold pads are unchanged. ``flow/lib/clock.tcl`` and
``flow/lib/groute.tcl`` pass both settings, and a level that sets
neither gets 0, as before. The post engine rebuilt from its A0 database
with the new scripts gave a final DEF identical to the one from the old
scripts. The top has its own tree and global route scripts.

The margins trade hold for setup, because a pad costs 2.5 to 3 times
more at SS than it gives at FF, and the estimates before routing are off
by up to 10 ps. We tried these margins, each on a full rebuild of the
bank:

==================  =================  ===================  ===================
Setup margin (ps)   Hold margin (ps)   Flat setup SS (ps)   Flat hold FF (ps)
==================  =================  ===================  ===================
none                none               -0.8                 +8.8
30                  0                  +15.1                +2.4
20                  5                  +11.1                +5.5
20                  10                 +10.6                +2.7
30                  5                  +19.2                +4.4
==================  =================  ===================  ===================

We kept 20 and 5 ps. Three more trials let the last hold pads go to
every end with under 8 ps of hold, with the margins above at 20 and 5,
20 and 10, and 25 and 15 ps. They gave +11.1 / +5.5, +10.6 / +5.7 and
+4.1 / +6.2 ps. One more gave the routed repair its own margins of 10 ps
setup and 8 ps hold, in a scratch copy of the tool folder, and reached
+9.8 / +7.7 ps. None of these was kept.

Results
-------

The bank was rebuilt with ``make BUILD=... route-home_bank
handoff-home_bank`` from the A0 databases in about a minute. Placement
is identical to the earlier build's. The flat check and sign-off's
slack, clocks, electrical, routing and ir checks passed:

::

   setup          11.1          0.0       pass
   hold            9.6          0.0       pass
   PASS flat timing of home_bank at SS
   setup         100.2          0.0       pass
   hold            5.5          0.0       pass
   PASS flat timing of home_bank at FF

   PASS  electrical   13 of 13 items passed, 105 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  clocks       10 of 10 items passed, 187 s
   figures: period_ns=1.111 setup_slack_ns=0.012467 hold_slack_ns=0.004728

   PASS  routing      5 of 5 items passed, 114 s
   PASS  ir           2 of 2 items passed, 324 s
   drop/VDD: 0.52129 % (at most 1), 3.65 mV at g_pending[1].u_pending.u_macro (39.328, 179.76)

==========================================  ====================  ====================
Figure                                      partitions-port-      bank-write-pins
                                            shares
==========================================  ====================  ====================
flat check, setup WNS / TNS at SS           -0.8 / -1.4 ps        +11.1 / 0 ps
flat check, hold WNS at SS / FF             +13.8 / +8.8 ps       +9.6 / +5.5 ps
flat check, setup WNS at FF                 +93.0 ps              +100.2 ps
sign-off setup WNS at SS                    +0.7 ps,              +12.5 ps,
                                            ``wr_data[103]``      ``wr_line[5]``
sign-off hold WNS at FF                     +9.5 ps,              +4.7 ps,
                                            ``ack_valid``         ``wr_data[105]``
port register skew at SS / FF               12.4 / 8.2 ps         12.7 / 8.4 ps
flow setup WNS at SS / hold WNS at FF       +0.6 / +7.5 ps        +12.3 / +4.5 ps
cells, cell area                            21,147, 3,052.8 um2   21,177, 3,051.1 um2
hold cells, area                            1,465, 94.1 um2       1,523, 96.7 um2
utilization (routed)                        53.4%                 53.4%
router markers, wiring faults, overflow     0, 0, 0               0, 0, 0
IR drop VDD / VSS (sign-off)                not run               0.52% / 0.44%
==========================================  ====================  ====================

The before figures were measured again, on the earlier build and on a
rebuild with the unchanged scripts, whose final DEF is identical. The worst
setup end is now ``wr_line[5]``, which still has an ``HB3xp67``. The
flow gave it 19.6 ps on the global routes and 12.3 ps on the extracted
ones. The worst hold end at FF is ``wr_data[105]``, an ``SDFHx1`` in the
channel between the SRAM columns with one ``HB1xp67``. A second
``HB1xp67`` there would leave it under 10 ps of setup.

Not run
-------

* The whole sign-off of the bank, and its drc, lvs, antenna and power
  checks. The IR drop before the change was not measured again.
* The hand-off LEF changed in the pin wires that are merged into the
  pins, though not in the pins. The top was not rebuilt or checked with
  the new bank views.
* The B0 ECO was not run on the new A0 database.
