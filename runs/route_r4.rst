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

Detailed routing ran on eight threads and was still running when this record was committed. Each pass
over the die took about 35 minutes at 28 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29009.      (pass 0)
   [INFO DRT-0199]   Number of violations = 5661.       (pass 1)
   [INFO DRT-0199]   Number of violations = 4281.       (pass 2)

The third pass removed only a quarter of the violations left by the second. Where they stand was not read, because the
router writes its report of them every fifth pass, and that was not reached. No routed database, GDS or whole sign-off run exists yet. The
next run should first read where the violations stand, then route from this global route with more threads, and the
ECO stage and the whole sign-off follow it.
