ECO-4: the ECO stage with routing, on route-9's database
=========================================================

Route-9's sign-off (signoff-r9, ``runs/route_r9.rst``) left three misses that no Vt swap can mend: hold at FF on one
scan-input hop whose two buffers were RVT already, signal slew on the net of one AXI read-data port buffer, and clock
slew at TT on two register clock pins. Each needs a new cell, so the ECO stage now adds cells and routes them on the
routed database. Every run below took route-9's routed base database (sha1 95632172cc98, built from b803882, whose
flow differs from the commits here only in the ECO stage, its target in ``flow/flow.mk``, comments in
``flow/config.mk`` and a probe script) in route-9's checkout,
at twelve threads.

Causes read on signoff-r9's extraction
--------------------------------------

* Clock slew: ``u_cache_a.u_pipe.d_slice_select[31]/CLK`` read 104.6 ps at TT where the other four pins of its leaf
  net read 17.8 to 33.8 ps. The leaf buffer stands at (112.9, 45.2) um beside cache A's data macro of way 0 and the
  register at (126.8, 30.4) um below it, and the router took the wire down to the bottom edge and back, about 100 um
  of M2 and M3 for a distance of 29 um. The second pin over the limit, ``u_ring.command_data[24]`` (60.8 ps at TT),
  shares a ring-clock repeater from the tree stage's sink step with the reset synchroniser's first stage, 90 and 48 um
  away on either side of it.
* Signal slew: the port buffer of ``axi_a_rdata[45]`` at (188.4, 1.2) um drives two flops at x = 45 and 76 um over
  143 um of wire with no repeater (328.8 ps at TT).
* Hold: the scan-input hop ``scan_in[8]`` to ``u_cache_b.u_line_buf.g_rows[1].row_q[0][26]/SI``, -3.6 ps at FF in
  sign-off and -2.0 ps in the ECO stage's own session.

The stage
---------

``flow/eco.tcl`` (analysis, on a new extraction of a copy of the routed database, as before) makes the Vt swaps, then
chooses the edits that add cells and records each as a call of a procedure of ``flow/eco_lib.tcl`` in
``6_0_eco_edits.tcl``:

* Each register clock pin over ``ECO_CLOCK_SLEW_TARGET`` (50 ps at SS) gets a copy of its leaf buffer beside it, fed
  from the leaf's own input net. A leaf left with no load goes, with its net.
* Each net with an input pin over ``ECO_SLEW_TARGET`` (272 ps at SS) gets a repeater half way between its driver and
  the loads that lie more than half the furthest load's distance away, and the repeater drives those loads.
* Each endpoint under 5 ps of hold at FF gets an RVT BUFx2 beside it, where its setup slack at SS is at least 30 ps,
  in up to three rounds.

``flow/eco_apply.tcl`` makes the swaps and the same calls on a fresh copy of the routed database, removes the fill,
locks every cell that was there before while detailed placement legalizes the new ones, destroys the wires of every
net whose pins changed, routes them with the incremental global router and detailed routing, and places the fill
again. Where detailed routing stops on DRT-1231 (a pin without an access point), the net of that pin loses its wires
too and the route starts again, up to five times. ``flow/eco_check.tcl`` reads the result on a new extraction and
stops the stage where a check is missed and worse than before the stage. Given a record of 0 ps before the stage, it
refused route-9's Vt-swap database (hold at FF -2.0 ps), which is the bad input that it was seen to fail on.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage as of
     - Edits
     - Detailed route
   * - ecox-1
     - 8702f68 (hold target 10 ps, the stock margin)
     - 3 clock buffers, 5 repeaters, 139 hold buffers (127 endpoints under 10 ps, 9 and 3 more in rounds two and
       three); 279 nets to route; detailed placement moved the new cells 3.2 um at most
     - attempt 1 stopped on DRT-1231 at 20% of its first pass (``fill_beat_data[23]/SE``, net not touched); attempt 2:
       1,048 violations after its first pass, 448 after the second, then DRT-1231 in the third
       (``walk_rows[2][60]/SI``, net not touched); stopped by hand in attempt 3
   * - ecox-2
     - 0eee9df (hold target 5 ps)
     - 3 clock buffers, 5 repeaters, 17 hold buffers; 36 nets
     - the same two DRT-1231 stops on the same pins; 805 violations after the first pass; stopped by hand
   * - eco (first ``make signoff``)
     - e39f552
     - stopped in the analysis: the clock edit removed the ring-clock repeater while the synchroniser still hung on it
       (clock pins were not counted as loads), fixed in 6356a80
     - -
   * - eco (second ``make signoff``)
     - 6356a80
     - 3 clock buffers (one repeater removed), 5 repeaters, 17 hold buffers; 35 nets
     - the same two DRT-1231 stops, then attempt 3: 1,199 / 783 / 768 / 401 violations, then 388 for 60 passes; the
       stage stopped on them (27 minutes for attempt 3) and ``make signoff`` fell back to the base variant, whose
       sign-off run was stopped by hand
   * - eco (third ``make signoff``, signoff-r9e)
     - dab01e6 (the tree's non-default rule taken off before the route)
     - the same 25 cells and 35 nets
     - attempt 1 stopped on DRT-1231 on the same pin; attempt 2: 397 / 38 / 14 / 1 / 1 / 0 violations in 16.4
       minutes at a peak of 33.0 GB; no second DRT-1231

Why the detailed route stopped
------------------------------

DRT-1231 names a pin that has no access point, and in both stops the pin's net had not been touched. A probe ran the
router's own ``pin_access`` on route-9's Vt-swap ECO database (550 s at three threads): every one of the 248,018
signal pins of standard cells had a preferred access point, so the pins cannot be found before routing. The stage
therefore destroys the named net's wires and routes again, as ``signoff help closing`` describes; each stop costs the
passes before it.

The 388 violations that would not go were read in the router's report (``6_0_eco_route_drc.rpt`` of the second
``make signoff``): 357 metal spacing, 15 end-of-line keep-out, 12 shorts, 4 others; 348 of them involve clock nets,
mostly the tree's root nets beside the VDD and VSS rails on M1 and M2, and 30 involve the ECO's own nets. The root
nets carry the tree stage's non-default rule (double spacing), and the router read their routed wires against it,
though the flow's own detailed route had left 0 violations. With the rule taken off the nets for the ECO route (the
wires keep the default rules, which sign-off's deck checks), the route closed in six passes, and the second DRT-1231
did not come: its net had been torn up to mend those violations.

