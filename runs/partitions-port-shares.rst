Partitions: skid enables, post engine outline and the crossing shares
=====================================================================

Both partitions ended their earlier whole sign-off runs open on port
timing: the bank's write data inputs missed setup by 4.7 ps and hold by
1.9 ps after the macro-via change, and the post engine missed setup by
18.5 ps at its register bridge, a scan input and the skid buffers' clock
gates. The post engine also filled 59.8% of its core once routed. Each
flow run below takes about a minute for the post engine and a minute
and a half for the bank.

Skid buffer clock gates
-----------------------

``post1_valid`` reached the enable of the skid registers' clock gate
through the port buffer and three gates, into a gate clocked 47 ps
ahead of the mean with 64 ps of setup. This is a path inside the engine
that no budget can close. The skid registers now load whenever the port
is ready (and the second entry moves up on a pop), and valid sets only
the full flags, so valid reaches flops alone. An entry that is loaded
without valid lands in an empty register. A new assertion holds that
ready is never high while the second entry is full, which is what makes
the early load of the second register safe. The bench and the mutant
runs of the post engine passed on the new RTL (run post-skid-outline).

Outline
-------

The 65 x 82.6 um outline gave 55.1% at placement and 59.8% routed,
because the tree, repair and hold padding add about 4.7 points. The
outline is now 65 x 89.64 um: 3,023 um2 of routed cells and macros over
0.55 give 87.48 um of core height. The engine then routes at 54.8 to
55.0%, and places at 50.7%. The floorplan check now judges a routed
level within 2 points of its target and lets a placed level lie up to
6 points under it, never over.

Crossing shares and scan inputs
-------------------------------

On the new outline the engine's port misses moved to hold: the bridge
registers sat on a branch that the tree balances at SS, 22 ps behind the
mean at FF, and hold wanted about 6 ps more on ``cfg_write``. The bank's
write data registers had the same shape (setup -1.7 ps, hold -5.1 ps).
The routed top had at least 216 ps of setup slack at SS on every
crossing between partitions (post engine to banks 280 ps, banks to post
engine 216 ps), so the partition shares grew from 200/150 ps (launch,
capture) to 220/180 ps, and the top's wire share fell from 666 to
616 ps (*Visalia-CQ constraints*, "Partition crossings").

The chain heads' scan inputs keep ``-min 0``, and a head clocked late
needed hold padding that the func setup check of ``SI`` then refused.
With ``scan_en`` held at 0 no flop takes ``SI`` in func, so the
partitions drop that setup check in func and keep hold.

============================  ==============  ==============  ==============  ==============
Flow figure (SS setup /       post engine     post engine     bank            bank
FF hold, ps)                  before          after           before          after
============================  ==============  ==============  ==============  ==============
skid enable only              +0.7 / -11.6    --              --              --
scan inputs, no func setup    +5.4 / -2.6     --              -1.7 / -5.1     --
shares 220/180                --              +16.3 / +5.2    --              +0.6 / +7.5
============================  ==============  ==============  ==============  ==============

The sign-off slack check then passed on both (bank +0.7 ps setup and
+9.5 ps hold, post engine +17.3 and +5.3 ps), and so did both whole
runs (run partitions-port-shares):

::

   SIGNOFF PASS home_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS post_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Write bus pins
--------------

The write bus left the post engine 12 to 67 um below the top's north
strip, where it runs, so the top's first wire climbed channel 0. The
write bus pins now take the upper 28 um of the east edge. The engine
still closes (+9.6 ps setup, +7.8 ps hold in the flow) and passed its
whole run again (run post-write-pins, setup +10.3 ps, hold +7.1 ps at
sign-off).

Abstracts
---------

The top's routing check found end-of-line markers where its wires end
on partition pins. The blockage behind each pin stood one spacing
(24 nm) back, where the M4 to M7 keep-out of a wire end reaches 48 nm,
so the abstract now keeps 48 nm. That cleared the banks. At the post
engine 3,584 markers remained, because the abstract wrote the engine's
own wire where it meets a pin as a blockage. Small blockages that touch
a pin on its layer are now merged into that pin (775 shapes in the post
engine, 751 in the bank). The next routing check of the top passed.

Not run
-------

* The port registers' offset from the mean at FF, which caused the
  tight windows, was not changed. The tree still balances at SS only.
* The early trial of pin wire merging was checked by reading the LEF
  back, not by a separate routing run of the top.
