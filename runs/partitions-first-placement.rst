Partitions: first placement of the real netlists
================================================

The first runs of both partitions on their synthesized netlists, with
PENDING_ENTRIES at 32 and the retimed bank, went through floorplan,
power grid, scan swap, global placement and repair at SS in about half a
minute each on four threads.

The bank needed nothing further. Its 100 x 190 um outline came to 52.4%
utilization, on target, with +82.7 ps of setup slack at SS and no
negative slack anywhere. The floorplan check passed every rule, and the
placed netlist was proved equal to the RTL with scan_en held at 0.

The post engine placed with +77.7 ps, but at 49.7% utilization in its
planned 65 x 91 um, under the 55% target by more than the check's two
points. Its cells and macros took 2,775 um2. Keeping the 65 um width of
the top's west column, a 62.84 um wide core needs 2,775 / 0.55 / 62.84 =
80.4 um of core height, so the outline became 65 x 82.6 um. The rerun
placed at 55.1% with +77.6 ps.

=======================  ===============  ===============  ===============
Figure                   home_bank        post_engine      post_engine
                                          65 x 91 um       65 x 82.6 um
=======================  ===============  ===============  ===============
synthesized cells        16,509           9,672            9,672
placed cells             19,209           10,872           10,943
utilization              52.4%            49.7%            55.1%
setup WNS at SS          +82.7 ps         +77.7 ps         +77.6 ps
setup TNS at SS          0                0                0
floorplan check          pass             fail             pass
                                          (utilization)
=======================  ===============  ===============  ===============

Hold, the clock tree and routing were not run at this stage. The slack
is from placement-based wire estimates with ideal clocks.
