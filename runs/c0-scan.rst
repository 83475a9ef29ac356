C0: the new flip-flops on the scan chains
=========================================

Release 1.1 left the 274 flip-flops that C0 adds to each bank off the
scan chains: the 256 stale flags, the registered line and valid of the
flag being cleared, the line of the acknowledge in B2 and the recovery
flag. A stuck-at fault on any of them, or on their next-state and
select gates, could not be seen by scan test. C0 now makes each of them
a scan flop and splices them into the bank's own chains, in the netlist
update on the routed B0 bank (``flow/lib/c0_scan.tcl``, called from
``flow/lib/c0_update.tcl``). These runs, on 2026-12-22 in the working
build, decided its steps. Each took about two minutes: 20 s of update
and a minute of repair rounds and closing swaps.

The steps
---------

The update swaps each new flop for its scan twin under the same name
and place, with the drive that ``flow/home_bank/c0.tcl`` gives. It
orders the new flops into one path in strips of 2.16 um that alternate
direction, cuts the path into segments and splices each segment into
one chain at the B0 link that passes closest: the net that fed that
link's scan input now feeds the segment's first flop, and the
segment's last flop feeds the link's flop. The cut is the one with the
least wire among equal shares on all four chains or on three, and
shares that fill all but one chain of a set to the 10% growth. Every
other link of B0 stays as it was.

Each attempt below was judged by the share of changed cells against
B0's 21,444 standard cells (the limit allows 1,072 changes) and by the
repair rounds' first figures.

==========================  =========  ==========  =====================  ======================  =====================
Attempt                     New flop   Added by    Added / removed /      First round: setup SS,  Cost of the scan
                                       update      resized, share         hold FF, slew misses
==========================  =========  ==========  =====================  ======================  =====================
SE on the nearest B0 leaf,  SDFHx2     871         1,008 / 7 / 110,       -167.3 / -11.8 ps,      44 slew buffers on
at most 4 on each                                  5.25%                  1,340                   the leaves, 16 on the
                                                                                                  flops' outputs
a BUFx4 leaf for each 20    SDFHx2     885         984 / 7 / 108,         -174.8 / -11.0 ps,      13 slew buffers on
flops along the path                               5.13%                  980                     scan_en nets
a BUFx8 leaf for each of    SDFHx3     879         965 / 7 / 108,         -159.3 / -7.6 ps,       8 hold cells on links
8 groups split by halves                           5.04%                  802                     from leaf-clocked
                                                                                                  flops into flags
as above, BUFx12f leaves,   SDFHx3     880         956 / 7 / 107,         -162.9 / -26.5 ps,      adopted
gated flops first                                  4.99%                  728
==========================  =========  ==========  =====================  ======================  =====================

The B0 leaves of the scan_en tree near the flag block are BUFx2 to
BUFx4 cells with ten or more loads each. Hung on them four at a time,
70 leaves took the new flops and the repair rounds put 44 buffers on
scan_en nets to bring them under the 100 ps slew limit. A leaf buffer of the update's own for each
group of new flops, fed from the nearest B0 leaf with at most one on
each, takes the extra load off the tree. Groups of 20 consecutive flops
of the path ran across the whole flag block (about 30 um), so the
groups are now made by splitting the flops in halves across their
longer side, eight groups of 34 or 35, each with a BUFx12f.

Scan twins of x2 drive sent 16 of the new flops' outputs over the slew
limit, since each now drives a scan input as well as its next-state
and select gates. The x3 twin is one site wider and drives 11.5 fF in
87 ps at SS instead of 104 ps. With it 3 and 4 outputs needed a buffer
in the last two attempts.

The flags sit behind the 16 new clock gates, whose clock arrives later
than a leaf of the tree. A link from a leaf-clocked flop into a flag
needed a hold cell each time (8 in the third attempt). The path now
takes the 256 gated flops first and the 18 others after them, so such a
link is left only where a segment begins, and 3 hold cells remained on
the chains, one at the start of each segment. The first round's worst
hold at FF was -26.5 ps, and the hold step closed it.

Result
------

The adopted update spliced 99 flops into chain 0 (994 to 1,093,
+9.96%), 99 into chain 2 (993 to 1,092, +9.97%) and 76 into chain 3
(993 to 1,069, +7.65%), and left chain 1 at 993. The splices add about
80 um of wire by distance, most of it in the feed and return of
chain 0, whose nearest link passes 38 um from the flag block. The
path through the new flops is 504 um long, with 5 links over 10 um.
The scan pins, their order and the bank's outline are unchanged.

.. image:: ../doc/images/home_bank_c0_eco.png
   :alt: routed C0 bank with the ECO's cells in colour

The picture (``make c0-picture``) shows the routed C0 bank at 0.25 um a
pixel: every cell in grey, the macros in dark grey, and the cells that
C0 added or resized in colour: scan flops red, the scan_en leaf buffers
purple, repair buffers and hold cells blue, the fix's logic orange and
resized B0 cells green. The new cells sit in the channel between the
macro columns at the bank's middle, where the flag block was placed at
release 1.1.

Sign-off in the working build
-----------------------------

With the adopted update, ``signoff run --record`` gave SIGNOFF PASS on
``home_bank_c0``, ``post_engine_c0`` and ``visalia_cq_c0`` in the
working build, and renewed their rows of ``runs/signoff.csv``.

================================  ==================  ==================
Figure (home_bank_c0)             Release 1.1         With scan
================================  ==================  ==================
setup at SS, func                 +6.4 ps             +6.2 ps
hold at FF, func and scan_shift   +6.3 ps             +6.3 ps
setup at SS, scan_shift           +7,085 ps           +7,085 ps
changed cells (share)             930 / 7 / 106       956 / 7 / 107
                                  (4.86%)             (4.99%)
placed cells                      22,367              22,393
cell area                         3,224.8 um2         3,252.8 um2
power (workload, TT)              51.41 mW            51.42 mW
flops off the chains              274                 0
================================  ==================  ==================

The share is now taken against B0's 21,444 standard cells. The
configuration divided by 21,453 before, which counted the nine SRAM
macros, and the same count of the post engine's two macros is taken
out of its C0 configuration (13,974). The worst hold in scan_shift is
the B0 link from ``u_snoop_scan.snp_core[0]`` to ``snp_core[1]``, as at
release 1.1. The bank's equivalence proofs ran with scan_en at 0 and
passed on all 4,247 registers. The post engine's C0 layout came out
byte for byte as before, since it has no new flip-flop, and the top's
C0 run passed with the bank's new views (setup +52.8 ps, hold +5.4 ps,
220.88 mW). The own scan check (``make check-c0-scan-home_bank``)
traced all 4,247 flip-flops on the four chains, 1,093, 993, 1,092 and
1,069 long, and shifted 256 bits through each with no mismatch.
