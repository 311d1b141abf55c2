Route-7: make signoff with the tree-stage moves and splits
===========================================================

Route-7 is ``make signoff`` on a clean clone of main, in a checkout of its own with an empty build folder, at eight
threads and twelve for detailed routing. It is the first whole run of the changes that ECO-2 sent to the stages
before routing, of the RTL of ffe513e, and of the split of wide nets.

The clone was made at ae0f1b5 and moved forward five times while the run went on, each time before the first stage
that reads a changed file, so that every stage ran with the files of the final commit:

=================== ============================== ============================================== ====================
Commit              Moved in                       Changed files                                  First stage reading
=================== ============================== ============================================== ====================
dfd0f50             during detailed placement      ``flow/cts_post.tcl`` (wide nets)              clock tree
63e12c5             during the first global route  ``flow/eco.tcl`` (register tree in SLVT)       ECO
97552ff, e89db4b    at the restart after its stop  ``flow/grt_post.tcl``, ``Makefile`` (sign-off  global route,
                                                   records its figures)                           sign-off
7ef5e0d             during the second global       ``flow/grt_post.tcl`` (step removed again),    the stage's last
                    route, before its last step    ``flow/config.mk``                             step
5790c98             during detailed routing        ``flow/eco.tcl`` (guard)                       ECO
=================== ============================== ============================================== ====================

``flow/config.mk`` lost only the variable of the removed port-buffer step, which no other stage reads.

Placement and tree
------------------

Synthesis gave 63,169 cells (route-6: 63,160). Detailed placement read -7.3 ps (route-6: -62.1 ps). The tree stage
then read:

.. code-block:: text

   cts_post: 32 macro clock pins, 332 taps
   cts_post: flop arrivals 285.8 to 339.0 ps                 (route-6: 271.8 to 325.0 ps)
   cts_post: flop arrivals 292.1 to 347.0 ps                 (after four rounds of SRAM taps; route-6: 275.7 to 329.8)
   cts_post: 9 registers moved to their leaf buffer, 3 repeaters for far registers
   cts_post: 53 nets over 64 loads split over 53 cloned buffers
   repair after the tree: setup +50.2 ps (margin 50), 1,902 hold buffers (route-6: +50.3 ps, 1,467)

The tree came out about 15 ps later than route-6's with the same settings; the placement differs, since the netlist
does. The SRAM clock targets moved with it, from 259.8 to 277.0 ps, and the chains to cache A's data macros 2 and 3
took a tap 152 to 155 um away through two stages (route-6: 59 to 63 um, one stage).

================================= ==========
Stage (eight threads)             Time
================================= ==========
synthesis                         3.6 min
floorplan                         2.9 min
global placement                  7.4 min
resize, detailed placement        7.4 min
clock tree                        13.4 min
global route (each attempt)       44.9, 46.9 min
================================= ==========

Global route
------------

The first attempt stopped at the end of the stage, in ``grt_post.tcl``:

.. code-block:: text

   grt_post: 30 port buffers sized up to BUFx6f
   [ERROR EST-0104] inconsistent parasitics state

