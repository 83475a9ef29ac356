Top placement: repair after setup repair
========================================

The top's placement ends with slew violations that setup repair leaves
behind (266 when this was tried, on the placement with the core margin
closed and no chain repeaters yet). The partitions end with none. A
second design repair after setup repair was tried on that placement, in
a session of its own, to see whether the flow should run one at every
level.

It should not. The design repair cleared the slew violations (0 left)
but took the worst slack from +112.1 ps to -410.3 ps. It cut the chain's
crossings into chains of BUFx2 and BUFx3 for wire length ("Found 1166
long wires"), five to eight buffers between two muxes:

::

   1    0.94   20.90   53.85  195.52 ^ u_merge3._0402_/Y (AO32x1_ASAP7_75t_L)
   1    2.32   19.04   27.46  222.99 ^ rebuffer3713/Y (BUFx2_ASAP7_75t_L)
   1    9.19   60.98   44.90  267.89 ^ max_length10853/Y (BUFx2_ASAP7_75t_L)
   1    9.15   75.10   74.74  342.63 ^ load_slew11560/Y (BUFx2_ASAP7_75t_R)
   ...
   1   12.73   88.46  108.36  729.70 ^ u_merge2._0418_/Y (AO32x2_ASAP7_75t_L)

A wire-length limit of 250 um made it worse (3,888 long wires, -514.5 ps).
Setup repair on the global routes, followed by design repair, ended at
-1,560 ps, and at -1,203 ps with the repairs against crosstalk turned
off. Those repairs had found 190 nets over the blocks at placement and
2,222 on the routes.

The flow keeps one design repair, before setup repair, at every level.
The chain repeaters (*Top placement: chain repeaters*) took the top's
placed slew violations to 41 without it. Turning off the repairs against
crosstalk is a setting of the place and route tool, which no limit of
the specification asks for, and belongs with its other settings under
``tools/``. It has not been made.
