Sign-off run on route-4
=======================

The first whole sign-off run judged route-4's routed database and GDS (RTL 7522606, flow of c3c5834, variant r4), in
both modes at SS, TT and FF, from a checkout of c3c5834 with ``signoff run signoff/l1c_pair.toml -D variant=r4 -j 8
--record``. It took 70 minutes, the rtl check the longest, beside the ECO trials below. The ECO stage did not produce a database, so the
run judged the base routed database.

Result
------

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, lvs, parasitics, corners, crossings, power, coverage,
         bench (15 of 15), gatesim (22 of 22), routing, macros, exceptions, constrained, sdc, mutants
   FAIL  slack        setup/func/SS -61.5 ps, 329 of 24,484 endpoints, 5.09 ns in all
                      output_setup/func/SS -4.8 ps (axi_a_awvalid)
                      hold SS -5.8 ps (3 endpoints), TT -2.5 ps (4), FF -19.1 ps (12), all on scan inputs (SI)
   FAIL  electrical   slew at SS: 40 pins over 320 ps, worst 384 ps; 6 scan ports with no port buffer
   FAIL  clocks       clock slew at TT: 41 of 10,967 clock pins over 60 ps, worst 113 ps (cache B's T-stage flops)
   FAIL  ir           VDD 13.2% (92 mV), VSS 31.3% (219 mV), both at cache A's tag macros (x 236 um)
   FAIL  drc          M6.W.2 (113 markers) and V7.M7.EN.1 (40) at the M5 to M8 via stacks under the M8 straps
   OPEN  rtl          register pairing (see below), on the pending list
   OPEN  goals        bench_max_mode_change_cycles 1,135 against 1,100 (RTL 7522606), on the pending list

.. code-block:: text

   SIGNOFF FAIL l1c_pair (not signed off): 21 passed; failed: ir, drc, slack, clocks, electrical; open: rtl, goals

The slack, electrical, clocks, ir and drc misses were not on the pending list when the run started, and are listed now
with these figures. The power check read 123.5 mW on the workload at the signed-off period. The run's main figures are
in ``runs/signoff.csv``, which the command wrote with ``--record``.

Timing
------

The worst setup path is the D stage of cache A, from the way select through the data syndrome to ``rsp_error``:

.. code-block:: text

   u_cache_a.u_pipe.d_select[3]/CLK          0.329   (launch clock, via clock gate u_gate_d)
   place12951/Y (BUFx5, 43 loads)            0.539
   _054605_/Y (XNOR2x1, syndrome tree)       0.946
   u_cache_a.u_pipe.rsp_error/D              1.529
   required (capture clock 0.294 after the edge, setup 47 ps, uncertainty 35 ps)   1.467
   slack                                    -0.0615

The capture flop is on the ungated register tree, 35 ps earlier than the launching flop behind the D-stage gate, so
the skew costs as much as the miss. At global route the flow's estimate had read -16.4 ps. All hold misses are shift
paths into scan inputs, the same kind that took 6,809 hold buffers.

The clock table on the sign-off's own extraction:

.. code-block:: text

   clock table SS: skew 138.8 ps (limit 80), insertion 398.4 ps (limit 350), 32 macro clock pins, 10899 flops
   clock table FF: skew 96.1 ps (limit 80), insertion 272.4 ps (limit 350), 32 macro clock pins, 10899 flops

Hold buffers were 6.22% of the standard-cell area (8,486 buffers, 618.6 um2) and SLVT cells 8.20%, both within their
limits. Utilization over the L was 56.8% at the end (9,942 um2 of cells and 13,811 um2 of macros in 41,848 um2). The
scan shift simulation passed on all 17 chains of the final netlist, and the four-state simulation passed on the RTL.

Power grid
----------

Both worst drops sit on cache A's tag macros, the 6 um high ``fakeram7_64x28`` at the right edge of the lower arm,
and the DRC markers sit at the via stacks from M5 to the M8 straps at y = 26.7 to 29.9 um. Binned by 20 um, the VSS
nodes over 150 mV lie in two places only, cache A's column of tag and check macros (x 200 to 247 um, y 20 to 60 um)
and cache B's row of check macros (x 80 to 120 um, y 200 to 220 um); 97% of the nodes stay under 30 mV. Both places
are macro columns that cut the core's M5 straps, and there the supply reaches the macros and the cells between them
only along M6 straps from outside the column. In cache A's column (x 200 to 247.3 um, y 20 to 60 um) the routed
grid has 4 via stacks from M5 to M8 on VSS and 7 on VDD, for four tag macros and 3,432 cells. The cause was not
confirmed in this session. The deck ran on 120 of
the die's 600 windows, so the DRC counts are a sample.

ECO stage
---------

``make eco ECO_SOURCE=r4`` extracted the routed database (setup -61.5 ps, hold -17.8 ps before repair) and started
setup repair, which stopped after 71 iterations at -37.8 ps:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12961/Y' and net 'net12954'
   at grid (111435, 58995): found route to 1 pins, expected 17

Two changes were tried and neither helped: setup repair without rebuffering and cloning, and a full global route
before the incremental one. Both stopped with the same message on the same net, and both were taken out again. The
stage has not yet produced a repaired database. ``make signoff`` now goes on without it, judges the base variant, and
fails at the end with the ECO stage named.

Not run or not judged
---------------------

* The rtl check failed on register pairing, as on the global-route database. The synthesis fix (bc3d4e6) came after
  this layout and is not in it.
* The ECO stage did not run to completion. ``make views`` on route-4's final database wrote all nine views (GDS,
  abstract LEF, both netlists, SPEF, Liberty at SS and FF, SDC of both modes), each Liberty corner in a session of its
  own and from the views' own extraction.
* Antenna: the kit has no antenna rules.
