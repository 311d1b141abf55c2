Route-8 (partial): the tree stage's SLVT register tree, SRAM clock delay stages and port buffers
===============================================================================================

Route-8 runs the flow of main in a checkout of its own with an empty build folder, at eight threads, on a new
machine (the earlier build folders were gone). Synthesis to detailed placement took 11 minutes and gave the same
database figures as route-7 (63,169 cells, -7.33 ps after detailed placement). This record holds the tree stage and
global-route probes made for the change of f1475a7; no detailed route, ECO stage or sign-off run followed in this
session, so nothing here is signed off.

Cause and change
----------------

Route-7 missed setup at global route because the SRAM clock chains that the tree stage chose for their wire delay,
to taps up to 155 um away, arrived 12 to 100 ps later once routed (``runs/route_r7.rst``), and its ECO stage's SLVT
register tree then cost 30 ps of setup and 5.7 ps of fast-corner hold, since the chains had been planned against the
slower tree. Its worst signal slew (437.6 ps at SS) sat at the input of a port buffer placed far from its pin. The tree
stage (``flow/cts_post.tcl``) now:

* moves the register tree of ``clk`` to SLVT before it plans the SRAM clock chains (1,245 of 1,701 cells);
* builds the chains' tap buffers, repeaters and delay stages in SLVT, and lets a chain that needs delay take up to four
  BUFx4 stages beside its macro buffer instead of a far tap (distance cost 0.32 ps/um, route-7's worst lateness per um);
* aims the macros 45 ps under the latest flop instead of 70 ps;
* moves every port buffer more than 15 um from its pin to the pin, or beside the macro that lies there, and sizes input
  port buffers whose loads span over 80 um to BUFx6f, all before the repair after the tree.

Tree-stage variants (four threads, from route-8's placement)
------------------------------------------------------------

Each variant is the tree stage with one change, followed by a global route in a session of its own with the stage's
layer settings and no repair (``grt_probe``). Arrivals at SS in ps.

.. code-block:: text

   variant                                   flops (tree stage)   flops (global route)   B data macros (tree / global route)
   SLVT tree, LVT chains, budget 70          251.6 - 296.2        263.2 - 333.2          294.5 276.1 250.9 248.9 / 310.5 331.4 280.5 319.0
   SLVT tree, SLVT chains, budget 70 (ctsA)  253.8 - 298.3        262.5 - 339.1          278.4 252.0 229.7 228.1 / 305.1 274.4 265.5 248.4
   as ctsA, repeaters every 60 um (ctsB)     251.9 - 296.1        not routed             284.9 259.2 235.1 233.6

On ctsA the cache A data macros arrived at 235.5 to 260.8 ps at global route (planned 215.6 to 230.6), before the
earliest flop (262.5 ps), so the skew over flops and macro pins read 104 ps there; the flops alone spread over
76.6 ps, against 44.5 ps on the placement estimate. That is why the macro target moved from 70 to 45 ps under the
latest flop. Without repair the global route read -346 ps on ctsA, on a D-stage select net of 47 fF whose slew the
stock repair_design of the global-route stage would buffer first; this figure is not comparable with route-7's
-140.3 ps, which was read after that repair. The LVT-tree variant was run but its output was not read.

Tree stage of f1475a7 (eight threads)
-------------------------------------

.. code-block:: text

   cts_post: 1701 cells in the register tree of clk, 1245 of them moved to SLVT
   cts_post: flop arrivals 246.2 to 291.9 ps (after four rounds of SRAM taps)
   cts_post: round 4, chain delay 63.4 ps + 0.509 ps/um, 25.9 ps a delay stage (11 stages)
   cts_post: cache A data macros 247.7 245.3 249.9 254.5, cache B data macros 268.0 266.5 255.6 254.1 (target 246.9)
   cts_post: 466 port buffers moved to their pins (45 of them beside a macro), 176 sized up to BUFx6f
   repair after the tree: setup +50.2 ps (margin 50), 1,546 hold buffers (route-7: 1,902)
   tree stage: 6.2 minutes

The 45 port buffers beside a macro (core B's write data and read data on the top edge) now lie 2.5 to 11.7 um from
their pins, where the placer had left them up to 116.8 um away; on the placement estimate those buffers' inputs read
up to 175.8 ps of slew at SS before the move.

Global route of f1475a7 (eight threads)
---------------------------------------

.. code-block:: text

   global-route stage (with its repair, 25.5 minutes): worst slack max +13.92 ps, worst slack min +10.00 ps
   (route-7: -9.1 ps and +10.0 ps)
   probe, same tree database, no repair: flops 257.7 to 351.1 ps; data macros A 253.0 249.9 254.1 259.3,
   B 284.7 282.7 278.1 274.1 ps

So setup at global route is met for the first time since route-6, and no data macro arrives after the flops' mean.
But the flops alone spread over 93.4 ps at global route (44.5 ps planned on the estimate), so the skew over flops and
macro pins reads about 101 ps on the global-route estimate against the 80 ps limit; route-6 showed a similar growth
that extraction then partly took back (77.1 ps at SS on sign-off's extraction), but that is not shown for this
layout. Which registers arrive latest at global route was not read.

The register-tree walk was then moved into ``flow/clock_tree.tcl`` for the tree and ECO stages (c41c9ce). The tree
stage with it, again at eight threads on route-8's placement, wrote the same database (sha1 095f1fc4c1e0a064e3fa in
both logs); the ECO stage's use of it has not run.

The placement at global route is in ``runs/route_r8_grt.png`` (``scripts/layout_image.py`` on the stage's
database; macros hatched, cells coloured by unit).

Latest registers at global route
--------------------------------

A clean checkout of 2c776de (``make signoff``, eight threads) rebuilt the same tree database (sha1 095f1fc4c1e0) and
the same global route (setup +13.92 ps, hold +10.00 ps). The clock probe (``scripts/clock_probe.tcl``, global route
of its own with the stage's layer settings, no repair, three threads) read on that tree database:

.. code-block:: text

   clock pins of clk (registers and SRAMs)   251.7 - 346.9 ps
   latest ten: u_cache_a.u_pipe.d_slice_select[31,34,35,37,40..43,46,47]   337.6 - 346.9 ps
   next latest: u_cache_a.u_pipe.g_row[1].data_q[*]                        up to 317.0 ps

   clkbuf_1_0_0_u_cache_a.u_pipe.d_clk/Y   11 loads, 70.5 fF, 32.4 ps       246.6 ps
   wire to clkbuf_leaf_22 (74 um away)     slew 166.4 ps at its input, 54.2 ps  300.8 ps
   clkbuf_leaf_22/Y                        37.1 ps                          337.9 ps
   d_slice_select[31]/CLK                                                   346.9 ps

The ten registered slice selects of cache A's D stage hang on two leaf buffers (clkbuf_leaf_0 and clkbuf_leaf_22 of
``d_clk``) that the tree builder tied to a parent buffer 104 and 74 um away, which drives nine other leaves within
47 um. On the placement estimate (the tree stage's M5 wire) the same path read 288.5 ps, 3 ps under the latest
register; on the global-route estimate the wire alone read 54 ps. Without these ten registers the clock pins span
251.7 to 317.0 ps, so the skew of about 95 ps at global route came from them. The detailed route of this run was
stopped in its first pass (80%, 16,034 violations) so that route-9 could carry the change (``runs/route_r9.rst``).

Open
----

The ECO stage and sign-off of this commit have not run.