Result of the third ``make signoff`` (signoff-r9e)
--------------------------------------------------

``make signoff`` at dab01e6 in route-9's checkout: make found the base variant up to date (its database still sha1
95632172cc98; only the GDS merge ran again), the ECO stage took about 37 minutes (by its log files: analysis 3.5, edits and routing 25, check 2, final report and GDS 6), and the stage's check read, on its
new extraction:

.. code-block:: text

   eco_check: setup at slow -1.3 ps, -43.2 ps before the stage
   eco_check: hold at slow 21.7 ps, 20.9 ps before the stage
   eco_check: setup at fast 245.7 ps, 246.7 ps before the stage
   eco_check: hold at fast 1.2 ps, -2.0 ps before the stage

Sign-off (``signoff run ... -D variant=eco -j 12 --record``, about 27 minutes, the rtl check 1,617 s of it) read
SIGNOFF FAIL, 25 passed; failed: clocks and electrical, each only on its stale pending row ("nothing fails under the
pending row"); open: slack, with one endpoint:

.. code-block:: text

   setup func SS -1.25 ps, 1 of 26,962 endpoints: u_cache_a.u_pipe.d_slice_select[3]/QN to
                u_cache_a.u_pipe.g_row[0].data_q[55]/D; TT +189.2 ps, FF +245.2 ps; shift +1,018.6 ps at SS
   hold   func and shift SS +21.8 ps, TT +12.5 ps, FF +1.2 ps
   clock slew at TT 38.6 ps (limit 60 ps), 0 of 12,205 pins over
   signal slew 270.5 ps at SS, 257.2 ps at TT, 257.7 ps at FF (limit 320 ps), 0 pins over
   port skew within limits; crossings pass (the hold buffer between the ring reset synchroniser's stages included)
   ir VDD 1.18%, VSS 1.31%; drc, lvs, routing, gatesim, rtl, goals pass

The own checks on the same database: clock table skew 71.6 ps and insertion 297.5 ps at SS, 60.7 ps and 213.8 ps at
FF; 69,992 standard cells (10,497.1 um2); SLVT 12.16% (8,510); utilization over the L 58.1%. Its cell-share script
counted 2,159 hold buffers (1.50%): it did not yet count the stage's own ``eco_hold_<N>``; counted with them (60a29e4)
the same database holds 2,176 (1.51%).

The setup miss comes from the clock edit. The copy of the D-stage leaf buffer (a BUFx16f fed from the root net of
cache A's ``d_clk`` with about 60 um of new wire) loads that root net: the root buffer now drives 42.2 fF, and the
launch clock of the slice selects, which start the worst paths of the design, came later. The analysis session cannot
see that, since its new nets carry no parasitics until they are routed.

Vt swaps after routing
----------------------

The stage now chooses Vt swaps again after routing, in ``flow/eco_check.tcl`` on the routed extraction, and
``flow/eco_final.tcl`` makes them (ae06c2e). A first trial on signoff-r9e's database (variant ``ecof``) moved 12
cells, the launching SDFHx1 of ``d_slice_select[3]`` among them, and read setup at SS -1,212.7 ps; with registers
left out of the swaps the same rounds moved the other 11 and read:

.. code-block:: text

   eco_check: round 1, 11 cells swapped
   eco: final  slow setup  worst      5.3 ps  total        0.0 ps
   eco: final  fast hold   worst      1.2 ps  total        0.0 ps

The ecof database was not signed off; signoff-r9f below signs off the same stage run by ``make signoff``.

The picture of signoff-r9e's database is ``runs/route_r9e.png`` (``scripts/layout_image.py`` on the ECO variant's
final database); it differs from route-9's only by the 25 new cells.

Result of the fourth ``make signoff`` (signoff-r9f)
---------------------------------------------------

``make signoff SIGNOFF_VARIANT=eco2`` at ae06c2e in route-9's checkout, from 04:38 to about 05:45. Make again found the
base variant up to date (sha1 95632172cc98) and ran only its GDS merge. Before the sign-off step the pending list of
that checkout was emptied in its working tree, so that rows with no miss under them would not fail; main's list is
empty as committed. The ECO stage took 33 minutes by its log files (analysis 3.5, edits and routing 22 with the same
one DRT-1231 restart and the same 397 / 38 / 14 / 1 / 1 / 0 passes, check with its swaps 2, final report and GDS 5);
it made the same 53 swaps and 25 cells as signoff-r9e, and after routing the same 11 swaps as the ecof trial:

.. code-block:: text

   eco_check: setup at slow 5.3 ps, -43.2 ps before the stage
   eco_check: hold at slow 21.7 ps, 20.9 ps before the stage
   eco_check: setup at fast 245.7 ps, 246.7 ps before the stage
   eco_check: hold at fast 1.2 ps, -2.0 ps before the stage
   eco_final: 11 Vt swaps

Sign-off (``signoff run ... -D variant=eco2 -j 12 --record``, about 26 minutes, rtl 1,494 s of it) read:

.. code-block:: text

   SIGNOFF PASS l1c_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  func SS +5.3 ps (u_cache_a.g_way[2].u_data.u_macro/rd_out[125] to g_row[0].data_q[80]), TT +189.2 ps,
          FF +245.2 ps; shift SS +1,018.6 ps, TT +1,095.4 ps, FF +1,137.0 ps
   hold   func and shift SS +21.8 ps, TT +12.5 ps, FF +1.2 ps (t_wdata[38] to d_wdata[38])
   clock slew at TT 38.6 ps, 0 of 12,205 pins over; sign-off's clock_skew 61.0 ps; port skew within limits
   signal slew 270.5 ps at SS, 257.2 ps at TT, 257.7 ps at FF, 0 pins over
   ir     VDD 1.18% (8.27 mV), VSS 1.31% (9.17 mV)
   drc    0 violations beyond the stock rule classes; lvs, routing, crossings, gatesim, rtl, goals pass
   power  125.38 mW; wire 812,600 um; 69,992 placed cells (10,497.1 um2)

The own checks in the same ``make signoff``: clock table skew 71.6 ps and insertion 297.5 ps at SS, 60.7 ps and
213.8 ps at FF (both within 80 and 350 ps); SLVT 12.17% (8,517); utilization over the L 58.1%; hold buffers 1.50%
(2,159) as that checkout's script counts them, 1.51% (2,176) with the ECO's own 17 counted by the script of 60a29e4
run by hand on the same database. The scan-shift simulation passed on all 17 chains (959 shift cycles) and the
four-state simulation passed. The figures are in ``runs/signoff.csv``.

What this run is not
--------------------

It is not one ``make signoff`` from a clean checkout of a single commit: the base database was route-9's, built at
b803882, whose base-flow inputs equal ae06c2e's (``git diff b803882 ae06c2e`` changes only the ECO stage's scripts, its
target in ``flow/flow.mk``, comments in ``flow/config.mk`` and a probe script), and the checkout was moved between commits while the earlier
``make signoff`` of dab01e6 was finishing its views. The clean run takes about 2 h 15 min to the base database and
35 minutes for the ECO stage at these thread counts, plus sign-off.

Since signoff-r9f, the swap margins are set once in ``flow/eco_lib.tcl`` in place of a copy in each of ``eco.tcl``
and ``eco_check.tcl``, with the same values; that form of the stage has only been sourced, not run on a database.

Route-10 (``runs/release_1_0.rst``), one ``make signoff`` from a clean checkout of 24834e8, is that form's first run:
it wrote the same swap lists, the same edit list and the same final DEF and netlist as signoff-r9f, with the same
DRT-1231 restart, and its sign-off (signoff-r10) reads the same figures.
