==========================================================
Trial-16: why trial-15 did not route, and region A turned
==========================================================

These runs looked for the cause of trial-15's global-route congestion and tried remedies for it on the current RTL.
None of them is a sign-off run.

Cause in trial-15
=================

The figures in this section were read from trial-15's databases (ab6ab57) with ``openroad`` scripts that were not
committed.

* 3,115 of the 3,119 congested gcells of trial-15's last congestion report were horizontal, and they lay at x 114 to
  131 um, y 34 to 118 um: over data macro 0 of cache A, which stood next to the inner corner with its pins on its right
  edge, facing the channel that it shared with data macro 1. The macros block M1 to M4, so M6 is the only horizontal
  layer over them, with a capacity of 7 tracks a gcell (3 under a supply strap), and most gcells read 8.
* Global placement had put cache A's D stage, its three store-buffer rows and the per-way write-data selects at x 80
  to 120 um, in the joint, left of data macro 0: on its global placement, 268 of cache A's 512 read-data nets and all
  512 of its write-data nets joined a data pin to a cell in the joint, so they crossed macro 0 on M6.
* The same count on route-13's global placement, with one shared write bus, read 108 read-data nets and 241
  write-data nets.
* A probe with the M6 layer adjustment at 0.05 instead of 0.15 on trial-15's tree-stage database read 1,187
  congested gcells after 5 extra iterations, against 2,837 with 0.15 (the same probe, no pin access, no repair). It
  was not taken: it lowers the reserve everywhere and still did not converge.

Placement trials
================

Each trial started from one synthesis and floorplan of f188b8b (69,923 cells, 22,810 um2; trial-15 74,437 and
23,267) in a clean clone, with three threads for placement and four for the tree stage. The probe is the flow's
global route with its layer adjustments, without pin access or repair, on each stage's database; its numbers compare
trials with each other, not with the flow's own stage.

.. table:: Placement trials of f188b8b

   ======== ================================================ ============ ================= ===========================
   Trial    Change                                           Probe at     Tree stage repair Outcome
                                                             placement    (setup at SS)
   ======== ================================================ ============ ================= ===========================
   t15      trial-15's placement (ab6ab57), for comparison   1,722        +50.3 ps          did not route
   16a      none (the flow of f188b8b)                       34           +11.8 ps          global route did not
                                                                                            converge (below)
   16b      each cell that drives only a data macro's        51           -93.9 ps          dropped at the tree stage
            write-data pin moved next to that pin after
            global placement (1,024 cells, 78.0 um on
            average)
   16c      placement density 0.70 instead of 0.62           58           -                 dropped at placement
   16d      no soft blockage over the left arm               107          -                 dropped at placement:
                                                                                            1,103 um2 of cells in the
                                                                                            left arm (260 in 16a),
                                                                                            B's pipeline spanning it
   16e      region A turned: tag and check macros at the     2            +39.7 ps          taken
            inner corner, the data row at the far end
   ======== ================================================ ============ ================= ===========================

* 16a: on its global placement, 171 of cache A's read-data nets and 172 of its write-data nets still reached the
  joint (the fill row now joins the first write path ahead of the fan-out, 35b0f75). The tree stage's repair stopped at
  +11.8 ps against its 50 ps margin, on cache B's write data (``u_cache_b.g_way[0].u_data.u_macro/wd_in[119]``, from
  a line-buffer flag through the fill choice to the way's select and about 100 um of wire). The global-route stage
  (six threads) read 76 congested gcells after 5 extra iterations, 32 after 10, 27 after 15, 13 after 20 and 10 after
  25, and was stopped by hand at iteration 28. Route-13 had converged after 10.
* 16b moved the selects to the pins, but the two buses and the per-way selects then crossed the arm to reach them,
  and setup fell by 105 ps at the tree stage.
* 16e (``flow/macros.tcl`` of the next commit): the tag and check macros stand 3 um right of the inner corner, as
  before in the same two columns, and the data row closes the row 3 um inside the right edge, with its pairs and
  channels unchanged. On its placement the store-buffer rows and the write-data selects lie under the data row, the
  line buffers along the bottom edge, and the rest of cache A's pipeline under the tag and check macros and at the
  right edge of the joint (``runs/trial_16.png``). The tree stage inserted 1,910 hold buffers (16a: 1,113).

Trial-16e to global route
=========================

The global-route stage of 16e ran on six threads.

* Global route converged after 4 extra iterations with no overflow. Usage: M2 34.9%, M3 48.8%, M4 30.1%, M5 32.7%,
  M6 24.7%, M7 10.1%.
* The stage's setup repair ended at +65.0 ps at SS (margin 70), its hold repair at +10.0 ps at FF. After the
  flow's own slew and hold pass (``flow/grt_post.tcl``) the estimate read setup +60.15 ps and hold +10.01 ps.
