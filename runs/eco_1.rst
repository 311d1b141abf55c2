ECO-1: timing repair on route-4's routed database
=================================================

The ECO stage (``flow/eco.tcl``) repairs a routed database in place. We ran it on route-4's final database, copied
into a build as variant ``base``, with ``make eco ECO_SOURCE=base FLOW_VARIANT=eco ROUTE_CORES=4 FLOW_CORES=4``. Route-4
was built at an older commit (RTL 7522606), which does not matter to the ECO.

Why the stage stopped on RSZ-0074
---------------------------------

The earlier stage ran ``global_route -start_incremental`` and ``repair_timing`` on the extracted database, and stopped
after 71 setup iterations:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 0
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12961/Y' and net 'net12954'
   at grid (111435, 58995): found route to 1 pins, expected 17

On a routed database ``repair_timing`` sets its parasitics source to detailed routing itself (its Tcl checks
``design_is_routed``). A move that rebuilds a net's buffer tree then reads the net's global route from the router, and
the incremental router holds no routes, because every net of the database is already routed. The tree reached only the
driver's own grid cell. ``-skip_buffering`` did not help, because buffer removal is a move of its own
(``UnbufferMove``) and ``place12961`` is a buffer from placement repair. A full global route first did not help either,
since the router again leaves routed nets alone.

Without the incremental router the first size change crashes instead:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

Fix
---

* Setup is repaired by sizing, Vt swaps and pin swaps alone (``-skip_buffer_removal -skip_buffering
  -skip_gate_cloning``), with the incremental router started first. These moves add no net. With detailed routing as
  its source the resizer does not estimate changed nets again, so every net keeps its extracted parasitics. A setup
  margin of 5 ps covers the rerouting of resized cells' nets.
* Hold is then repaired with buffers (``HOLD_SLACK_MARGIN``, 10 ps). Their short new nets carry no parasitics until
  the extraction at the end of the stage.
* The extraction uses the command and rules that sign-off uses. Its SPEF equals the one that ``signoff run --only
  parasitics`` wrote for the same database, except for the date line. It is now read at each corner. Read once, it left
  hold at FF 1.4 ps off sign-off's (-17.77 against -19.14 ps).
* The constraints are read again on the extraction (``constraints/func.sdc``, with the tree marked as built). The saved
  SDC holds the port budgets as the flow last counted them from the mean clock arrival, before routing, and gave -1.6 ps of hold at SS on
  ``scan_in[2]``, where sign-off reads -5.8 ps. The derates (5% on cells and nets, 10% on the macros' typical views)
  are the constraints' own and were already in the saved SDC.
* Cells that the repair left alone, or swapped in Vt only, are locked during detailed placement, so only new and
  resized cells move. A Vt swap keeps the cell's footprint and pins, so its nets keep their wires. Every other changed
  net has its wires destroyed.
* The routed database keeps every net's guides from the flow's global route. With them the router took on the whole
  design again: track assignment over all 326,881 vertical wires, and 18.5 GB and rising on four threads in its first
  pass, when we stopped it. The guides of all nets that keep their wires are now cleared before detailed routing.
* The stage stops with an error when detailed routing leaves any violation or an unrouted net, and when any command
  fails or crashes, so ``make eco`` exits non-zero.

Result
------

The stage ran three times on the same input. The first, with no setup margin, reached +0.1 ps at SS with 343 hold
buffers and stopped on ``detailed_route -bottom_routing_layer`` (DRT-0509, the option is gone; the layers are now the
block's own). The second kept every net's guides and was stopped in the router's first pass. The third, with the
guides cleared, is the one below. The second and third gave the same repair.

.. code-block:: text

   eco: before slow setup  worst    -61.5 ps  total    -5100.1 ps
   eco: before slow hold  worst     -6.0 ps  total      -13.4 ps
   eco: before fast hold  worst    -19.1 ps  total      -43.3 ps
   [INFO RSZ-0051] Resized 272 instances: 63 up, 0 up match, 0 down, 209 VT
   [INFO RSZ-0043] Swapped pins on 12 instances.
   eco: sized  slow setup  worst      5.0 ps  total        0.0 ps
   eco: repaired slow hold  worst     18.1 ps  total        0.0 ps
   eco: repaired fast hold  worst     10.0 ps  total        0.0 ps
   eco: 361 cells added, 0 removed, 54 resized, 190 Vt swaps, 0 moved
   eco: 904 nets rerouted

We read the figures of the ECO's own session, on the sign-off extraction and constraints, against route-4's
sign-off run. The setup total counts every endpoint, output ports included.

============================  ==================  ==============  =====================
Figure                        Route-4 sign-off    ECO, before     ECO, after placement
============================  ==================  ==============  =====================
Setup at SS, worst            -61.5 ps            -61.5 ps        +5.0 ps
Setup at SS, total            -5.10 ns            -5.10 ns        0
Hold at SS, worst             -5.8 ps             -6.0 ps         +18.1 ps
Hold at FF, worst             -19.1 ps            -19.1 ps        +10.0 ps
Setup at FF, worst            not read            +225.9 ps       +225.9 ps
Cells added                                                       361 hold buffers
Cells resized (net change)                                        54, and 190 Vt swaps
Router violations                                                 not reached
============================  ==================  ==============  =====================

From the start of the stage to the end of detailed placement took about 13 minutes, and the router's pin access
18 minutes more on four threads.

Detailed routing did not finish, and the ECO wrote no database. With only the changed nets' guides left, track
assignment took 5,404 vertical wires instead of 326,881, but the router's first pass still works over the whole die.
It passed 15 GB in two minutes on four threads, and we stopped it there. Route-4's own detailed route peaked at
30 GB on twelve threads, so the stage needs a slot of that size in ``make signoff`` (``ROUTE_CORES`` 12).

Not run or not judged
---------------------

* ``RSZ-0032`` counts 94 hold buffers, while the stage's own count, which compares the cell lists before and after,
  found 361 added cells. Setup repair adds none and the stage's own hold loop added none, so all 361 come from hold
  repair. The two counts are not yet compared on a written database.
* The stage uses no sign-off configuration of its own (no ``[frozen]`` table), since it repairs the flow's own
  routed database rather than a frozen design.
* The stage has not yet written a routed database, so the router's violation count, the final slack on the routed
  result and its sign-off are still to come. Whether the router leaves the unchanged nets' wires alone once their
  guides are cleared is not yet seen.
* The stop on router violations has not yet been seen to fail on a bad input. A failing command stopped the stage
  with ``make eco`` exiting 2 (DRT-0509 in the first run), and a crash of the same session through the flow's run
  target exited 139 in a trial.
