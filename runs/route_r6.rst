Route-6: make signoff from a clean checkout
===========================================

Route-6 is ``make signoff`` on a clean checkout of commit 5f8d355, the flow of route-5 with the denser grid of
``grid_3.rst``, built from synthesis on a machine with empty build folders (flow variant base, eight threads, detailed
routing on twelve). It is the first run of the denser grid past global route. The extra reserve on M2 and M3 that
route-5's record proposed is not in it, because the experiment that was to judge it was lost with the build folders of
the last machine, so route-6 repeats route-5's layer settings.

Placement, tree and global route
--------------------------------

Every figure up to the end of global route equals variant r6 of ``route_r5.rst``, which had the same synthesis and
flow files, so the stages repeat exactly at a fixed thread count.

.. code-block:: text

   detailed place report_worst_slack     worst slack max -62.08     tns max -425.70
   cts_post: flop arrivals 275.7 to 329.8 ps (SS, clock wires estimated on M5)
   cts_post: 32 macro clock pins, 338 taps, targets 259.8 ps, arrivals 258.8 to 266.0 ps
   repair after the tree: setup +50.3 ps, 1,467 hold buffers
   global route: worst slack max 67.64   worst slack min 10.01   overflow 0, 26.12% of resources
   global route: 517 + 2 hold buffers, 79 buffers and 346 resized cells for setup, 68,471 cells

=========================== =========
Stage (eight threads)       Time
=========================== =========
synthesis                   4.6 min
floorplan                   3.3 min
global placement            9.1 min
resize, detailed placement  8.0 min
clock tree                  11.4 min
global route                29.6 min
=========================== =========

Detailed route
--------------

The first pass on twelve threads took 36.3 minutes (peak 29.4 GB) and left 32,966 violations, a quarter more than
route-5's 26,468. The denser grid takes M3 and M5 to M7 tracks, and the increase is on M3 (metal spacing 2,803
against 779) and in the cut spacing of V3 to V6, which route-5 did not have:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32966.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    546      0    332      0     65      0     16      0
   EOL                  0      0   1553      0    515      0    297      0     27      0      6      0      2
   Metal Spacing       60      0    729      0   2803      0    538      0    179      0     36      0      9
   Recheck             23      0   4386      0   3020      0    896      0    237      0     83      0      5
   Short                0      2   3322    138    750     57    652     67    186     21    202     10      5
   eolKeepOut           0      0   7998      0   1582      0   1474      0    110      0     21      0      6

The router then converged in seven more passes, with no violation left after 2 hours 43 minutes (peak 32.7 GB):

=========== ============ =========== ===========
Pass        Violations   Time (min)  Work
=========== ============ =========== ===========
0           32,966       36.3        first route
1           5,685        44.6        optimization
2           4,901        38.5        optimization
3           280          23.1        optimization
4           22           4.3         optimization
5           10           1.6         guide tiles
6           10           1.2         guide tiles
7           0            13.9        stubborn tiles
=========== ============ =========== ===========

The first three passes take four fifths of the time, and their work is the metal spacing on M3 and the end-of-line
rules on M2 to M4 next to the grid's via stacks. Route-4 took about three hours with four times the hold buffers,
so the run time follows the first pass's violation count more than the cell count.

Final database
--------------

Fill, the final report (9.6 minutes) and the GDS merge followed. The ECO stage's first session extracts the routed
database with the flow's rules and reads the file at each corner, as sign-off does, so its opening lines are route-6's
timing:

.. code-block:: text

   eco: before slow setup  worst      3.9 ps  total        0.0 ps
   eco: before slow hold  worst     12.3 ps  total        0.0 ps
   eco: before fast setup  worst    227.7 ps  total        0.0 ps
   eco: before fast hold  worst      2.2 ps  total        0.0 ps

