Power grid with M7 straps
=========================

Route-4's sign-off run (signoff-r4) read a static drop of 13.2% (92 mV) on VDD and 31.3% (219 mV) on VSS, both at cache
A's tag macros, and its DRC found M6.W.2 and V7.M7.EN.1 at the via stacks from M5 to the M8 straps. The M6 straps reached
the mesh only through those stacks, and where a macro column cuts the M5 straps, few stacks were left.

The grid now has vertical M7 straps of 0.544 um, one pair under every second M9 pair (pitch 21.6 um), joined to every
M6 strap they cross (V6 cuts spread to a pitch of 0.078 um) and to the M8 straps above. The stacks from M5 to M8 are
gone. M8 and M9 carry no signals, so their pitch went from 21.6 to 10.8 um at no cost in routing.

Estimate
--------

Neither figure below is a sign-off figure. ``scripts/grid_drop.tcl`` loads a placed database, rebuilds the grid from
``flow/pdn.tcl`` if asked, runs check_power_grid on both nets and the flow's analyze_power_grid with every M9 strap
of the net as a source (the block pins). Cell power comes from STA at TT with default activity on the placed
netlist (60.96 mW, no clock tree and no hold buffers), scaled by 1.435 so that cells and macros together draw the
123.5 mW of signoff-r4's power check, with each macro at its figure from the requirements (36 mW for all 24). M8 and M9
get the extraction rules' resistance. The database is place-6's (3_place.odb, variant p6), copied into variant g0.

The old grid on that database gives nearly route-4's picture, so the figures compare:

.. code-block:: text

   old grid   VDD  Worstcase IR drop: 9.74e-02 V  at (235.9, 44.5) u_cache_a.g_way[3].u_tag.u_macro
              VSS  Worstcase IR drop: 2.35e-01 V  at (235.9, 53.1) u_cache_a.g_way[1].u_tag.u_macro
   new grid   VDD  Worstcase IR drop: 6.72e-02 V  at (235.9, 53.5) u_cache_a.g_way[1].u_tag.u_macro
              VSS  Worstcase IR drop: 7.89e-02 V  at (102.9, 203.7) u_cache_b.g_way[3].u_tag.u_macro

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD mean
     - VSS mean
     - M7 tracks taken
   * - route-4 sign-off (signoff-r4, routed)
     - 92 mV (13.2%)
     - 219 mV (31.3%)
     -
     -
     - none
   * - old grid, estimate on place-6
     - 97.4 mV (13.9%)
     - 235.0 mV (33.6%)
     - 21.6 mV
     - 24.0 mV
     - none
   * - M7 0.544 um at 21.6 um, mesh at 21.6 um
     - 74.0 mV (10.6%)
     - 95.9 mV (13.7%)
     - 14.9 mV
     - 13.1 mV
     - 6.5%
   * - M7 0.544 um at 21.6 um, mesh at 10.8 um (chosen)
     - 67.2 mV (9.6%)
     - 78.9 mV (11.3%)
     - 11.4 mV
     - 9.8 mV
     - 6.5%
   * - M7 0.288 um at 10.8 um, mesh at 10.8 um
     - 58.7 mV (8.4%)
     - 56.5 mV (8.1%)
     - 10.5 mV
     - 7.6 mV
     - 8.3%

A strap of 0.544 um with the wide-metal spacing of 0.072 um keeps signals off 11 M7 tracks, so one pair in 21.6 um
takes 22 of 337 tracks. Both nets are connected on both grids (PSM-0040), and pdngen still warns once at cache A's
tag column (PDN-0195, four VDD vias between M5 and M6 at 226.5, 57.7, and PDN-0110 for VSS beside it).

The grid does not meet 2.5% (17.5 mV). Two causes remain:

* The tag macros are 6 um high, so one M6 strap of each net crosses each of them and carries the macro's current to
  the nearest M7 strap, up to 10.8 um away. The worst node on each net is a tag macro.
* The logic at the joint and below the inner corner (x 100 to 120 um, y 0 to 50 um) reads 50 to 60 mV with no pattern
  at the strap pitches, so the drop there lies in the M5 and M6 straps and the rails under a dense cell area, not in
  the mesh.

DRC
---

The floorplan stage was rebuilt with the new grid (``do-2_4_floorplan_pdn``, variant g1), written as DEF, streamed by
the flow's GDS merge, and cut down to M4 to M9 and V4 to V8. The flow's KLayout deck (asap7.lydrc) then ran on the
whole die in two minutes:

.. code-block:: text

   V4.M5.AUX.2  46024
   V5.M6.AUX.2  11576
   V6.M7.AUX.2  10080
   V7.M8.AUX.2  53361

M6.W.2, V7.M7.EN.1, V6.S.1-2-3 and every M7 rule are clean. For comparison the same deck ran on route-4's GDS cut
to cache A's tag column (x 190 to 247.3 um, y 15 to 65 um, same layers). It found M6.W.2 (13) there, and also
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, which signoff-r4 did not fail, since they fire on every via under a strap
wider than one track. V6.M7.AUX.2 is the one class that route-4's cut did not have. It fires on every V6 under the
M7 straps for the same reason. Whether sign-off counts it as a class of a stock block was not checked, and the next
full run's drc will show it.

Not run
-------

* No routing with the new grid, so the M7 track loss is counted, not routed, and the drop of the routed database with
  its clock tree, hold buffers and workload activity is not known.
* M7 0.544 um at 10.8 um did not finish. M7 0.288 um at 10.8 um drops less than the chosen grid, but 0.544 um is
  the M7 strap width already known to pass sign-off DRC, and this case was not run through the deck.
* The layers below M4 were left out of the DRC, since the grid change does not touch them.
