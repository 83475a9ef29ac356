Partitions: routing and the first sign-off runs
===============================================

Both partitions were taken from their placed databases (52.4% and
55.1%, +82.7 and +77.6 ps at SS) through scan stitching, the clock
tree, global and detailed routing, fill and GDS, and then through the
whole sign-off run. Each stage takes under 20 s on four threads, so a
partition goes from netlist to GDS in about a minute and a half. A
whole sign-off run takes 7 to 8 minutes.

First route (partition-route-first)
-----------------------------------

The chains came out as planned: four chains of 993 or 994 flops in the
bank and 1,020 or 1,021 in the post engine, each from its ``scan_in``
to the ``scan_out`` of the same index. Global routing left no overflow
in either partition. The bank routed with no violation. The post engine
kept two router markers, a short and a spacing error between the net of
``u_state.u_state_low.u_macro/rdata_out[0]`` and the register file's own
VSS strip on M4.

We had first hung each macro clock pin on the nearest leaf net of the
register tree. In the post engine four pins of 25 fF on one leaf gave a
248 ps slew at the register file, the last wire alone took 109 ps, and hold
repair stopped at its buffer cap of 2,559 buffers with 1,395 ends
failing. The lines are in ``tools/log-excerpts/partition-route-first.txt``.
Each macro clock pin now gets a buffer of its own beside the pin, fed
from the net that feeds the nearest leaf, and hold repair may use the
kit's delay cells. That brought the post engine to 1,619 hold buffers
and -18 ps before routing. The first sign-off runs read:

::

   home_bank    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   home_bank    fail hold/func/SS: -0.028819 ns (at least 0), scan_in[2] to u_request_queue.storage[6][20]$_DFFE_PP_/SI
   home_bank    fail hold/func/FF: -0.016925 ns (at least 0), ... 114 of 9025 endpoints miss, by 0.3267 ns in all
   home_bank    fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (56.40, 176.89) in home_bank
   home_bank    fail drop/VDD: 3.9296 % (at most 1), 27.5 mV at g_pending[1].u_pending.u_macro (39.328, 179.76)
   post_engine  fail shorts: 1 shorts: VSS to _04148_ on M4 at 38.508 24.396 um
   post_engine  fail port_buffers: 128 ports meet logic with no buffer or pad between: post0_entry[0], ...
   post_engine  fail constant_output: 13 constant outputs not listed under [[allow]]
   post_engine  error run: the bench does not build: %Error-MODMISSING: ... 'fakeregfile_64x64'

Causes and fixes
----------------

* The scan inputs met the first flop of each chain with no cell between,
  and hold repair found no place to pad that path. Stitching now puts a
  buffer at every ``scan_in`` pin. Ports whose first cell is a gate or a
  flop (the synchronous reset gates in front of the post ports' flops,
  for example) get one too, and the later stages put back those that
  setup repair took out.
* The kit's register files and SRAMs put some M4 signal pins 24 nm from
  a supply strip on the same track, under M4's 40 nm spacing. A via from
  M5 onto such a pin needs M4 metal that reaches the strip. The route
  stage blocks M5 over these pins (104 in the post engine, 372 in the
  bank) while it routes, so they are reached along M4 from the west.
  Both partitions then route with no marker.
* The 62 DRC markers lay inside the SRAMs, between their own LEF pins
  and supply strips, which the GDS carried because the macros have no
  layout. Those cells are now left empty, as the kit's flow does.
* The post engine's sign-off configuration lacked the bank macros'
  models, which the testbench of the whole unit needs, and the reserved
  QCFG bits [30:18] and bit 127 of each posted entry are now listed
  under ``[[allow]]`` with their reasons.
* Hold at the clock's leaves read up to 25 ps worse on extracted wires
  than on the estimates. The route stage now repairs on extracted
  parasitics and pads the hold ends that repair left where setup can pay
  for it. We also found that extraction without ``-for_timing`` never
  reaches the timer, so the route and final reports and the partitions'
  timing views had been timed without wires. They now use it.
* Hold at the macros' pins is repaired with the later stepping's 10 ps
  of uncertainty. A 5 ps margin everywhere had come out of the setup
  slack of the port paths.

Results
-------

