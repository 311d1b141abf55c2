Place-7: cache B's pipeline at the joint
========================================

Place-7 is the flow through detailed placement on commit 9234eb1, flow variant fb1, on four threads, from the synthesis
of place-6 (commit 0d1290b). Only region B's floorplan changed. The tree was then built on a copy (flow variant
fb1tree) with the post hook's macro taps and without its timing repair, so that repair does not move the tree's
figures.

In route-4 B's T stage stood in the top band of the left arm beside its tag and check macros, while B's AXI port,
line buffers and the lockstep copies held the rest of B at the joint. Every B pipeline gate drove flops in both groups,
and the builder padded the register tree to match. Region B now has its data row under the top edge, its tag and check
macros in one band below it facing the joint, and a soft blockage over the rest of the arm, so global placement puts no
logic there. The placed database holds no flop in the left arm, and 602 buffers and gates, mostly port and repair
buffers on the core B nets in the strip left of the data row.

Clock gates of cache B's pipeline
---------------------------------

Box of the flops behind each gate, half-perimeter in um, at placement:

======================= ===== =========== =========== ===========
Gate                    Flops route-4     place-6     place-7
======================= ===== =========== =========== ===========
``u_gate_t``            180   206.0       208.9       126.3
``u_gate_d``            234   247.3       240.5       128.1
``g_row[0].u_gate_row`` 158   169.8       163.5       70.2
``g_row[1].u_gate_row`` 158   169.0       155.2       71.0
``u_gate_response``     67    157.6       144.7       46.8
``u_gate_port``         105   98.1        119.0       121.9
======================= ===== =========== =========== ===========

On place-7 every one of these flops lies below y = 118 um. The largest boxes, of ``u_gate_t`` and ``u_gate_d``, are
78 um wide and 48 to 53 um high, spread along the joint under the tag and check band.

Results
-------

.. code-block:: text

   PLACEMENT CHECK
   setup WNS -5.2 ps, TNS -9.2 ps
   u_cache_b.g_way[0]      -5.2   3  u_cache_b.g_way[0].u_data.u_macro/wd_in[127]
   u_cache_b.g_way[1]      -3.4   1  u_cache_b.g_way[1].u_data.u_macro/wd_in[127]

   SUM: flops 12053 284.8 / p50 328.9 / 364.1 (spread 79.3), macro pins 32 247.2 / 328.7, SKEW 116.9 INSERTION 364.1
   clock slew TT: worst 51.8 ps at u_ring_reset.u_first/CLK, 0 of 12179 clock pins over 60 ps

==================================== ============= ==============
Figure                               place-6       place-7
==================================== ============= ==============
WNS at SS, ideal clocks              +25.2 ps      -5.2 ps
TNS at SS, ideal clocks              0             -9.2 ps
utilization over the L               55.6%         55.6%
floorplan and placement checks       clean         clean
insertion at SS, tree alone          393.2 ps (1)  364.1 ps
skew at SS, tree alone               107.3 ps (1)  116.9 ps
flop spread at SS                    83.0 ps (1)   79.3 ps
worst clock slew, SS / FF / TT       - (2)         56.9 / 50.1 / 51.8 ps
==================================== ============= ==============

(1) The flow's tree on route-4's placement, the same measurement (M5 clock wires, one corner loaded, the tree marked
built). (2) Route-4's sign-off extraction read up to 113 ps at TT on 41 clock pins.

The four failing endpoints are the fill write data from B's line buffer to data macros 0 and 1, whose upper pins are
now about 40 um further from the joint. Timing repair after the tree has not been run on this placement.

The tree's insertion fell by 29 ps and its slew is within limits, but the skew did not fall. The latest flop is now an
ungated row of B's line buffer at the joint (364.1 ps), and the sinks are spread at both ends by macros. A's data
macros 0 and 1 arrive at 247 ps, 38 ps before the earliest flop, and B's data macros 0 and 1 at 329 ps, because their
clock pins sit at the macros' top corners under the top edge and their tap buffers are fed over about 190 um of wire
from taps at the joint.

The clock table's own placement estimate (the platform's clock wire resistance, not M5) reads more: 182.7 ps skew and
473.9 ps insertion at SS, 171.8 ps and 371.5 ps at FF, the latest sink being B's data macro 0 in both.

What was not run
----------------

- No routing, extraction or sign-off on this placement. The figures are placement estimates with the typical-only SRAM
  models.
- Hold was not repaired. Before repair the SS estimate has 75 failing hold endpoints, worst -35.8 ps.
- The FF corner of the tree was measured only by the clock table's estimate above.
