Bridge: the top's mutant survivor 25 under the core reset rule
==============================================================

The register bridge carries one AHB command at a time into the core
domain. At a launch, ``bridge_hclk`` loads the command into its own flops
and raises ``bridge_req``. ``bridge_core`` takes the command once it sees
the synchronized request with ``armed`` set. Both halves are reset from
``core_rst_n``, each through its own two-flop synchronizer. Survivor 25
of the top's C0 mutants check (mutant 24 of the A0 draw) holds
``bridge_rst_n`` at 1 in the logic of ``command_post``. That flop then
loads ``launch_post`` at every edge of its gated clock. This includes
the edges at which the bridge reset holds the gate open, where the RTL
loads 0. The other command flops keep their reset.

Equivalence checker
-------------------

We took the bridge as the top connects it
(``scripts/bridge_reset_unit.sv``: both reset synchronizers,
``bridge_hclk`` and ``bridge_core``). We synthesized it from the RTL and
from a copy edited by ``tests/cases/bridge_command_post_reset.sed``. With
its registers paired, the checker could not even pair the unmutated
netlist with its RTL, so it gave no answer there. In the project's mode,
with free registers from a core reset, it proved the unmutated netlist
equal and found the mutant different:

::

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at cfg_valid in frame 24; suspect cell u_bridge_hclk.command_post$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)

In its trace, ``core_rst_n`` is low for one frame while a request is up.
Then ``core_clk`` rises three times before ``hclk`` rises again. The
checker cannot assume a rule about later resets. It refuses a job that
holds ``core_rst_n`` and also names it as the reset. The lines are in
``tools/log-excerpts/bridge-command-reset.txt``.

Cause
-----

The difference is real. The core reset clears the core's request
synchronizer, so the request reads low at once, and ``armed`` is set at
the first edge after the release. If hclk has not risen since
``core_rst_n`` fell, ``bridge_req`` is still up from before the reset, and
the core takes it two edges later. Suppose hclk rises in between. Its
edge clears the request and the command, because the bridge reset holds
the clock gate open. The RTL then reads register 0 of the top (WINBASE).
The mutant kept ``launch_post`` in ``command_post``, so it reads QCFG[0]
in the post engine instead. With both clocks running at 900 and 400 MHz,
this needs a core reset pulse shorter than about 280 ps (2.5 ns less two
core periods), or hclk stopped during the core reset.

If hclk stays stopped until the core has taken the request, the RTL
carries out the command that was launched before the reset. A one-off
cover (not in make) reached a post engine write carried out this way,
18 steps in, with the request raised one tick before ``core_rst_n``
fell. The post engine holds a bridge access until its sweep ends, so
such a write lands after the sweep, while the AHB access has ended with
ERROR. *Visalia-CQ interface*, section "AHB reset", says that everything
such an access may have changed is cleared by the core reset and sweep.
*Visalia-CQ integration notes*, section "Resets", gives no minimum length
for a core reset and no rule for hclk during one. The bench holds every
core reset for 8 to 20 core cycles with hclk running, so it never opens
this window.

Proof under the reset rule
--------------------------

``make prove-bridge-reset`` runs SymbiYosys with multiple clocks and
ABC's PDR on ``scripts/bridge_reset_harness.sv``. The harness holds the
RTL's bridge beside the edited copy. At every tick of the proof,
``core_clk``, ``hclk``, ``core_rst_n``, ``scan_en`` and every other input
may change. The power-up reset lasts until both clocks have risen, so the
two copies may power up in different states. Each later core reset must
last until hclk has risen once (the reset rule). All twelve outputs
(115 bits) are compared from the end of the power-up reset. The proof
reads ``rtl/``, and the script fails if the C0 patch changes any of the
five files, so the result covers A0's mutant 24 as well as C0's
survivor 25.

==========================  ======================  ===========  ===========================  ======
Check                       Copy                    Reset rule   Result                       Time
==========================  ======================  ===========  ===========================  ======
outputs equal               survivor 25             held         proved                       8 s
no stale command            RTL                     held         proved                       1 s
reset meets a command       RTL                     held         reached at step 20           1 s
outputs equal               ``command_post`` at 0   held         differ at step 14            5 s
outputs equal               request reset removed   held         differ at step 2             1 s
no stale command            request reset removed   held         stale command at step 17     1 s
reset meets a command       launch ignored          held         not reached in 40 steps      2 s
outputs equal               survivor 25             dropped      differ at step 17            4 s
no stale command            RTL                     dropped      stale command at step 17     1 s
==========================  ======================  ===========  ===========================  ======

"No stale command" checks the edited copy alone: an access may start
only for a command launched since ``core_rst_n`` was last low. "Reset
meets a command" covers a core reset that falls while a request is up,
followed by a new command that is carried out. This shows that the rule
still lets resets meet commands. The first three rows run in ``make
prove-bridge-reset`` (8 to 11 s). The other rows are its bad inputs, run
by ``make check-bridge-reset-cases`` (15 s), which is now part of ``make
check-cases``. The last two rows drop the rule. With the rule dropped,
survivor 25 differs 17 steps in (18 in an earlier run), after a one-tick
core reset pulse followed by three ``core_clk`` edges before hclk rises.
This is the case the checker found. The RTL compared with itself was
also proved equal with the rule dropped (6 s, not in make). The
request-reset case fails at step 2 because the request keeps whatever it
powered up in.

Equality at these ports carries over to the top's ports. The bridge's
request, acknowledge and command nets go nowhere else in the top. The
twelve outputs are its only nets to the AHB slave, the core registers
and the post engine, and the proof leaves every input free.
k-induction (yices, depth 40) passed its base case but not its step,
after 554 s, and was not kept.

=======================  ==================================  ==========================================
Survivor 25 (A0 24)      Before                              After
=======================  ==================================  ==========================================
With the reset rule      equivalent, by reading the RTL      equal at the bridge's ports, proved (8 s)
Without it               not considered                      differs at the bridge's ports (both tools)
=======================  ==================================  ==========================================

Open
----

* The reset rule was not stated in the documents when these runs were
  made. It is now stated in *Visalia-CQ interface*, section "Core
  reset", and the integration notes, section "Resets": ``core_rst_n``
  stays low until hclk has risen once. The bridge was not changed, so a
  chip that breaks the rule can see the stale command (design review
  P1).
* Without the rule, the difference at the top's ports should be a delay
  only. The mutant's QCFG[0] read is served when the post engine's sweep
  ends, and it keeps the bridge busy for a few cycles around
  CORE_READY. This was read in the RTL, not simulated or proved.
* No bench case catches survivor 25. A case would need a core reset
  shorter than 280 ps at the right phase, or hclk stopped through it,
  and would then see only extra wait states on a bridge access, which
  the interface leaves free. A case that stops hclk through a core reset
  while a QCFG write with ENABLE waits would catch the RTL's stale write
  (the queue reads enabled after the reset). It was not written, because
  it breaks the reset rule that the interface now states, and it would
  fail on the current RTL. The bench's core resets last 8 to 20 core
  cycles with hclk running, which keeps the rule.