The sizing of long port buffers after global route (ECO-2) had been tested in a session of its own on route-6's
global-route database, where it worked. In the stage's own session, after the incremental routes of its repairs,
``replace_cell`` left the nets' parasitics invalid, and the estimate that follows stopped. Two tests on route-7's tree
database (global route, then the stage's incremental route, then the hook) gave the same error with the sizing inside
``-start_incremental`` and ``-end_incremental``, both with ``replace_cell`` and with a swap of the master in the
database. The step was removed (7ef5e0d), and the stage ran again from route-7's tree database. The long port wires
have no repair now (pending list).

The second attempt routed with no overflow (28.32% of resources) and read:

.. code-block:: text

   repair_design: 306 slew violations, 508 buffers in 298 nets
   repair_timing: start -140.3 ps on 1,045 endpoints below the margin of 70 ps
   repair_timing: end +36.0 ps (202 buffers, 1,915 cells resized, 1,605 of them Vt), RSZ-0062 (not all repaired)
   hold: 622 + 4 buffers
   global route report_worst_slack: worst slack max -9.13, worst slack min 10.00

Route-6 read -47.0 ps at the start of the same repair and +67.6 ps at the end of the stage. The worst path at the end
runs from cache A's data macro 2 through the check-bit syndrome to the enable of store-buffer row 0's clock gate. Its
launch clock arrives at the macro at 344.9 ps, against 271.7 ps predicted by the tree stage for that chain, and the
gate's clock at 140.0 ps:

.. code-block:: text

   clock network delay (propagated)                   344.9    u_cache_a.g_way[2].u_data.u_macro/clk
   u_cache_a.g_way[2].u_data.u_macro/rd_out[90]        239.8    584.7
   ...                                                          1338.2   u_cache_a.u_pipe.g_row[0].u_gate_row.u_icg/ENA
   clock network delay (propagated)                   140.0    (capture, ICGx4 clock pin)
   slack                                                           -9.1

A global route of route-7's tree database in a session of its own (the stage's layer settings, no repair) read the data
macros' clock pins against the tree stage's plan:

.. code-block:: text

   data macro     planned (ps)   global route (ps)   chain
   A way 0           262.9            274.6           one stage, 65 um
   A way 1           267.0            285.6           two stages, 109 um
   A way 2           271.7            372.2           two stages, 152 um
   A way 3           272.9            321.9           two stages, 155 um
   B way 0           281.7            308.7           four stages, 277 um
   B way 1           279.8            329.9           four stages, 274 um
   B way 2           277.1            315.5           three stages, 225 um
   B way 3           275.1            302.1           three stages, 222 um

So the long SRAM clock chains that the tree stage chose from its wire estimate arrive 12 to 100 ps later once routed. The
same global route with the clock nets held to M5 to M7 (``set_routing_layers -clock M5-M7`` ahead of
``global_route``) had printed nothing after 53 minutes (80 CPU minutes, where the route above took about ten) and was
stopped, so whether upper layers for the clock nets close the gap is still open. This is
the same fault that the design review's row B4 records for route-6 (most of the clock wire routed on M2 to M4), now on
the setup side. Detailed routing was started anyway: no further whole run fits in this session, and the routed
database measures the tree-stage moves and the wide-net splits, which were the purpose of the run. Route-6's global
route to sign-off difference (-64 ps at SS) predicts a setup miss at sign-off, which the ECO stage's Vt swaps cannot
close.

Detailed route
--------------

Detailed routing on twelve threads, beside signoff-r6s, ci-dry-13, the views and the tests above:

=========== ============ =========== =====================
Pass        Violations   Time (min)  Route-6 (violations)
=========== ============ =========== =====================
0           42,012       43.6        32,966
1           9,941        50.5        5,685
2           8,259        37.4        4,901
3           1,236        24.6        280
4           340          8.6         22
later       0            59.7        0 after pass 7
=========== ============ =========== =====================

The router ended with no violation after 3 hours 44 minutes (peak 34.3 GB), an hour more than route-6, most of it in
passes 1 to 3. The final report, the ECO stage and the sign-off run follow in the same ``make signoff``; their results
were not in when this record was written, and belong to the next record of route-7.

ECO stage and sign-off (partial)
--------------------------------

The ECO stage read setup -15.5 ps at SS and hold +1.9 ps at FF on its extraction; with the register tree in SLVT
(1,241 cells) setup fell to -45.4 ps and FF hold to -3.8 ps, and the session then crashed (segmentation fault) in its
setup repair, so ``make signoff`` judged variant base. Sign-off on base, read from its log before it ended: slack fails
(setup func SS -15.5 ps, into store-buffer row 0's clock-gate enable), clock slew at TT 61.2 ps on 1 of 12,205 pins
(route-6: 110.0 ps on 9), signal slew over 320 ps on 28 pins at TT and 32 at SS (worst 437.6 ps at port buffer
input394). So the register moves mended the clock slew almost fully, the SLVT tree hurts setup on this layout, and the
wide-net split did not mend signal slew.