* Design area 25,438 um2 after global route (trial-15 25,751 after the tree).

Trial-16e to GDS
================

The detailed route ran on fifteen threads and the final stage on eight, in the same clone (``make do-5_2_route``
and the steps after it, ``do-finish``).

* Detailed route: 41,450 violations after the first pass, then 8,294, 6,676, 608, 164, 30, 23, 1 and 0, in 2 hours 4
  minutes (peak memory 36.3 GB). Wire length 890,465 um (route-13: 758,831 um).
* Final stage: design area 25,439 um2 (picture of the final database: ``runs/trial_16_final.png``). The flow's own extraction read worst setup +1.42 ps and hold -0.12 ps at FF on
  the scan-input hop from ``scan_in[4]`` to ``u_cache_b.u_line_buf.g_rows[0].row_q[3][118]/SI``.

Sign-off of the base variant (signoff-t16e)
-------------------------------------------

``signoff run signoff/l1c_pair.toml -D variant=base --only parasitics,slack,clocks,electrical,corners`` on the
trial's final database (the other checks were not run):

* parasitics, electrical and corners pass.
* slack: setup met at every corner, worst +1.4 ps at SS (TT +187.6 ps, FF +237.6 ps on the function mode's worst
  paths); hold at SS +13.6 ps, at TT +8.2 ps, and at FF -2.6 ps on one of 27,728 endpoints, the ``scan_in[4]`` hop
  above, in both modes. The check reads it as open against the pending row of signoff-r13's hold miss.
* clocks: 16 of 17 items pass. The one failure is signoff-r13's pending row for clock slew at TT, under which nothing
  fails any more; the row is removed from ``signoff/pending`` (the tree stage's far-register groups, 10e8792, were
  in this trial's tree).
* The run reads SIGNOFF FAIL (3 passed, clocks failed, slack open); setup +1.422 ps and hold -2.623 ps are its
  printed figures.

ECO stage on trial-16e
----------------------

``make -f flow/flow.mk eco ECO_SOURCE=base FLOW_VARIANT=eco ROUTE_CORES=8`` in the same clone, from 15:03.

* ``flow/eco.tcl`` on the routed extraction: setup +1.4 ps at SS and hold -2.1 ps at FF before it; four Vt swaps took
  setup to +5.2 ps; a repeater for one net of 148 um (slew 306.0 ps at ``place14228/A``, over the 304 ps start); six
  hold buffers, two of them in series on the ``scan_in[4]`` hop (-2.1 ps, then -0.4 ps) and four on hops between 4.1
  and 4.4 ps; its estimate after the edits read setup +5.2 ps and hold +6.3 ps, with 13 nets to route again.
* ``flow/eco_apply.tcl``: the detailed route stopped with DRT-1231 on the scan-enable pin of
  ``u_cache_b.u_pipe.t_address[25]`` and then on that of ``u_cache_a.u_line_buf.wdata[69]``, flops away from the
  new cells whose nets the edits did not touch (route-13's ECO route had stopped three times the same way). The
  stage routed each net again and restarted; its third attempt was in its first pass at 16:03, when this record was
  written, so the stage's result is not known.

ECO route with the scan-enable nets routed again (eco-t3)
---------------------------------------------------------

The ECO stage's apply step alone (``flow/eco_apply.tcl`` of the commit that adds the scan-enable step, run through
the flow's ``run`` target with ``FLOW_VARIANT=eco2`` and seven threads), on trial-16e's ECO inputs above (the same
swaps and seven edits), from 17:13, beside route-14's placement and tree stages.

* Cause of the stops, read in trial-16e's routed database (``scripts/access_joints.py``): the scan-enable pin of
  SDFHx1 has a 1 um M2 shape, with M1 access at both ends, and the flow's route joins it anywhere along that shape.
  Both pins that stopped the route were joined by an M2 wire at the end away from their preferred access point
  (1,116 nm from it). Of 272,145 joined pins, 4,740 were joined more than 800 nm from their preferred access point,
  4,367 of them scan-enable pins, on 760 nets. In the router's source (``FlexDRWorker::initNet_term``), DRT-1231 is
  raised when a pin that a box's wires join has none of its access points inside the box.
* The step took the wires off the 409 nets that reach a scan-enable pin (12,616 pins), besides the 13 nets of the
  edits, before its first attempt.
* No DRT-1231 stop. Violations after each pass: 8,151, 977, 503, 81, 18 and 18; the run was killed by the kernel's
  out-of-memory handler (33.1 GB resident) in its seventh pass, the first on stubborn tiles, when route-14's
  detailed route had started beside it. Whether it would have ended at zero is not known.
* Wire length after the sixth pass 890,433 um, against 890,465 um before the ECO stage.
