Route-3 and route-4: the clock tree and the global route
========================================================

Both runs start from the place-3 database (commit 7522606, ``LINE_BUFFERS`` 2, flow variant p3) and run on eight
threads.

Route-3
-------

Route-3 used the clock settings of route-1: the builder's tree of BUFx12 from the ``clk`` pin, with the macro clock pins
taken off before it and hung on the register tree after it. The post hook read flop arrivals of 409 to 517 ps. Setup
repair ended met, but hold repair found 4,096 failing endpoints and stopped with one left:

.. code-block:: text

   [INFO RSZ-0046] Found 4096 endpoints with hold violations.
       final |       0 |      21 |            0 |    +1.9% | -60.940 | -271.330 | u_cache_a.u_state.set_plru[7][0]$_SDFFCE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path behind it is a scan connection from ``u_cache_a.u_pipe.t_address[6]``, whose gated branch reaches the flop at
406 ps, to a state flop on an ungated branch at 511 ps at SS. The gated branches are shallow and the ungated ones
carry 13 buffers, because the builder pads them to the gates' latency. Global routing then ran 108 extra iterations and
dropped the non-default rule of three clock nets without clearing its overflow, and the run was stopped.

Changes
-------

A study of the tree on the same database (tree only, no repair) found where the time goes:

* the port's BUFx2 driving the wire to the root of the tree, 63 to 67 ps, and the root's slow input, 53 ps;
* the wrapper's ICGx1, 33 to 98 ps driving its subtree, which the builder makes up on the ungated branches with up to
  three delay buffers;
* ten or more levels of BUFx12 on the ungated branches, the upper ones driving branches that cross both arms.

The flow now puts a BUFx12 beside the ``clk`` pin, swaps every clock gate to ICGx4 before the tree, and builds the tree
of BUFx16f. With all three the study read 286 to 393 ps at SS, where the old tree read 409 to 517.

Two later trials on the same database, each on top of the flow's settings, did not change the picture: the builder's
``-balance_levels`` gave the same tree (286 to 393 ps), and leaf clusters of 40 sinks within 50 um took one level off the
ungated branches (277 to 383 ps, spread 106 ps). Neither is in the flow.

A short global route of route-4's clock-tree database with the horizontal layers at 15% in reserve (the platform's
25% for the others) left two overflowing edges, both in horizontal congestion beside the M5 supply strap at
x = 164.0 um, at y = 24.5 and 34.8 um. Route-1's overflow had stood beside the straps at x = 142.4 and 153.2 um. The
strap's via stacks take M2 and M4 tracks there. The horizontal layers now keep 15% in reserve in the global route.

Route-4
-------

The post hook read flop arrivals of 310 to 372 ps at SS, and the 32 macro clock pins landed between 286 and 322 ps,
within 20 ps of their targets. Repair after the tree met setup (+0.3 ps) and hold (+10 ps margin) with 2,843 hold
buffers.

Global routing converged after 9 extra iterations with no overflow, 23.6% of the resources used and no layer over 37%.
After repair at global route:

.. code-block:: text

   setup WNS -16.4 ps, TNS -0.08 ns
   hold  WNS  -3.2 ps, one endpoint (u_cache_a.u_pipe.g_row[1].data_q[69]$_DFF_P_/SI), RSZ-0064

Detailed routing started with timing nearly met and no overflow.

Checks on the global-route database
-----------------------------------

Detailed routing was slow to converge (29,009 violations after its first pass, at 28 GB on eight threads), so the
checks that need no routed wires were run on the global-route database, copied as the final database of a scratch
variant. The parasitic and timing checks could not run there, because the extraction found no routed net.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  grid         6 of 7 items passed
           fail pins: 20572 supply pins are on no net of their kind (global_connect ties cells that were added late)

Structure, equiv and crossings first failed on 174 constant outputs and 28 unread inputs that the interface document
names, on the scan that the flow inserts after synthesis, and on the ring's request and acknowledge handshake. Each
is now listed in the sign-off configuration with its reason. The grid failure is the late cells of the tree and the
repair. The flow's final report runs ``global_connect`` before it writes the final database, so it should clear there,
which no run has shown yet.

The clock table on the same database, with wires estimated from placement at the platform's mean resistance:

.. code-block:: text

   clock table SS: skew 125.9 ps (limit 80), insertion 464.7 ps (limit 350), 32 macro clock pins, 10899 flops
   clock table FF: skew 119.9 ps (limit 80), insertion 339.2 ps (limit 350), 32 macro clock pins, 10899 flops

These are estimates. The post hook, with clock wires estimated on M5, read 310 to 372 ps at the flops and 286 to
322 ps at the macro clock pins. Both miss the limits, and both stand in ``signoff/pending``.

Detailed route
--------------

The first detailed route ran on eight threads and was stopped with the session after its third pass. It was run again
from the same global route on twelve threads, at the flow of c3c5834, and gave the same counts pass for pass, so the
router's result did not depend on the thread count here:

.. code-block:: text

   pass       0      1      2    3    4   5   6   7   8   9  10  11
   markers  29009  5661  4281  420  155  55  21  16  16  16   1   0
   minutes    34     47     27   15    5   4  13  10   3  14   0   2

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   5_2_route   10865 s   30318 MB

The run took 3 hours 1 minute at 30 GB. The first three passes reworked most of the die, and the markers that stayed
after them were in a few tiles.

Where the router worked hardest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A map of cell area in 5 um bins of the global-route database found 30 bins above 80% and six at 95 to 100%, all at
the bottom of the joint (x 40 to 85 um, y 0 to 35 um), against 50 to 70% in most of the die. The area of 35 by 35 um
holds the lockstep delay lines and cache A's line-buffer rows, and 1,707 hold buffers. Tracing every hold buffer to
the pin it serves:

.. code-block:: text

   hold buffers                      8486
   on scan hops within one gate       412   (6,879 hops)
   on scan hops between two gates    6809   (4,063 hops)
   on functional paths               1265

The chains had been ordered by placement alone, so about every third shift hop joined flops on two different clock
gates, whose branches of the tree differ by tens of picoseconds, and hold repair padded each such hop. The chains now
run through one gate's flops at a time (commit 3a6b17b). Restitched so, route-4's placement has 32 hops between gates.
The first placement with it (place-4) lost 32 ps on a set-index flop whose next stage lay 93 um away, because the shift
wire loaded its functional output, so a shift hop longer than 10 um is now driven by its own buffer. Both changes start
with the next full run. Route-4 itself keeps its 8,486 hold buffers.

Final report and GDS
~~~~~~~~~~~~~~~~~~~~

The stock final report stopped after writing the final database:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The polygon floorplan marks the notch's 30 obstructions as system reserved, and the report deletes every obstruction
before it writes the DEF. The pre-report hook now clears that mark (commit c3c5834), and the report and GDS followed.
The flow's own drop analysis in that report, at SS with its own power estimate of 119 mW, read 13.4% worst-case on VDD
and 31.6% on VSS, with averages of 9.8 and 11.8 mV. The sign-off run's drop analysis is the one that counts (see
``signoff_r4.rst``).
