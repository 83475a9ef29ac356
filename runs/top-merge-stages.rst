Top placement: merge stages kept apart
======================================

The first placement of ``visalia_cq`` missed setup by 1.5 ns at SS
(WNS -1,495.6 ps, TNS -212,113 ps), and repair added 19,619 buffers. The
report lines are in ``tools/log-excerpts/top-baseline.txt``. The worst
path ran from ``u_merge1.select`` to ``u_txdat.chi_txdat_flit[321]``,
with a slack of -1,513.6 ps.

A trial global route of that placement overflowed on 151,581 gcell
edges, nearly all horizontal (M2 46,105, M4 47,357, M6 44,201).

Cause
-----

The placer's message that every horizontal layer is closed in places
over the banks is true and expected. Outside the six M6 bands the bank
keeps M2 to M6 for itself. The abstract leaves the six bands open
(165 tracks each, 10.55 um to 179.45 um) and puts nothing on M7, and a
net across bank 0 at a band height was estimated at its Manhattan length
(224 um, 38.9 fF). The estimator was not the problem.

The problem was the netlist. Synthesis flattened ``return_merge`` and
folded the four stages into mixed gates. The floorplan fenced stages 1
and 3 into almost nothing (0.2 um2 each), and the worst path ran from
channel 0 to channel 2 and back twice, with single wires of 384 um
between a BUFx24 in channel 0 and a BUFx3 in the north strip (67 fF,
427 ps). The fence also picked up the return arbiter's cells, because it
took every load of a ``ret_*`` pin, ``ret_valid`` included.

Fix
---

* Synthesis keeps ``return_merge`` as a module of its own and writes the
  netlist flat with the stage in each name (``u_mergeN.*``). Each stage
  is now one mux per bit. The synthesized netlist was proved equal to
  the RTL by the equivalence check.
* The floorplan fences a stage by its name alone and stops if a return
  pin feeds a cell outside its own stage.
* Placement and repair price signal wires by M6 (horizontal) and M7
  (vertical), the only layers open over the banks.

Result
------

===========================  ===============  =================
Figure                       before           after
===========================  ===============  =================
placed WNS at SS             -1495.6 ps       +107.1 ps
placed TNS at SS             -212,113 ps      0
cells                        37,828           17,209
global route overflow        151,581          0
WNS on global routes         not reported     -211.4 ps
slew violations (placed)     4,077            964
===========================  ===============  =================

The placement met, but timing on the global routes did not. The muxes
had gathered at the two ends of each channel, and 6,018 buffers stood in
the north strip, about 3,100 of them on the banks' return data. The
crossings then ran through the strip on M2, where one crossing of bank 2
came to 50.7 fF and 356 ps. This is taken up in *Top placement: merge
muxes at the return pins*.