Setup at SS came out 63.7 ps below the global route's estimate of +67.6 ps, close to the repair margin of 70 ps that
the timing correlation set, so the margin carried the routed design across with 3.9 ps to spare. Hold at FF kept 2.2
ps of the 10 ps margin.

The own checks on the flow's extraction (before sign-off's own, ``make own-checks``):

.. code-block:: text

   standard cells       68471, 10279.1 um2 (fill, decap and taps left out)
   hold buffers         1986, 144.8 um2, 1.41% of standard-cell area, limit 10%
   SLVT cells           6341, 9.26% of standard cells, limit 28%
   utilization          57.6%
   skew         106.6 ps, limit 80 ps, FAIL                        (SS)
   insertion    353.2 ps at u_cache_a.u_pipe.g_row[0].check_q[14]$_DFF_P_/CLK, limit 350 ps, FAIL
   skew         86.0 ps, limit 80 ps, FAIL                         (FF)
   insertion    236.1 ps at u_cache_a.u_pipe.g_row[0].check_q[14]$_DFF_P_/CLK, limit 350 ps, pass

Clock tree after routing
------------------------

The tree's estimate at placement, with the clock wires on M5, gave flops from 275.7 to 329.8 ps and macro clock pins
from 258.8 to 266.0 ps at SS, that is 71.0 ps of skew and 329.8 ps of insertion. The extraction gives flops from
278.5 to 353.2 ps and macro clock pins from 246.6 to 289.5 ps. The flops' spread grew from 54 to 75 ps, and the
macro pins spread over 43 ps where the taps had aimed them within 7 ps.

The clock nets of the routed database, summed by layer from its DEF (``USE CLOCK`` nets):

====== =============== ===========
Layer  Clock wire (um) Share
====== =============== ===========
M2     8,857           26%
M3     9,430           28%
M4     6,861           20%
M5     5,972           18%
M6     1,292           4%
M7     647             2%
====== =============== ===========

Only a quarter of the clock wire lies on M5 and above, while the tree was built and its macro taps were aimed with
every clock wire estimated on M5. The platform routes clock nets from M4 up in the global route, but the leaf nets and
the taps' short nets run on M2 and M3, whose resistance per micron in the platform's RC table is 1.9 (M3) and 2.4 (M2)
times M5's, and the longer leaf nets gain the most delay. The next attempt is to hold the clock nets above M4 in both
routers, and to estimate the leaf nets with the lower layers' resistance when the tree is built, so that the taps are
aimed on the wires that the router will give them.

ECO stage
---------

The ECO stage repaired the extracted database before routing it: two Vt swaps took setup at SS to +9.0 ps, and hold
repair at a margin of 10 ps added 111 hold buffers (the stage's own count of new cells is 209), taking hold at FF to
+10.0 ps. It then destroyed the wires of the 418 nets whose pins had changed and started the detailed route. The
router's first pass again worked over the whole die (10% of it in 5.7 minutes, with all other nets' guides cleared),
which would have taken about an hour for that pass alone, so the stage was stopped 17 minutes after it started, and
``make signoff`` went on with the base variant, as it does when the stage fails. The stage has still not written a
routed database.

End of make signoff
-------------------

The sign-off run (``signoff_r6.rst``), the own checks, the scan shift and four-state simulations and the views
followed. ``make signoff`` ended after 5 hours 53 minutes with:

.. code-block:: text

   make signoff failed: eco signoff own-checks xcheck (judged variant base)

The views were written from the base variant with sign-off's extraction per corner, and ``make handoff`` copied the
abstract, both SDCs, the manifest and the clock-arrival table into ``doc/handoff``.

Not run or not judged
---------------------

* The extra M2 and M3 reserve in the global route, which route-5's record proposed, was not tried.
* The clock-layer change that this run points to has not been run.
* The ECO stage's detailed route did not finish, so no repaired variant exists.
* A sign-off run with ``--record`` on this database was started beside the ECO stage on three threads and had not
  finished when this record was written.