The final runs are partition-route-final, with the router's report lines in
``tools/log-excerpts/partition-route-final.txt``. Slack, hold, area and
drop are the sign-off run's (setup at SS, hold at its worst corner).

=========================  ===============  ===============  ===============  ===============
Figure                     home_bank        home_bank        post_engine      post_engine
                           first            final            first            final
=========================  ===============  ===============  ===============  ===============
cells after route          21,140           21,088           13,160           14,105
cell area (um2)            3,045.8          3,025.0          2,360.4          2,409.7
setup WNS (ps)             -1.9             -0.8             -0.5             -20.4
setup TNS (ps)             -1.9             -0.9             -0.7             -198.3
hold WNS (ps)              -28.8 (SS)       -6.2 (FF)        -29.2 (SS)       +0.2
global-route overflow      0                0                0                0
router markers             0                0                2                0
DRC deck markers           62 (M4.S.2)      0                38 (M4.S.2)      0
IR drop, worst rail        3.95%            3.95%            not run          pass
port_buffers               1 port           pass             128 ports        pass
=========================  ===============  ===============  ===============  ===============

In the post engine we chose electrical compliance over setup. Before the
port buffers were put back after setup repair, three ``postN_valid``
ports met logic bare, and the run read -6.9 ps of setup and -10.9 ps of
hold. With the buffers back it reads -20.4 ps and +0.2 ps. The final
route stage's own report agreed with sign-off within 3 ps in the bank.

Checks not run here: the scan shift simulation through the chains (the
chains were traced in the final DEF, 994, 993, 993, 993 flops in the
bank and 1,020 and three times 1,021 in the post engine, each ending on
its own ``scan_out``), and the floorplan check's chain rules, which the
next paragraph explains.

The floorplan check (``make check-stitched-LEVEL`` on the stitched
database) cannot pass its chain rules yet. It takes a flop's clock net name as its clock, so flops behind the
RTL's clock gates (three in the bank, 25 in the post engine) read as
other clocks, and after the tree every leaf does. It also follows the
last buffer or inverter on a net rather than its SI load, and in the
bank it left chain 0 at an inverter that the flop's QN also drives.

What is left
------------

Every setup and hold miss that remains in the bank is on an input port
into its pin flop (write bus, request and acknowledge). The input
budget leaves 150 ps for setup at SS, and with ``-min 0`` hold at FF
needs the path to outlast the pin flop's clock against the reference
register, plus its hold time and 5 ps. The 5% early and late derates on
the clock path that the two registers do not share take about 24 ps of
that window at SS and 12 ps at FF, and the tree's own spread up to
13 ps more. In the final run the pin flop of ``wr_data[18]`` is clocked
23 ps after the reference edge at FF and its data arrives 28 ps after
it, 6 ps short, while ``wr_data[58]`` misses setup at SS by 0.8 ps
behind its port buffer and one delay cell:

::

   0.1159 ^ entry_line[1][5]$_SDFFE_PP0P_/CLK          (reference, FF)
   0.1441 v write_data[18]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
   0.1386 ^ write_data[18]$_DFF_P_/CLK
   -0.0062   slack (VIOLATED)

A delay cell adds about 13 ps at FF and up to 40 ps at SS, so padding
cannot close both sides. The post engine's 43 setup misses are of the
same kind, with logic in front of the pin flop as well: the register
bridge's data and address into enable flops behind their select,
``wr_done`` and ``wr_credit``, the scan inputs into the first flop of
each chain, and ``post2_valid`` into the enable of a skid buffer's clock
gate, which is clocked earlier than the registers. Ways out are a ``-min`` input delay that counts
the far pin flop's clock-to-output, which the constraints leave at 0,
or a tree that clocks the pin flops from the same branches as the
reference. Neither is in these runs.

The bank's static IR drop (3.9% against 1.0%) is at the pending-snoop
register file near the north edge. North of the last spine band the
bank has one M6 strap pair, and the 0.12 um M5 straps carry up to 6.9 mA
to it, by the current file of the ir check. That belongs to the power
grid, which these runs did not change. The gate-level runs of both
partitions stop in their first nanosecond at an assertion in
``return_arbiter.sv``, on the synthesized netlist as on the routed one,
so they do not come from the layout. The mutant scores (76.7% in the
bank) belong to the testbench.
