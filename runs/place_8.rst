Place-8: region B's data macros upside down
===========================================

Place-8 is the flow through detailed placement on place-7's floorplan with region B's four data macros turned upside
down (R180 and MX in place of MY and R0), on the RTL with the D stage's slice copies of the row select (commit
df73618) and the grid with M7 straps (commit 5861f5d), flow variant r5, on eight threads.

An independent review of place-7's floorplan and clock plan found that B's data macros, standing upright under the top
edge, have their clock pins at their top corners, about 310 um from the clock port, further than any other sink. The
review proposed turning them upside down, which brings the clock, enable, address and write data pins to the bottom
of the macros, facing the joint, and the read data pins to the top. It estimated the cost to the D stage at 30 to
50 ps against a large margin.

Result
------

.. code-block:: text

   detailed place report_worst_slack
   worst slack max -170.16
   tns max -33879.30
   setup violation count 502

   Startpoint: u_cache_b.u_pipe.d_slice_select[15]$_DFF_P_
   Endpoint: u_cache_b.u_pipe.g_row[0].data_q[61]$_DFF_P_
     202.49 v wire14521/Y (BUFx16f_ASAP7_75t_R)
     300.57 v wire14520/Y (BUFx16f_ASAP7_75t_R)
     445.51 v _056922_/Y (AO22x1_ASAP7_75t_R)
     542.41 v place12181/Y (BUFx2_ASAP7_75t_L)
    1360.99   data arrival time
    -170.16   slack (VIOLATED)

The placer puts the way select's AND-OR gates beside the read data pins, now at the top of the macros, so the select
crosses the arm upward through two wire buffers and the selected row comes back down to the ECC logic at the joint.
That costs about 250 ps before the syndrome, and the D stage's paths through correction and store merge miss by up to
170 ps on 502 endpoints, where place-7 missed by 5.2 ps on four.

The same RTL and grid with the data macros upright (place-9, flow variant r5u, the placement of route-5) miss by
64.2 ps on ten endpoints. Its worst paths start at the slice copies of the row select, whose SDFHx1 outputs drive their
18 loads unbuffered (201.5 ps on one) until the repair after the tree.

=================================== ============= ============= =============
Figure (SS, ideal clocks)           place-7       place-8       place-9
=================================== ============= ============= =============
data macros of region B             upright       upside down   upright
WNS                                 -5.2 ps       -170.2 ps     -64.2 ps
TNS                                 -9.2 ps       -33.9 ns      -0.47 ns
failing endpoints                   4             502           10
=================================== ============= ============= =============

The data macros stay upright. The late clock of B's data macros is taken up in the clock tree instead (see Clock tree in
the specification). The tree was not built on this placement.
