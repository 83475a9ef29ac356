Runs
====

Each run that decided something has a record of its own. WNS and TNS
are at SS, at placement and on the global routes (placed / routes).
Area is the level's standard-cell area. Hold and DRC were not run at
placement or global route. Rows at the sign-off stage give the sign-off
run's setup WNS and TNS at SS, its worst hold at any corner, and the
router's markers and the DRC deck's together.

======================  ==========  ===========  ============  ================  =============  ======  ========  ======  ==========  ============================================
Run                     Date        Level        Stage         WNS (ps)          TNS (ps)       Hold    Overflow  DRC     Area (um2)  Note
======================  ==========  ===========  ============  ================  =============  ======  ========  ======  ==========  ============================================
top-baseline            2026-12-20  visalia_cq   global route  -1495.6 / --      -212,113 / --  --      151,581   --      4,020.1     first placement
top-merge-stages        2026-12-20  visalia_cq   global route  +107.1 / -211.4   0 / -12,631    --      0         --      2,354.9     merge stages kept apart, M6 and M7 estimates
top-mux-rows-index      2026-12-20  visalia_cq   global route  +125.1 / -1124.2  0 / -50,803    --      9,186     --      2,396.2     failed: muxes in the wrong rows
top-muxes-at-pins       2026-12-20  visalia_cq   global route  +68.2 / -69.7     0 / -79.5      --      0         --      --          muxes in the rows of their pins
top-margin-closed       2026-12-20  visalia_cq   global route  +112.1 / -58.3    0 / -226.1     --      0         --      --          core margin under the banks closed
top-repair-after-setup  2026-12-20  visalia_cq   global route  -410.3 / -1560.0  -- / -95,667   --      0         --      --          failed: second design repair, not adopted
top-repeater-beside     2026-12-20  visalia_cq   global route  +119.1 / +2.4     0 / 0          --      0         --      1,913.7     chain repeaters beside the muxes
top-mux-in-band         2026-12-20  visalia_cq   global route  +98.8 / -77.0     0 / -657.4     --      0         --      --          failed: muxes moved into the bands
top-repeater-in-band    2026-12-20  visalia_cq   global route  +124.9 / +19.0    0 / 0          --      0         --      --          muxes at pins, repeaters dealt out to bands
top-and-stage           2026-12-20  visalia_cq   global route  +108.3 / +29.4    0 / 0          --      0         --      --          stage 3 as AND gates
top-repeaters-fixed     2026-12-20  visalia_cq   global route  +133.3 / -0.5     0 / -0.5       --      0         --      1,874.3     repeaters fixed, post engine 65 x 82.6 um
top-rebuild             2026-12-20  visalia_cq   global route  +120.4 / +9.0     0 / 0          --      0         --      1,896.8     every level synthesized again from the RTL
bank-first-place        2026-12-20  home_bank    placement     +82.7             0              --      --        --      3,004       real netlist, 32 entries, 52.4%
post-first-place        2026-12-20  post_engine  placement     +77.7             0              --      --        --      2,213       65 x 91 um gave 49.7%
post-outline            2026-12-20  post_engine  placement     +77.6             0              --      --        --      2,212       65 x 82.6 um gives 55.1%
bank-route-first        2026-12-20  home_bank    sign-off      -1.9              -1.9           -28.8   0         62      3,045.8     first route, FAIL
post-route-first        2026-12-20  post_engine  sign-off      -0.5              -0.7           -29.2   0         40      2,360.4     first route, FAIL
bank-route-pins         2026-12-20  home_bank    sign-off      +1.6              0              -11.1   0         0       3,067.7     scan-in buffers, pin blockages, empty macros
post-route-ports        2026-12-20  post_engine  sign-off      -6.9              -33.1          -10.9   0         0       2,409.4     routed repair, 3 ports meet logic
bank-route-final        2026-12-20  home_bank    sign-off      -0.8              -0.9           -6.2    0         0       3,025.0     OPEN: port hold, IR 3.9%, gatesim
post-route-final        2026-12-20  post_engine  sign-off      -20.4             -198.3         +0.2    0         0       2,409.7     OPEN: port setup, gatesim
bank-grid-bands         2026-12-20  home_bank    route         -11.8             -186.0         -1.1    0         1       3,011.1     grid between the bands, IR 0.39%, one V5 marker
bank-port-window        2026-12-20  home_bank    sign-off      +0.2              0              +0.7    0         0       3,049.1     crossing -min 9, VSS straps at band tops missing
post-port-window        2026-12-20  post_engine  sign-off      -18.5             -90.3          -1.4    0         0       2,404.1     OPEN: bridge flops clocked late, ICG enable path
bank-grid-final         2026-12-20  home_bank    sign-off      +1.3              0              +2.1    0         0       3,056.7     grid with 0.3 um clearance, IR 0.39%
top-handoff-place       2026-12-20  visalia_cq   placement     +125.9            0              --      --        --      1,891.3     placed on the partitions' hand-off views
top-route-first         2026-12-20  visalia_cq   sign-off      +72.5             0              -18.0   0         4,020   2,126.9     FAIL: post port hold, slew, pin markers
top-post-clock          2026-12-20  visalia_cq   sign-off      +34.0             0              -11.0   0         16,050  2,059.6     FAIL: post engine clocked early, M4.W.3 in banks
bank-macro-vias         2026-12-20  home_bank    sign-off      -4.7              -113.0         -1.9    0         0       3,010.3     FAIL: single-row macro vias, IR 0.52%, port paths
post-skid-outline       2026-12-20  post_engine  route         +0.7              0              -11.6   0         --      2,427.6     skid enables, 65 x 89.64 um, 55.3% routed
partitions-scan-setup   2026-12-20  home_bank    route         -1.7              -3.6           -5.1    0         --      --          scan inputs without func setup
partitions-scan-setup   2026-12-20  post_engine  route         +5.4              0              -2.6    0         --      --          scan inputs without func setup
partitions-port-shares  2026-12-20  home_bank    sign-off      +0.7              0              +9.5    0         0       3,057.8     PASS: crossing shares 220/180 ps
partitions-port-shares  2026-12-20  post_engine  sign-off      +17.3             0              +5.3    0         0       2,408.2     PASS: crossing shares 220/180 ps
post-write-pins         2026-12-20  post_engine  sign-off      +10.3             0              +7.1    0         0       2,416.7     PASS: write bus pins next to the strip
top-receivers-first     2026-12-20  visalia_cq   route         -40.3             -734.2         +6.8    0         --      2,454.7     failed: bus repeaters on the clock nets
top-chain-x12f          2026-12-20  visalia_cq   route         +6.1              -6.1           +5.8    0         --      --          BUFx12f chain repeaters, no receivers
top-strip-repeaters     2026-12-20  visalia_cq   route         +35.8             0              +9.4    0         --      --          strip repeaters packed, 97 nets over 150 ps
top-strip-spread        2026-12-20  visalia_cq   route         +3.2              0              +7.5    0         --      --          strip repeaters over every row
top-write-pins          2026-12-20  visalia_cq   route         +40.3             0              +8.9    0         --      --          no net over 150 ps, 8 over 100 ps
top-pin-wires           2026-12-20  visalia_cq   sign-off      -62.6             -1,527         +5.0    0         --      --          partial: chain setup; routing passes
top-select-rehang       2026-12-20  visalia_cq   sign-off      -88.8             -22,260        +5.7    0         --      --          failed: select clock slew 562 ps
top-txdat-noreset       2026-12-20  visalia_cq   sign-off      -19.1             -51.0          +4.9    0         --      --          partial: ret_valid of bank 3
top-westward-nets       2026-12-20  visalia_cq   sign-off      +42.1             0              +7.4    0         --      --          partial: slack passes
top-bus-x16f            2026-12-20  visalia_cq   sign-off      +60.6             0              +2.9    0         --      --          partial: one port buffer missing
top-final-1             2026-12-20  visalia_cq   sign-off      +58.5             0              +2.8    0         0       2,568.6     FAIL: ir 2.79% at the post engine
top-grid-m8m9           2026-12-20  visalia_cq   sign-off      +22.3             0              +9.7    0         --      --          partial: M8/M9 at 10/11 um, ir 2.13%
top-post-m6             2026-12-20  visalia_cq   sign-off      +17.0             0              +5.6    0         --      --          partial: post engine M6 pairs, ir 2.17%
top-post-m7             2026-12-20  visalia_cq   sign-off      +57.1             0              +5.7    0         0       2,562.5     PASS: post engine M7 pairs, ir 1.33%
bank-write-pins         2026-12-21  home_bank    sign-off      +12.5             0              +4.7    0         --      3,051.1     partial: hold repair keeps 20 ps of setup
b0-bank-padding         2026-12-21  home_bank    B0 ECO        -0.2              --             +5.4    --        0       --          failed: hold padding at ends that met hold
b0-partitions           2026-12-21  home_bank    sign-off      +2.8              0              +4.5    --        --      3,060.9     partial: B0 slack, electrical, frozen pass
b0-partitions           2026-12-21  post_engine  sign-off      +9.8              0              +2.1    --        --      2,411.6     partial: 4 macro clock pins at 106 ps
b0-top-own-extraction   2026-12-21  visalia_cq   sign-off      +44.8             0              +4.3    --        --      --          partial: 134 pins over 100 ps
b0-top-spacing-all      2026-12-21  visalia_cq   B0 ECO        +42.5             --             +4.2    --        0       --          failed: 181 nets spaced at once, detours
b0-top-later-spacing    2026-12-21  visalia_cq   B0 ECO        --                --             --      --        --      --          failed: spacing every round, over share
b0-top-final            2026-12-21  visalia_cq   sign-off      +80.3             0              +4.3    --        --      2,566.4     partial: 10 pins over 100 ps, one a clock
b0-bank-hold-margin     2026-12-21  home_bank    sign-off      +12.5             0              -0.3    --        --      --          partial: rebuilt A0, hold margin 2 ps
b0-rebuilt-a0           2026-12-21  home_bank    sign-off      +4.2              0              +3.7    --        --      3,061.9     partial: B0 slack, electrical, frozen pass
b0-rebuilt-a0           2026-12-21  post_engine  sign-off      +11.7             0              +3.2    --        --      2,402.8     partial: B0 slack, electrical, frozen pass
b0-rebuilt-a0           2026-12-21  visalia_cq   sign-off      +45.4             0              +5.6    --        --      2,653.3     partial: 14 pins over 100 ps, one a clock
top-clock-distribution  2026-12-21  visalia_cq   sign-off      +82.9             0              +10.6   0         --      --          partial: clock distribution, skew -23.9/+23.1
b0-top-a0-bands         2026-12-21  visalia_cq   sign-off      +43.3             0              +3.7    0         --      --          partial: B0 of bands and spacing at A0, 8 pins
clean-signoff-1         2026-12-21  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS: clean rebuild, A0
clean-signoff-1         2026-12-21  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS: clean rebuild, A0
clean-signoff-1         2026-12-21  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS: clean rebuild, A0
clean-signoff-1         2026-12-21  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS: B0
clean-signoff-1         2026-12-21  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS: B0
clean-signoff-1         2026-12-21  visalia_cq   sign-off      +23.3             0              +5.4    0         0       2,678.3     FAIL: B0 electrical, 13 pins over 100 ps
b0-top-beside           2026-12-21  visalia_cq   B0 ECO        +23.1             --             +5.4    --        0       --          failed: spaced nets' neighbours rerouted, 30
b0-top-band-reroute     2026-12-21  visalia_cq   B0 ECO        --                --             --      --        --      --          failed: whole bands rerouted, over share
b0-top-straight-first   2026-12-21  visalia_cq   B0 ECO        +22.6             --             +5.4    --        0       --          partial: straight tracks packed, 19 pins
b0-top-straight-paired  2026-12-21  visalia_cq   B0 ECO        +22.6             --             +5.4    --        0       --          partial: pairs and steps, 4 pins
b0-top-straight-final   2026-12-21  visalia_cq   sign-off      +52.8             0              +5.4    --        0       2,678.2     partial: no pin over 100 ps, DRC passes
b0-top-second-plan      2026-12-21  visalia_cq   B0 ECO        +49.6             --             +5.4    --        0       --          failed: second plan in round 2, 1 pin
clean-signoff-2         2026-12-21  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS: clean rebuild, A0
clean-signoff-2         2026-12-21  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS: clean rebuild, A0
clean-signoff-2         2026-12-21  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS: clean rebuild, A0
clean-signoff-2         2026-12-21  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS: B0
clean-signoff-2         2026-12-21  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS: B0
clean-signoff-2         2026-12-21  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS: B0, straight tracks over the banks
release-1.0             2026-12-21  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS with --release, A0
release-1.0             2026-12-21  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS with --release, A0
release-1.0             2026-12-21  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS with --release, A0
release-1.0             2026-12-21  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS with --release, B0
release-1.0             2026-12-21  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS with --release, B0
release-1.0             2026-12-21  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS with --release, B0
c0-pop-flag             2026-12-21  home_bank    C0 update     -453.9 / -139.0   -92,024 / --   --      --        --      --          flag select on the request pop; dropped
c0-fixed-entry          2026-12-21  home_bank    C0 ECO        -235.2 / +5.0     --             +6.3    --        --      --          316 clock pins over 100 ps; 7.6% changed
c0-gates-placed         2026-12-21  home_bank    C0 ECO        -235.2 / +5.2     --             +6.3    --        --      --          clock gates at their registers; 7.5%
c0-group-vectors        2026-12-21  home_bank    C0 ECO        -210.3 / +5.4     --             +6.3    --        --      --          6.07% changed; sharer row read (wrong)
c0-vector-ones          2026-12-21  home_bank    C0 ECO        -- / +5.9         --             +6.1    --        --      --          C0 patch; 8.74% changed
c0-post-engine          2026-12-21  post_engine  C0 ECO        -- / +14.1        --             +3.8    --        --      --          credit reset values; 0.49% changed
c0-case-d               2026-12-21  visalia_cq   RTL bench     --                --             --      --        --      --          fails on release 1.0, passes on C0
clean-signoff-3         2026-12-21  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS, A0, byte for byte release 1.0
clean-signoff-3         2026-12-21  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS, A0
clean-signoff-3         2026-12-21  visalia_cq   sign-off      +52.8             0              +4.0    0         0       --          PASS, A0
clean-signoff-3         2026-12-21  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS, B0
clean-signoff-3         2026-12-21  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS, B0
clean-signoff-3         2026-12-21  home_bank    sign-off      +6.2              0              +6.3    0         0       3,273.6     FAIL on the change goal (8.81%), C0
clean-signoff-3         2026-12-21  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS, C0
clean-signoff-3         2026-12-21  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, B0
clean-signoff-3         2026-12-21  visalia_cq   sign-off      --                --             --      --        --      --          C0 configuration refused (frozen start)
c0-working-build        2026-12-21  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     C0, own checks pass, levels fails
c0-update-no-repair     2026-12-21  home_bank    C0 ECO        -- / +5.1         --             +6.3    --        --      --          update repairs nothing; 7.31% changed
c0-next-state-cells     2026-12-21  home_bank    C0 ECO        -- / +5.6         --             +6.2    --        --      --          OAI21 cells for the flags; 6.66%
c0-slew-steps           2026-12-21  home_bank    C0 ECO        -- / +5.2         --             +5.6    --        --      --          worst nets first; 6.28%
c0-flags-x2             2026-12-21  home_bank    C0 ECO        -- / +5.5         --             +6.3    --        --      --          5.92% changed; adopted before entry 0
c0-sharer-vector        2026-12-21  home_bank    C0 ECO        -- / +5.2         --             +6.2    --        --      --          row read for recovery; 5.82%, not kept
c0-word-write-back      2026-12-22  home_bank    C0 ECO        -291.0 / +5.1     --             +6.3    --        --      --          flags written a word at a time; 6.82%
c0-recovery-entry-0     2026-12-22  home_bank    C0 ECO        -186.2 / +5.5     --             +6.3    --        --      --          recovery on entry 0; 5.75%, not kept
c0-head-lookup          2026-12-22  home_bank    C0 update     --                --             --      --        --      --          request head lookup; 1,029 / 96, stopped
c0-sharer-row-entry-0   2026-12-22  home_bank    C0 ECO        -158.0 / +5.5     --             +6.3    --        --      --          adopted: entry 0, row vector; 4.86%
c0-close                2026-12-22  home_bank    C0 ECO        -8.8 / +4.5       --             --      --        --      --          hand-off extraction, 11 swaps
c0-working-build        2026-12-22  home_bank    sign-off      +6.4              0              +6.3    0         0       3,224.8     PASS, C0 of 28bdaeb, 4.86%
c0-working-build        2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS, C0 of 28bdaeb
c0-working-build        2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, C0 of 28bdaeb
clean-signoff-4         2026-12-22  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS, A0, byte for byte release 1.0
clean-signoff-4         2026-12-22  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS, A0
clean-signoff-4         2026-12-22  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS, A0
clean-signoff-4         2026-12-22  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS, B0
clean-signoff-4         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS, B0
clean-signoff-4         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, B0
clean-signoff-4         2026-12-22  home_bank    sign-off      +6.3              0              +6.3    0         0       3,231.1     OPEN on the change goal (5.92%), C0
clean-signoff-4         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS, C0
clean-signoff-4         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     OPEN on the bank's verdict, C0
clean-signoff-5         2026-12-22  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS, A0, byte for byte release 1.0
clean-signoff-5         2026-12-22  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS, A0
clean-signoff-5         2026-12-22  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS, A0
clean-signoff-5         2026-12-22  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS, B0
clean-signoff-5         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS, B0
clean-signoff-5         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, B0
clean-signoff-5         2026-12-22  home_bank    sign-off      +6.4              0              +6.3    0         0       3,224.8     PASS, C0 (4.86%)
clean-signoff-5         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS, C0
clean-signoff-5         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, C0, every own check passes
release-1.1             2026-12-22  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS with --release, A0
release-1.1             2026-12-22  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS with --release, A0
release-1.1             2026-12-22  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS with --release, A0
release-1.1             2026-12-22  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS with --release, B0
release-1.1             2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS with --release, B0
release-1.1             2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS with --release, B0
release-1.1             2026-12-22  home_bank    sign-off      +6.4              0              +6.3    0         0       3,224.8     PASS with --release, C0
release-1.1             2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS with --release, C0
release-1.1             2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS with --release, C0
scan-every-stepping     2026-12-22  visalia_cq   own checks    --                --             --      --        --      --          scan: C0 has 1,096 flops off the chains
bridge-command-reset    2026-12-22  visalia_cq   RTL proof     --                --             --      --        --      --          survivor 25 equal only under a reset rule
c0-scan-leaves          2026-12-22  home_bank    C0 ECO        -167.3 / +5.0     --             +6.3    --        --      --          scan_en on B0 leaves; 5.25%, not kept
c0-scan-path-leaves     2026-12-22  home_bank    C0 ECO        -174.8 / +2.7     --             +6.3    --        --      --          a leaf per 20 flops; 5.13%, not kept
c0-scan-x3              2026-12-22  home_bank    C0 ECO        -159.3 / +5.4     --             +6.3    --        --      --          x3 twins, 8 leaves; 5.04%, not kept
c0-scan-gated-first     2026-12-22  home_bank    C0 ECO        -162.9 / +5.4     --             +6.3    --        --      --          gated flops first; 4.99%, adopted
c0-scan-working         2026-12-22  home_bank    sign-off      +6.2              0              +6.3    0         0       3,252.8     PASS, full scan, 4.99%
c0-scan-working         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS, layout as release 1.1
c0-scan-working         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS with the bank's scan views
clean-signoff-6         2026-12-22  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS, A0, byte for byte release 1.0
clean-signoff-6         2026-12-22  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS, A0
clean-signoff-6         2026-12-22  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS, A0
clean-signoff-6         2026-12-22  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS, B0
clean-signoff-6         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS, B0
clean-signoff-6         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, B0
clean-signoff-6         2026-12-22  home_bank    sign-off      +6.2              0              +6.3    0         0       3,252.8     PASS, C0 at full scan (4.99%)
clean-signoff-6         2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS, C0
clean-signoff-6         2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS, C0, every own check passes
release-1.2             2026-12-22  home_bank    sign-off      +12.5             0              +4.7    0         0       3,056.1     PASS with --release, A0
release-1.2             2026-12-22  post_engine  sign-off      +12.5             0              +5.7    0         0       2,406.6     PASS with --release, A0
release-1.2             2026-12-22  visalia_cq   sign-off      +52.8             0              +4.0    0         0       2,672.0     PASS with --release, A0
release-1.2             2026-12-22  home_bank    sign-off      +4.2              0              +3.7    0         0       3,066.9     PASS with --release, B0
release-1.2             2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,411.4     PASS with --release, B0
release-1.2             2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS with --release, B0
release-1.2             2026-12-22  home_bank    sign-off      +6.2              0              +6.3    0         0       3,252.8     PASS with --release, C0
release-1.2             2026-12-22  post_engine  sign-off      +11.7             0              +3.2    0         0       2,413.0     PASS with --release, C0
release-1.2             2026-12-22  visalia_cq   sign-off      +52.8             0              +5.4    0         0       2,678.2     PASS with --release, C0
bank-read-bounds        2026-12-23  home_bank    placement     +73.7             0              --      --        --      2,875.6     before: RTL of release 1.2
bank-read-bounds        2026-12-23  home_bank    placement     +79.6             0              --      --        --      2,867.2     CompAcks beside reads, write-credit hold
post-three-entry        2026-12-23  post_engine  placement     +73.0             0              --      --        --      2,479.1     not adopted: a third skid entry, 56.2%
post-lone-port          2026-12-23  post_engine  placement     +77.8             0              --      --        --      2,281.3     lone port every cycle, retry register, 52.6%
bench-reset-release     2026-12-23  visalia_cq   RTL bench     --                --             --      --        --      --          review run in four states; scan case
bank-port-hold          2026-12-23  home_bank    route         +8.1              0              +0.5    --        --      3,037.6     before: sign-off hold at FF -2.3 ps, A0
bank-port-hold          2026-12-23  home_bank    sign-off      +2.6              0              +10.9   --        0       3,066.6     PASS, A0, port registers with B0's hold
bank-port-hold          2026-12-23  home_bank    sign-off      +8.7              0              +7.5    --        0       3,076.8     PASS, B0, 141 cells changed
c0-rebuilt-first        2026-12-23  home_bank    C0 ECO        -332.5 / -46.9    -- / -830      +4.6    --        --      --          scripts of the old layout; about 7%
c0-rebuilt-sized        2026-12-23  home_bank    C0 ECO        -108.7 / +5.1     --             +5.5    --        --      --          update sizes its cells; 24 clock pins over
c0-rebuilt-beside       2026-12-23  home_bank    C0 ECO        -129.3 / +5.1     --             +4.8    --        1       --          gates beside flops; 5.08%, sign-off FAIL
c0-rebuilt-slvt         2026-12-23  home_bank    C0 ECO        -40.6 / +5.1      --             +5.1    --        0       --          SLVT in the sizing; 5.003%
c0-rebuilt-icg          2026-12-23  home_bank    C0 ECO        -45.5 / +5.3      --             +5.2    --        0       --          ICGx8DC, counted cells first; 4.95%
c0-rebuilt-post         2026-12-23  post_engine  sign-off      +7.4              0              +3.3    0         0       2,509.8     PASS, chains carried through inverters
clean-signoff-7         2026-12-23  home_bank    sign-off      +2.6              0              +10.9   0         0       3,071.5     PASS, A0, mended RTL
clean-signoff-7         2026-12-23  post_engine  sign-off      +20.1             0              +3.4    0         0       2,504.5     PASS, A0
clean-signoff-7         2026-12-23  visalia_cq   sign-off      +37.4             0              +7.6    0         0       2,631.0     PASS, A0
clean-signoff-7         2026-12-23  home_bank    sign-off      +8.7              0              +7.5    0         0       3,081.8     PASS, B0
clean-signoff-7         2026-12-23  post_engine  sign-off      +7.0              0              +3.1    0         0       2,509.2     PASS, B0
clean-signoff-7         2026-12-23  visalia_cq   sign-off      +58.9             0              +2.6    0         0       2,634.7     FAIL, B0: 3 pins over 100 ps
clean-signoff-7         2026-12-23  home_bank    sign-off      +7.0              0              +6.1    0         0       3,283.5     PASS, C0 (4.67%)
clean-signoff-7         2026-12-23  post_engine  sign-off      +7.4              0              +3.3    0         0       2,509.8     PASS, C0
clean-signoff-7         2026-12-23  visalia_cq   sign-off      +58.9             0              +2.6    0         0       2,634.7     FAIL, C0: as B0
top-band-balance        2026-12-23  visalia_cq   route         +85.3 / +26.9     0 / 0          +9.7    0         --      2,610.9     chain quotas fill the bands evenly; routed +37.2
top-band-balance        2026-12-23  visalia_cq   B0 ECO        +40.0             --             +4.4    --        0       --          283 cells changed (1.72%), worst slew 95.9 ps
clean-signoff-8         2026-12-23  home_bank    sign-off      +2.6              0              +10.9   0         0       3,071.5     PASS, A0
clean-signoff-8         2026-12-23  post_engine  sign-off      +20.1             0              +3.4    0         0       2,504.5     PASS, A0
clean-signoff-8         2026-12-23  visalia_cq   sign-off      +39.0             0              +9.6    0         0       2,611.8     PASS, A0, bands filled evenly
clean-signoff-8         2026-12-23  home_bank    sign-off      +8.7              0              +7.5    0         0       3,081.8     PASS, B0
clean-signoff-8         2026-12-23  post_engine  sign-off      +7.0              0              +3.1    0         0       2,509.2     PASS, B0
clean-signoff-8         2026-12-23  visalia_cq   sign-off      +39.0             0              +4.6    0         0       2,614.3     PASS, B0, worst slew 95.5 ps
clean-signoff-8         2026-12-23  home_bank    sign-off      +7.0              0              +6.1    0         0       3,283.5     PASS, C0 (4.67%)
clean-signoff-8         2026-12-23  post_engine  sign-off      +7.4              0              +3.3    0         0       2,509.8     PASS, C0
clean-signoff-8         2026-12-23  visalia_cq   sign-off      +39.0             0              +4.6    0         0       2,614.3     PASS, C0, every own check passes
release-1.3             2026-12-23  home_bank    sign-off      +2.6              0              +10.9   0         0       3,071.5     PASS with --release, A0
release-1.3             2026-12-23  post_engine  sign-off      +20.1             0              +3.4    0         0       2,504.5     PASS with --release, A0
release-1.3             2026-12-23  visalia_cq   sign-off      +39.0             0              +9.6    0         0       2,611.8     PASS with --release, A0
release-1.3             2026-12-23  home_bank    sign-off      +8.7              0              +7.5    0         0       3,081.8     PASS with --release, B0
release-1.3             2026-12-23  post_engine  sign-off      +7.0              0              +3.1    0         0       2,509.2     PASS with --release, B0
release-1.3             2026-12-23  visalia_cq   sign-off      +39.0             0              +4.6    0         0       2,614.3     PASS with --release, B0
release-1.3             2026-12-23  home_bank    sign-off      +7.0              0              +6.1    0         0       3,283.5     PASS with --release, C0
release-1.3             2026-12-23  post_engine  sign-off      +7.4              0              +3.3    0         0       2,509.8     PASS with --release, C0
release-1.3             2026-12-23  visalia_cq   sign-off      +39.0             0              +4.6    0         0       2,614.3     PASS with --release, C0
======================  ==========  ===========  ============  ================  =============  ======  ========  ======  ==========  ============================================

