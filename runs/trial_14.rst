======================================================================
Trial-14, trial-15 and the ECO-stage and tree-stage trials on route-13
======================================================================

These runs prepared the one layout run of the current RTL. None of them is a sign-off run.

ECO stage on route-13's base database
=====================================

Route-13's ECO stage stalled at 231 detailed-routing violations. Two trials ran the stage's route again on copies of
its inputs (``6_0_eco_in.odb``, the swaps and the edits of route-13's own ECO session), in the route-13 clone, on ten
routing threads.

* eco-t1: when the route ends with violations, the wires of every signal net that a marker names are destroyed and the
  route runs again (a draft of ``flow/eco_apply.tcl``, not committed). After the same three DRT-1231 stops as
  route-13 (scan-enable pins of ``set_plru[9][1]``, ``g_row[0].data_q[15]`` and ``queue_line[0][20]``), the route
  ended at 231 violations, and after 90 nets were routed again it ended at 231 once more. Stopped by hand in its
  second repair round.
* eco-t2: the stage's route with the 12 hold buffers only, without the 20 ring-domain clock copies and the three slew
  repeaters. The same three stops, then 374, 196, 188 and 170 violations, and 170 through pass 64:
  ``eco_apply: detailed routing left 170 violations``. 124 markers lie on ``net13889``, the net of a port buffer at
  the bottom edge that drives ``u_cache_a.u_line_buf.fill_beat_data[56]`` and ``u_lockstep.stage1_rdata[56]`` about
  150 um away. Its load ``fill_beat_data[56]/D`` took ``eco_hold_0``, so the whole net lost its wires and was routed
  again through the port channel under the AXI pins, where it shorts on M4 with port nets such as ``axi_a_rdata[49]``.

.. table:: Markers at the end of the ECO route

   ====== ============ ======== ================================================================
   Run    Edits        Markers  Nets with the most markers
   ====== ============ ======== ================================================================
   r13    35           231      net13889 46, eco_slew_0_net 30, eco_slew_2_net 29, net13748 23
   eco-t1 35           231      the same 90 nets after one repair round
   eco-t2 12 (hold)    170      net13889 124, net207 20, net13267 16, net16059 16
   ====== ============ ======== ================================================================

The stall is therefore not the count of edits. A hold buffer on a load of a long net at the port edge makes the stage
route that net again in the most crowded channel of the block. The repair round was dropped. The ECO session's
extraction read the worst signal pin at 289.0 ps, as signoff-r13 did, so the slew target moved from 85% to 95% of the
320 ps limit (592f852). What remains open is how the stage buffers such a load without routing the long net again.

Tree stage on route-13's placement
==================================

cts-t2 ran the tree stage alone (``make do-cts``, four threads) on route-13's ``3_place.odb`` with the far-register
groups of 10e8792. The ring clock's far registers took 9 repeaters (4 before), the ring reset synchronizer's two
flops a repeater each beside them, fed from their leaf's input net.

.. table:: Worst register clock slew at SS on the placement estimate

   ======== ====================================== =================================
   Tree     ring_clk                               clk
   ======== ====================================== =================================
   route-13 154.3 ps at ``u_ring_reset.u_first``   30.1 ps (SRAM clock pins)
   cts-t1   64.5 ps at ``u_ring.ring_out_data[5]`` 30.1 ps
   cts-t2   32.8 ps at ``u_ring.request``          30.1 ps
   ======== ====================================== =================================

cts-t1 fed each group's repeater from the leaf net itself, which put the wire to the synchronizer's repeater on a
leaf that also drives registers 34 um away. Neither tree was routed.

Trial-14: the three-row store buffer to global route
====================================================

Trial-14 ran ``make cts`` and the global-route stage on eight threads in a clean clone of 4171edb (three-row store
buffer written back per way, before the snoop hold and the row clock-enable change).

* Synthesis: 70,403 cells and 22,893 um2 (route-13: 64,474 and 22,154). Design area after the tree 25,259 um2
  (route-13: 24,348).
* Tree stage: the repair after the tree ended at -29.7 ps of setup at SS on 4 endpoints (route-13: +50.1 ps), every
  one the enable of a store-buffer row clock gate, from a check regfile's read data through the check's beat and
  slice selects, the syndrome and ``source_fixed``. The regfile is clocked at 336.7 ps and the gate at 164.8 ps.
  6ba5174 takes the decoders off that enable.
* Global route did not converge. The congestion report read 2,014 congested gcells after 5 extra iterations, 1,360
  after 25, and 1,264 after 10 more once the router had taken the non-default rule off the clock root. Route-13
  needed 10 extra iterations and had 6 after 5. Stopped by hand.

The congested gcells lie at x 100 to 140 um and y 0 to 120 um, beside cache A's data macros, and their nets are the
per-way write-data buses ``u_cache_a.data_wdata[*]``, 512 nets where the shared bus had 128, each fed from all three
rows and the fill row. The per-way write paths that let rows of different ways drain in one cycle do not fit the
floorplan. A single shared path that writes the oldest usable row, or the next when T reads the oldest's way, meets the
rate in a cycle model of stores without merges, but not once a store merges into a row that the store two before it
left, and it failed the alternating stream in the bench (837 cycles for 400 stores, a draft not committed). The
store buffer's write path is open.

Trial-15: two write paths to global route
=========================================

Trial-15 ran the same steps in a clean clone of ab6ab57 (two write paths with the fill row as a third source of every
way's select, the snoop hold, the row clock gates' early enables).

* Synthesis: 74,437 cells and 23,267 um2. Design area after the tree 25,751 um2.
* Tree stage: the repair ended at +50.3 ps of setup at SS (its margin; route-13 +50.1 ps) and +10.0 ps of hold, so
  the row clock gates' enables no longer limit it.
* Global route did not converge either: 3,019 congested gcells after 5 extra iterations and 3,119 after 10. Stopped
  by hand. The gcells lie in the same region, x 100 to 140 um and y 0 to 120 um, and most of the nets that they name
  are now the data macros' read data ``u_cache_a.g_way[*].u_data.rdata[*]`` (2,989 mentions, against 1,226 for
  ``u_cache_a.data_wdata[*]``; in trial-14 2,379 and 1,588).

.. table:: Global route beside cache A's data macros

   ========= ========== ============================== ===============================
   Run       Commit     Congested gcells                Nets named most
   ========= ========== ============================== ===============================
   route-13  0ad1ab2    6 after 5 extra iterations,     -
                        converged after 10
   trial-14  4171edb    2,014 after 5, 1,264 after 40   write data 2,379, read data 1,588
   trial-15  ab6ab57    3,019 after 5, 3,119 after 10   read data 2,989, write data 1,226
   ========= ========== ============================== ===============================

Fewer write-data nets did not relieve the region: the three-row buffer's D-stage selects, the check read that now
ends in D and the write logic fill the channel through which the data macros' read data reach the D stage. 35b0f75
moves the fill row onto the first path ahead of the fan-out, which removes another 128 nets a way, but it has not
been routed. The region needs a placement or floorplan remedy, or a leaner buffer, before the current RTL can be laid
out.

``runs/trial_15.png`` is trial-15's placement (``scripts/layout_image.py`` on its ``3_place.odb``), drawn after the
run was stopped: cache A's pipeline and line buffers fill the lower arm under and beside its data macros, where the
congested gcells lie. No picture of trial-14 was made.

Not run: detailed routing, sign-off. The figures above are read from the runs' logs and reports.
