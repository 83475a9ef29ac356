Scan chains and reset outputs on every stepping
===============================================

Until now the scan check counted only scan cells off the chains, and
it ran on A0 alone, as did the reset check on the routed netlists. The
C0 bank's 274 new flip-flops are plain ``DFFHQNx2`` cells that no chain
passes, so they could not fail it. The check now counts every
flip-flop of a level's netlists and passes one off the chains only when
the scan swap's ``scan_exclude`` list of its own level names it
(*Own checks*, section "Scan chains"). Both checks now run on A0, B0
and C0.

We ran them on release 1.1's build (run ``clean-signoff-5``), with its
level folders linked into a build folder of our own and the results
written there, one simulation at a time on 4 threads. ``make checks``,
``make checks-b0`` and ``make checks-c0`` each ran in full.

Results
-------

=========================  ==========  =============  ===========  ===========  ============  ======
Level, stepping            chains      flip-flops     on chains    listed off   unlisted off  check
=========================  ==========  =============  ===========  ===========  ============  ======
home_bank, A0 and B0       4           3,973          3,973        0            0             pass
post_engine, A0, B0, C0    4           4,083          4,083        0            0             pass
visalia_cq, A0 and B0      23          21,869         21,859       10           0             pass
home_bank, C0              4           4,247          3,973        0            274           FAIL
visalia_cq, C0             23          22,965         21,859       10           1,096         FAIL
=========================  ==========  =============  ===========  ===========  ============  ======

Every chain shifted its 256 bits without a mismatch at every stepping,
and the reset outputs passed on the routed top of every stepping (676
core samples, 23 in core reset, no output unknown or high in reset).
The ten listed flip-flops are the top's, both stages of
``u_bridge_core.u_request_sync``, ``u_bridge_hclk.u_ack_sync``,
``u_bridge_hclk.u_ready_sync``, ``u_core_reset`` and
``u_bridge_reset``. The C0 bank alone (``check-c0-scan-home_bank``)
gave:

::

   scan flops on chains 3973, off chains 0
   instance       module       flip-flops  on chains  listed off  unlisted off
   --             home_bank          4247       3973           0           274
   FAIL: unlisted flip-flops off the chains: 274 (b2_recovery$_SDFF_PP0_, b2_snoop_line[0]$_DFF_P_,
   b2_snoop_line[1]$_DFF_P_, b2_snoop_line[2]$_DFF_P_, b2_snoop_line[3]$_DFF_P_, ...)
   FAIL scan chains of home_bank

and the top over its C0 partitions (``check-c0-scan-visalia_cq``):

::

   u_bank0        home_bank          4247       3973           0           274
   u_bank1        home_bank          4247       3973           0           274
   u_bank2        home_bank          4247       3973           0           274
   u_bank3        home_bank          4247       3973           0           274
   u_post         post_engine        4083       4083           0             0
   total                            22965      21859          10          1096
   FAIL: unlisted flip-flops off the chains: 1096 (u_bank0/b2_recovery$_SDFF_PP0_, ...)

The 274 of each bank are the 256 stale flags
(``u_stale_lines.g_group[N].flags[N]``), ``b2_snoop_line[7:0]``,
``stale_clear_line[7:0]``, ``b2_recovery`` and ``stale_clear_valid``.
The check before this change and now:

=====================  ===================================  ======================
C0 netlists            before                               now
=====================  ===================================  ======================
home_bank              pass ("scan flops on chains 3973,    FAIL, 274 unlisted
                       off chains 0")
visalia_cq             not run at C0                        FAIL, 1,096 unlisted
=====================  ===================================  ======================

The post engine's C0 netlist holds the
same 4,083 flip-flops as its B0 one, by instance name and cell, and the
top's C0 netlist is its B0 netlist, so neither adds a flip-flop that B0
lacks.

Run times
---------

Wall times on the shared machine, at a load of 7 to 25:

===================================  ==============
Check, at each stepping              time (s)
===================================  ==============
scan chains, home_bank               2.1 to 3.4
scan chains, post_engine             1.3 to 2.1
scan chains, visalia_cq              7.8 to 11.6
reset outputs on the routed top      1.0 to 3.0
===================================  ==============

Each range covers the A0, B0 and C0 targets of the check. At the top the
chain trace takes about 8 s, the shift simulation 1.8 s and the reset
simulation 1.4 s. ``make checks``, ``checks-b0`` and ``checks-c0`` took
534, 534 and 490 s, most of it flat timing. The new B0 and C0 targets
add under 40 s to ``make signoff``. ``make check-cases`` ran in full in
56 s and detected every case, ``scan_plain_flop`` among them.

What stays open
---------------

The C0 bank and the C0 top fail the scan check until the 274 flops of
each bank are put on the bank's chains. The check judges connection
and shift only, so capture and coverage of the new flops stay
unchecked. The reset check runs on the top alone, whose testbench
drives the partitions from the top's ports.