Records: *Top placement: merge stages kept apart* (top-baseline,
top-merge-stages), *Top placement: merge muxes at the return pins*
(top-mux-rows-index, top-muxes-at-pins, top-margin-closed), *Top
placement: chain repeaters* (top-repeater-beside to top-rebuild)
*Top placement: repair after setup repair*, *Partitions: first
placement of the real netlists* (bank-first-place to post-outline),
*Partitions: routing and the first sign-off runs* (bank-route-first to
post-route-final), *Partitions: bank grid between the bands, crossing
hold window, chain check* (bank-grid-bands to bank-grid-final), *Top
level: first routes and sign-off runs* (top-handoff-place to
top-post-clock), *Bank: single-row vias onto the macros' supply
strips* (bank-macro-vias), *Partitions: skid enables, post engine
outline and the crossing shares* (post-skid-outline to post-write-pins)
and *Top level: repeaters at every bank, post port buffers and the
clock tree* (top-receivers-first to top-post-m7), and *Bench: mutant
survivors at RTL freeze*.

A0 closure: *Bank: hold repair keeps setup at the write data pins*
(bank-write-pins), *Top: core_clk distribution from the floorplan*
(top-clock-distribution) and *Clean sign-off of both steppings*
(clean-signoff-1). *Clean sign-off of both steppings, with the top's
straight tracks* (clean-signoff-2) and *Release 1.0* (release-1.0).

