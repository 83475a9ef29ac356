Runs
====

Each run that decided something has a record of its own. WNS and TNS
are at SS, at placement and on the global routes (placed / routes).
Area is the top's standard-cell area. Hold and DRC were not run at any
of these stages.

======================  ==========  ==========  ============  ================  =============  ====  ========  ===  ==========  ============================================
Run                     Date        Level       Stage         WNS (ps)          TNS (ps)       Hold  Overflow  DRC  Area (um2)  Note
======================  ==========  ==========  ============  ================  =============  ====  ========  ===  ==========  ============================================
top-baseline            2026-12-20  visalia_cq  global route  -1495.6 / --      -212,113 / --  --    151,581   --   4,020.1     first placement
top-merge-stages        2026-12-20  visalia_cq  global route  +107.1 / -211.4   0 / -12,631    --    0         --   2,354.9     merge stages kept apart, M6 and M7 estimates
top-mux-rows-index      2026-12-20  visalia_cq  global route  +125.1 / -1124.2  0 / -50,803    --    9,186     --   2,396.2     failed: muxes in the wrong rows
top-muxes-at-pins       2026-12-20  visalia_cq  global route  +68.2 / -69.7     0 / -79.5      --    0         --   --          muxes in the rows of their pins
top-margin-closed       2026-12-20  visalia_cq  global route  +112.1 / -58.3    0 / -226.1     --    0         --   --          core margin under the banks closed
top-repair-after-setup  2026-12-20  visalia_cq  global route  -410.3 / -1560.0  -- / -95,667   --    0         --   --          failed: second design repair, not adopted
top-repeater-beside     2026-12-20  visalia_cq  global route  +119.1 / +2.4     0 / 0          --    0         --   1,913.7     chain repeaters beside the muxes
top-mux-in-band         2026-12-20  visalia_cq  global route  +98.8 / -77.0     0 / -657.4     --    0         --   --          failed: muxes moved into the bands
top-repeater-in-band    2026-12-20  visalia_cq  global route  +124.9 / +19.0    0 / 0          --    0         --   --          muxes at pins, repeaters dealt out to bands
top-and-stage           2026-12-20  visalia_cq  global route  +108.3 / +29.4    0 / 0          --    0         --   --          stage 3 as AND gates
top-repeaters-fixed     2026-12-20  visalia_cq  global route  +133.3 / -0.5     0 / -0.5       --    0         --   1,874.3     repeaters fixed, post engine 65 x 82.6 um
top-rebuild             2026-12-20  visalia_cq  global route  +120.4 / +9.0     0 / 0          --    0         --   1,896.8     every level synthesized again from the RTL
======================  ==========  ==========  ============  ================  =============  ====  ========  ===  ==========  ============================================

Records: *Top placement: merge stages kept apart* (top-baseline,
top-merge-stages), *Top placement: merge muxes at the return pins*
(top-mux-rows-index, top-muxes-at-pins, top-margin-closed), *Top
placement: chain repeaters* (top-repeater-beside to top-rebuild)
and *Top placement: repair after setup repair*.
