C0: checks in the working build
===============================

Beside the clean run ``clean-signoff-3``, the C0 checks below ran in the
working build, whose C0 databases of both partitions are byte for byte
those of the clean run (the same final DEFs by hash). Its B0 top was
built again there after script changes and is also byte for byte the
clean run's.

Own checks (``make checks-c0``)
-------------------------------

=============================  ================  ================  ==========
Check                          home_bank         post_engine       visalia_cq
=============================  ================  ================  ==========
C0 layout against B0           FAIL: 8.74%       pass: 0.49%       --
                               changed
flat setup at SS / hold at FF  +4.6 / +6.3 ps    +9.0 / +2.8 ps    not run
reset outputs on the C0 RTL    --                --                pass
=============================  ================  ================  ==========

The top's flat check stopped on its own guard: the top's B0 hand-off
SPEF was older than its B0 database, which had been built again, so it
did not run. The clean run judges it on views built in order.

The top's C0 sign-off
---------------------

``signoff run signoff/visalia_cq_c0.toml`` first stopped on its frozen
check: the top's C0 layout is its B0 layout, and sign-off refuses a
start that equals the final layout. The top now gets a C0 layout of its
own (a copy of B0's) and is held against the routed A0 top as B0 was.
The run that followed passed every check that it reached: lock, size,
structure, placement, design, parasitics, electrical, slack (42 items),
equivalence (equiv and rtl), crossings, corners, frozen, grid, clocks,
exceptions, constraints, bench, macros, gate-level simulation, routing
and LVS. Setup at SS is +52.8 ps and
hold at FF +5.4 ps, with the worst signal pin at 99.28 ps, as at B0.
Power and IR drop could not run, because they read the partitions' C0
sign-off reports, and this build had none complete. Coverage, mutants
and DRC had not ended when that run was stopped, to run the partitions'
C0 sign-off in this build first.