B0 records: *B0: hold and slew ECO of the partitions* (b0-bank-padding,
b0-partitions, b0-bank-hold-margin, b0-rebuilt-a0), *B0: the top's
crossings on sign-off's extraction* (b0-top-own-extraction to
b0-top-final, b0-rebuilt-a0, b0-top-a0-bands) and *B0: the top's
crossings on straight tracks* (b0-top-beside to b0-top-second-plan).

C0 records: *C0: the netlist update on the routed B0 bank* (c0-pop-flag
to c0-vector-ones, c0-post-engine, c0-update-no-repair to
c0-close), *C0: design-review case d at the
ports* (c0-case-d), *Clean sign-off of the three steppings*
(clean-signoff-3), *Clean sign-off of the three steppings, second run*
(clean-signoff-4), *C0: checks in the working build*
(c0-working-build), *Clean sign-off of the three steppings, third
run* (clean-signoff-5), *Release 1.1* (release-1.1), *Scan chains
and reset outputs on every stepping* (scan-every-stepping), *Bridge:
the top's mutant survivor 25 under the core reset rule*
(bridge-command-reset), *C0: the new flip-flops on the scan chains*
(c0-scan-leaves to c0-scan-working), *Clean sign-off of the three
steppings, with C0 at full scan* (clean-signoff-6) and *Release 1.2*
(release-1.2). WNS there is at the update's first setup repair
and after the B0 repair rounds (update / final), on OpenROAD's
extraction of the last round, and hold is at FF.

After release 1.2: *Bank: CompAcks beside reads, and a bound on a
read's wait behind writes* (bank-read-bounds), *Post engine: a lone
port in every cycle* (post-three-entry, post-lone-port), *Bench:
reads at a core reset's release, and the snoop scan's pair node*
(bench-reset-release), *Bank: port registers repaired with B0's hold
uncertainty* (bank-port-hold) and *C0: the bank's functional ECO on the
rebuilt B0 layout* (c0-rebuilt-first to c0-rebuilt-post), *Clean
sign-off of the three steppings on the mended RTL* (clean-signoff-7),
*Top placement: the bands over the banks filled evenly*
(top-band-balance), *Clean sign-off of the three steppings with the
bands filled evenly* (clean-signoff-8) and *Release 1.3* (release-1.3).
