Top: core_clk distribution from the floorplan
==============================================

Up to run top-post-m7 the top's clock tree was the tree builder's, with
the partitions' clock pins among its sinks and their insertion delays
taken from the timing views. It put the top's registers 282 to 770 ps
from the root through 6 to 15 buffers, left the four bank pins up to
125 ps apart, and a later step moved late bank pins up the tree. The
flat check then saw the banks' crossings at -107.0 to +89.4 ps of skew
at SS and -80.3 to +70.2 ps at FF, against the 60 ps share, and the
figures moved from build to build.

Cause
-----

The tree builder balances all sinks of a clock together, and it took
the banks' view latency (about 220 ps) as the target for the top's own
registers. It reached it by stretching the register tree, which left
about 170 ps between the top's registers themselves, and nothing held
the bank pins in step, since the banks stand up to 450 um from the
clock pin at different distances from the registers.

Distribution
------------

The banks and the post engine now come off the tree builder's sinks
before it runs, so it balances only the top's registers and clock gates
in the west column and north strip. ``flow/visalia_cq/clock.tcl`` then
builds the rest from the floorplan by query: a trunk of BUFx12f up
channel 0 and along the north strip to the middle of the bank row, an H
of two levels over the strip, a drop buffer above each channel and a
leaf beside each bank's clock pin. The register tree's root, the post
engine's pin and the four merge select flops in the channels hang on
leaves of their own, which get BUFx4 stages one at a time until the
flops behind them arrive with the banks' flops. The banks' flops are
taken at the leaf's arrival plus the bank's insertion delay from its SS
view. Nothing moves after the tree. The specification's *Clocking*
section gives the structure.

Three things had to be found on the way:

* The channels are the merge stages' regions, so a buffer placed there
  without joining the channel's group was legalized into the north
  strip or the west column, up to 80 um from its pin. Every clock
  buffer in a channel now joins that channel's group, and so do its
  delay stages.
* The first build named each net like its buffer, and SPEF's
  ``net:node`` names then read as pins, so the distribution's wires had
  no parasitics in the flat check. The nets are now ``clkdist_net_*``.
* Sign-off's clock slew check failed on a merge select flop on a 220 um
  wire of the register tree (64 ps at TT), and the H's leaves saw 137 to
  150 ps edges at SS. The clock tree is frozen at B0, whose limit is
  100 ps, so every clock wire is now kept near 120 um, the merge flops
  have their own leaves and the post engine's register file clock
  buffers are BUFx8.

Results
-------

The figures below come from this run's build, on the partitions of run
bank-write-pins. A scratch build one step earlier (before the drop
buffers, on the partitions of run partitions-port-shares) gave -25.8 to
+25.7 ps at SS and -34.0 to +29.0 ps at FF. The clean ``make signoff``
run repeats the build from an empty folder. From this run's flat check
on the extracted hand-off parasitics:

::

   copy        paths    launch_min/max   capture_min/max      skew_min/max  verdict
   u_bank0       828    617.4/653.6       615.5/650.0       -20.8/16.9         pass
   u_bank3       274    617.2/653.6       616.8/653.6       -23.9/22.2         pass
   u_post         66    615.9/627.1       616.3/641.6       -10.8/25.6         pass
   PASS flat timing of visalia_cq at SS

=====================================  ====================  ====================
Figure                                 top-post-m7           top-clock-distribution
=====================================  ====================  ====================
bank crossing skew at SS               -107.0 to +89.4 ps    -23.9 to +23.1 ps
bank crossing skew at FF               -80.3 to +70.2 ps     -33.1 to +32.6 ps
post engine crossing skew at SS / FF   -50.4 to +50.2 ps     -10.8 to +25.6 /
                                       at SS                 -12.9 to +20.5 ps
bank clock pins, spread at SS / FF     46.6 ps at SS before  2.7 / 1.6 ps
                                       the moves
bank leaf output at SS / FF            --                    438.0-440.7 /
                                                             248.3-249.9 ps
flat setup WNS at SS                   +43.1 ps              +39.3 ps
flat hold WNS at FF                    +5.6 ps               +6.2 ps
sign-off slack at SS / FF (partial)    +57.1 / +5.7 ps       +82.9 / +10.6 ps
worst clock edge at SS                 --                    under 100 ps
=====================================  ====================  ====================

Crossings that end at a clock gate's enable (four a bank) are no longer
part of the skew figure, whose limit is between two flops. The gate's
clock pin stands ahead of its flops by design, so these paths are
judged by their slack, which is over 400 ps at SS. With them counted,
the first build of the new tree gave -102 ps at SS, all of it from those
four ends.

Two later changes went into the committed flow. The trunk got a fourth
buffer, since sign-off's extraction read 106.8 ps at the third one's
input, over B0's 100 ps on a tree that B0 freezes, and the register
tree was built to 20 ps of skew instead of 40 ps. On the first rebuild
with the fourth buffer the banks' crossings reached -46.3 to +44.7 ps
at SS, and with 20 ps of register skew -41.3 to +30.0 ps. The spread
that is left comes from the bank's own tree, whose port flops lie about
50 ps apart, and from the register tree's 15 ps.

The clean ``make signoff`` run (clean-signoff-1) rebuilt the top from
an empty folder with the same final DEF as this build, and its whole
sign-off passed:

=====================================  ========================
Figure                                 clean-signoff-1
=====================================  ========================
bank crossing skew at SS               -41.3 to +30.0 ps
bank crossing skew at FF               -40.2 to +35.4 ps
post engine crossing skew at SS / FF   -22.3 to +37.2 /
                                       -16.3 to +28.5 ps
bank clock pins at SS / FF             452.3 - 456.9 ps /
                                       255.0 - 256.5 ps
flat setup WNS at SS / hold at FF      +18.2 / +3.6 ps
sign-off setup / hold                  +52.8 / +4.0 ps
=====================================  ========================
