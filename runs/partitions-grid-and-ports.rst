Partitions: bank grid between the bands, crossing hold window, chain check
=========================================================================

Three misses of the first sign-off runs were taken up together: the
bank's static IR drop, the setup and hold misses on the partitions'
input ports, and the floorplan check's chain rules, which could not
pass on a stitched database.

Bank power grid
---------------

The ir check of bank-route-final read 3.93% on VDD and 3.95% on VSS
(27.5 mV against the partition's 1.0%) at the pending-snoop register
file ``g_pending[1]``. That file lies half under the last spine band,
and north of the band the old grid had a single M6 strap pair. Its
current file showed up to 6.9 mA in one M5 strap. The power run gives
each register file about 5.5 mW and each line SRAM about 5.0 mW
(Liberty plus the specification's 0.5 and 2.4 mW), so the nine macros
draw 47 of the bank's 51 mW, and every macro must be fed from M6 close
by and through many vias.

The new grid in ``flow/home_bank/pdn.tcl`` fills every M6 gap, and the
strips south of the first band and north of the last, with strap pairs
(0.288 um, 3.24 um pitch at most) from one band edge to the other, 0.3 um
clear of the band. A macro under a band is then fed from both band edges,
at most about 5.3 um away. Each macro has its own M5 straps (0.216 um at
0.864 um pitch) with vias onto each of its M4 supply strips and onto
every M6 strap above it. The bands themselves stay free of supply metal.
The grid was first tried on the routed bank, with the old grid stripped
and the same layer resistances and instance powers as the ir check. The
old grid read 3.93% there too. Narrower macro straps (0.12 um) or a wider
M6 pitch left 0.5 to 0.7% on one rail or the other, so the closer and
wider macro straps were kept for margin.

The first build of the new grid routed with one cut spacing marker on
V5, where a signal to ``g_pending[0]`` jogged on M6 between the macro
straps over the register file column. The later builds routed with no
marker. A clearance of 0.2 um to the bands also dropped the VSS strap
next to the upper edge of each band without a warning, which left 35 VSS
pairs against 41 for VDD. The clearance is now 0.3 um, and both nets
have 41 straps.

Crossing hold window
--------------------

Every partition input had ``-min 0``. With that, hold at FF needed data
to outlast the pin flop's own clock offset from the mean, and the padding
took setup from the 150 ps that the input budget leaves inside. The
constraints now give every crossing input ``-min 9`` and every crossing
output ``-min -9``, derived in *Constraints and budgets* (the fastest pin
flop and buffer at FF, 39 ps, less 30 ps for the far port register
clocked ahead of its mean). Scan inputs and the post ports keep 0. The
port budgets of both partitions' sign-off configurations carry the same
first values, and the top's own port budgets are unchanged.

In the bank this closed every miss. In the post engine about half of
the misses went away, and the rest are not about the window:

::

   fail setup/func/SS: -0.018459 ns (at least 0), post1_valid to g_port[1].u_skid.u_head.u_gate.u_icg/ENA; 22 of 8283 endpoints miss, by 0.09034 ns in all
   fail hold/func/TT: -0.001383 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 8283 endpoints miss, by 0.001383 ns in all

* Most of the 22 ends are the register bridge's enable flops
  (``u_state.bridge_*``) behind ``cfg_wdata`` and its select. The tree
  clocks them about 50 to 66 ps after the reference register at SS, well
  past the 30 ps that the skew share allows a port register, so hold
  still wants a delay cell ahead of them (``cfg_wdata[4]`` has one of
  37 ps) and setup pays for it. The tree of the post engine has to clock
  them near the mean.
* ``post1_valid`` and ``post3_valid`` reach the enable of the skid
  buffers' clock gates through the port buffer and three gates. The
  gate is clocked 47 ps ahead of the reference and has 64 ps of setup,
  which leaves 84 ps for 105 ps of logic. This is a real path inside the
  engine and no constraint can close it.
* ``scan_in[3]`` reaches the head of its chain through three hold cells,
  because scan inputs keep ``-min 0`` and the head flop is clocked 62 ps
  late.
* The hold miss at TT is ``rst_n`` into its pin flop, clocked 30 ps after
  the mean. The layout's hold repair runs at SS and FF only, and FF
  passes.

Chain check
-----------

``scripts/check_floorplan.tcl`` now follows a chain from each
``scan_in`` through the SI loads of its net, reached directly or through
buffers and inverters, and passes by the functional loads of the same
net. A net that reaches two SI pins, or an SI pin and a ``scan_out``,
is a fork. A flop's clock domain is found by tracing its clock pin back
through buffers, inverters and clock gates to a port. Two more faults
turned up on routed databases. The routing layer rule called a wire
method that the database does not have, so it stopped on any routed
DEF, and utilization counted filler cells.

The new bad case ``floorplan_scan_clock`` is a stitched chain of three
flops whose first flop also drives an inverter, whose second sits behind
a clock gate on ``core_clk`` and whose last runs on ``hclk``. The old
script reported that the chain ends without reaching ``scan_out[0]``,
that the clocks ``clock_leaf`` and ``gated_clock`` mix and that
``r_third`` is on no chain. The new one reports only that the chain
mixes ``core_clk`` and ``hclk``. Every bad case fails on its own rule
(``make check-floorplan-cases``).

The old script failed the scan rule on both stitched databases (four
clock nets in the bank, several dozen in the post engine) and stopped on
the routed ones. Now ``make check-stitched-home_bank`` and
``make check-stitched-post_engine`` pass every rule, with chains of
994, 993, 993 and 993 flops in the bank and 1,020, 1,021, 1,021 and
1,021 in the post engine. On the routed databases the scan rule passes
in both. The post engine's routed utilization (59.8%, cells after the
tree and hold repair) is over the 55% placement target, which the check
judges on placement.

Results
-------

Setup and hold are sign-off's (setup at SS, hold at its worst corner).
The bank's figures after are those of bank-grid-final, whose run of
the grid, power, ir, sdc, slack and routing checks passed every item.
With the 0.2 um clearance the drop had read 0.39% on both rails
(bank-grid-bands), and setup and hold +0.2 and +0.7 ps
(bank-port-window).

=========================  ===============  ===============  ===============  ===============
Figure                     home_bank        home_bank        post_engine      post_engine
                           before           after            before           after
=========================  ===============  ===============  ===============  ===============
setup WNS (ps)             -0.8             +1.3             -20.4            -18.5
setup TNS (ps)             -0.9             0                -198.3           -90.3
failing setup ends         2                0                43               22
hold WNS (ps)              -6.2 (FF)        +2.1             +0.2             -1.4 (TT)
IR drop VDD / VSS          3.93% / 3.95%    0.39% / 0.30%    pass             not run
largest segment current    6.9 mA           2.0 mA           --               --
router and deck markers    0                0 (routing)      0                0 (routing)
cell area (um2)            3,025.0          3,056.7          2,409.7          2,404.1
=========================  ===============  ===============  ===============  ===============

Checks not run here: the drc, lvs, clocks and electrical checks and the
whole sign-off runs. The top was not rebuilt, so its flat timing, which
is the proof of the crossing hold window, has not been run with these
partitions.
