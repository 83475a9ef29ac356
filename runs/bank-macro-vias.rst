Bank: single-row vias onto the macros' supply strips
====================================================

The whole sign-off of the top (top-post-clock) found 12,158 markers of
M4.W.3, all inside the bank outlines, after the bank got its new grid.
The bank's own DRC had not yet been run on that GDS.

Cause
-----

The bank's DRC on the GDS of bank-grid-final passed, with no marker
beyond the stock rules:

::

   PASS  drc          3 of 3 items passed, 317 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64, fakeregfile_32x46, fakeregfile_64x64
           note: 13665 markers lie in 12 rules that stock blocks break too, and are not judged

The bank's check draws each macro's LEF pins, so every via onto a
macro's M4 supply strip merges with that strip. The markers in the
top's windows are pairs of vertical M4 edges, 96 nm long and 216 nm
apart (for example at x = 223.064 and 223.280 um, y = 186.960 to
187.056 um), which is the outline of one such via's M4. In the top's
check the bank's macros have no shapes, so each via's M4 stands alone.

The macro straps of the new grid are 216 nm wide, which matches the
kit's wide via rule from M5 to M4. That rule puts two cuts of
216 x 24 nm on each crossing and fills the whole 96 nm height of the
strip with M4, and M4.W.3 forbids an M4 shape whose height is an even
multiple of 24 nm. The bank has 18,847 of these vias. The old grid reached the
macros with 120 nm straps, which take the kit's fixed via instead
(one row of two 24 x 24 nm cuts, with 104 x 24 nm of M4).

Fix
---

The macro connection in ``flow/home_bank/pdn.tcl`` now uses the kit's
fixed M4 to M5 via, at most one row of two cuts, on every crossing of
a macro strap and a supply strip:

::

   add_pdn_connect -grid macros -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns 2

The straps keep their 216 nm width and 0.864 um pitch, and the M6
straps and the six bands are unchanged. With three columns the via again
filled the strip, and neither a single row of the wide via nor split
cuts changed its M4 height, so those were not kept.

To see the top's case on the bank alone, the deck's M4.W.3 rule was run
by itself on the bank's GDS, where the macros are empty. It found 37,694
edges on the earlier GDS (two for each of the 18,847 vias) and none on
the new one.

Results
-------

The bank was rebuilt from its grid stage (``make route-home_bank``) and
run through the ir, power, grid, drc and routing checks
(bank-macro-vias), which all passed:

::

   PASS  ir           2 of 2 items passed, 372 s
   PASS  drc          3 of 3 items passed, 417 s
           note: 16699 markers lie in 12 rules that stock blocks break too, and are not judged

   drop/VDD: 0.52129 % (at most 1), 3.65 mV at g_pending[1].u_pending.u_macro (39.328, 179.76)
   drop/VSS: 0.44286 % (at most 1), 3.1 mV at g_pending[1].u_pending.u_macro (39.328, 178.992)

=====================================  ================  ================
Figure                                 bank-grid-final   bank-macro-vias
=====================================  ================  ================
M4.W.3, bank check (macros drawn)      0                 0
M4.W.3, bank GDS with empty macros     37,694 edges      0
M4.W.3, top sign-off                   12,158            not run
IR drop VDD / VSS                      0.39% / 0.30%     0.52% / 0.44%
stock markers (not judged)             13,665            16,699
V4.M5.AUX.2 (stock)                    4,210             7,076
bank power                             --                51.33 mW
setup WNS / TNS at SS (flow)           +0.3 / 0 ps       -6.7 / -161.3 ps
hold WNS at FF (flow)                  +3.7 ps           -0.9 ps
setup WNS at SS (sign-off)             +1.3 ps           -4.7 ps, 49 ends
hold WNS (sign-off)                    +2.1 ps           -1.9 ps (FF), 8 ends
cell area                              3,056.7 um2       3,010.3 um2
router markers, overflow               0, 0              0, 0
=====================================  ================  ================

The earlier IR drop is bank-grid-final's and was not measured again. The
drop rises by about 0.13% because each crossing has 1,152 nm2 of cut
instead of 10,368 nm2, and it stays well inside the partition's 1.0%.
The stock V4.M5.AUX.2 markers rise because the fixed via's M5 is
narrower than the strap.

The timing figures are the flow's own reports. The flow is
deterministic. A rebuild of the committed grid in a scratch folder gave
exactly bank-grid-final's figures, and the two builds part at placement
(+83.3 against +82.4 ps). The grid is the only input that differs, so
its new M4 shapes reach placement, most likely through the congestion
estimate, which was not looked into. The bank's timing was within a few
picoseconds of zero before, and the new placement misses both. The
slack check of sign-off on the new build fails on the write data inputs:

::

   FAIL  slack        33 of 36 items passed, 169 s
           fail setup/func/SS: -0.004657 ns (at least 0), wr_data[97] to write_data[97]$_DFF_P_/D; 49 of 9025 endpoints miss, by 0.113 ns in all
           fail hold/func/FF: -0.001882 ns (at least 0), wr_data[68] to write_data[68]$_DFF_P_/D; 8 of 9025 endpoints miss, by 0.01177 ns in all
           fail hold/scan_shift/FF: -0.001882 ns (at least 0), wr_data[68] to write_data[68]$_DFF_P_/D; 8 of 9025 endpoints miss, by 0.01177 ns in all

These port paths have nothing to do with the macro vias, and the next
build must close them in placement or repair.

Not run
-------

* The top was not rebuilt or signed off with the new bank GDS, so the
  12,158 markers are shown gone only by the rule run on the bank's GDS
  with empty macros.
* The bank's lvs, antenna and other checks were not run, so the
  connection of the smaller vias to the macro pins is shown only by
  the grid check.
* The bank's hand-off views were not written again.
