Route-5: region B at the joint, margins from the correlation, chains by clock gate
=================================================================================

Route-5 is the first full run of the current RTL (the D stage's row select in slice copies, commit df73618) with
region B's pipeline at the joint (place-7's floorplan), the grid with M7 straps (commit 5861f5d), the macro clock taps
through repeaters (7f473e6), the repair margins of the timing correlation (55b9ce9) and the scan chains ordered by
clock gate (3a6b17b). It is flow variant r5u, from synthesis to GDS on eight threads and detailed routing on twelve.
Its flow files are those of commit a3a6acb, except that global placement started before the slew margin of 35% was
added to the configuration (83a232a), so a rebuild may differ a little in global placement. The denser grid of
``grid_3.rst`` came after its floorplan and is not in it.

Placement (place-9)
-------------------

.. code-block:: text

   detailed place report_worst_slack
   worst slack max -64.19
   tns max -468.79
   setup violation count 10
   utilization over the L: 55.6%; floorplan check: clean

The ten failing endpoints start at the slice copies of the row select, whose SDFHx1 outputs drive 18 loads each with
no buffer until the repair after the tree (201.5 ps on one). Place-7, with one select register, missed by 5.2 ps.

Clock tree
----------

The post hook's taps landed the 32 macro clock pins within 7 ps of their targets (59 tap buffers and repeaters).
Measured on the tree database with the clock wires estimated on M5, the estimate that followed route-4's extraction:

========= ============================= ========================= ======= =========
Corner    Flops (earliest / p50 / latest) Macro clock pins          Skew    Insertion
========= ============================= ========================= ======= =========
SS        276.9 / 304.8 / 333.1 ps      257.0 to 269.8 ps         76.1 ps 333.1 ps
FF        169.3 / 191.4 / 213.2 ps      159.4 to 173.1 ps         53.8 ps 213.2 ps
========= ============================= ========================= ======= =========

Both are within the limits of 80 and 350 ps, but not with the margin that the plan aimed at (65 and 320 ps at SS). The
repair after the tree, with its setup margin of 50 ps, met setup with 18 buffers and 203 resized cells, and hold at a
margin of 10 ps with 1,390 hold buffers (route-4: 2,843).

Global route
------------

Global routing closed with no overflow and 24.4% of the resources used. The first run kept a hold margin of 20 ps,
which found 8,787 endpoints under target and inserted about one buffer per endpoint (1,295 after 1,180 iterations, the
worst at +12.2 ps). It was stopped, and the margin went back to 10 ps (a3a6acb), leaving the extraction's last few
endpoints to the ECO stage. The second run:

.. code-block:: text

   repair_timing -setup_margin 70 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 395 endpoints with hold violations.
   hold-only pass of grt_post.tcl: Inserted 3 hold buffers.
   worst slack min 10.00
   worst slack max 55.02

=============================== ============= =============
Figure at global route          route-4       route-5
=============================== ============= =============
setup WNS (flow's estimate)     -16.4 ps      +55.0 ps
hold WNS                        -3.2 ps       +10.0 ps
overflow                        0             0
hold buffers                    8,486 (final) 1,787 (1.27% of cell area)
SLVT cells                      -             9.27%
standard cells                  -             68,100
=============================== ============= =============

Stage times on eight threads: synthesis 7.3 min, floorplan 4.3 min, global placement 12.1 min (with the scan stitch),
resize and detailed placement 9.3 min, clock tree 13.2 min (the hook 6.4 of it), global route 36.5 min (pin access
9.1, setup repair 11.0).

Detailed route
--------------

Detailed routing started on twelve threads beside other runs. Its first pass left 26,468 violations (route-4: 29,009)
after 38.8 minutes, almost all on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26468.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       59    705      0    779      0    434      0     87      0     24      0      1
   Recheck             26   3938      0   2599      0    700      0    129      0     16      0      0
   Short                0   2958    123    839     19    412     30    107      6    106      0      7
   eolKeepOut           0   7440      0   1333      0    846      0     81      0     15      0      3

So the hold buffers were not what made route-4's detailed route slow: route-5 has a fifth of them and starts with
nearly as many violations. The global route loads the lower layers and leaves the upper ones nearly empty:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              839033        249121           29.69%
   M3             1017393        386829           38.02%
   M4              867298        236726           27.29%
   M5              892362        179044           20.06%
   M6              843931        171546           20.33%
   M7              748517         49879            6.66%

The horizontal layers keep only 15% of their tracks in reserve in the global route (set after route-1's overflow
beside the M5 straps), so M2 is filled to what its pins allow, and the detailed router then meets the cells' pins and
the rails there. The next run gives M2 and M3 more reserve, so that the global route lifts wires to M4 to M7, and is
judged on the first pass of the detailed route.

The second grid at global route (variant r6)
--------------------------------------------

The denser grid of ``grid_3.rst`` was taken through global route on route-5's synthesis (variant r6, commit e0d9534,
six threads). It costs routing resources on M3, M5, M6 and M7, and its global route still closed:

=============================== ================== ==================
Figure at global route          route-5            r6
=============================== ================== ==================
overflow                        0                  0
resources used                  24.4%              26.1%
M3 resources and usage          1,017,393, 38.0%   918,550, 40.9%
setup WNS (flow's estimate)     +55.0 ps           +67.6 ps
hold WNS                        +10.0 ps           +10.0 ps
hold buffers                    1,787              1,986
placement WNS, ideal clocks     -64.2 ps           -62.1 ps
=============================== ================== ==================

It was not routed in detail, since two detailed routes do not fit in the machine's memory side by side.
