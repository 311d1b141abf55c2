ECO-3: the register tree in SLVT
================================

Route-6's clock table missed both limits after ECO-2: skew 94.7 ps at SS and 81.2 ps at FF against 80 ps, insertion
353.2 ps at SS against 350 ps. The tree is built from BUFx16f in LVT (``CTS_ARGS``), the first flavour of
``ASAP7_USE_VT``, and its clock gates are ICGx4 in LVT. A Vt swap keeps a cell's footprint and pins, so the ECO stage
can make it on the routed database without touching a wire, and sign-off's extraction of the layout stays valid.

Which cells (route-6, scripts in the build folder)
--------------------------------------------------

The cells were found by following the clock from port ``clk`` through buffers, inverters and clock gates. On route-6
that gives 1,722 cells of the register tree (1,062 BUFx16f, 34 ICGx4, one BUFx12 and 625 load inverters that the tree
builder adds for balance) and the SRAM clock chains of the tree stage (``clkbuf_macro_*``, 89 cells). Three sets were
swapped from LVT to SLVT on copies of route-6's databases, and the own clock table (``scripts/clock_table.tcl``) was
run on each with sign-off's extraction of route-6 (signoff-r6e):

.. code-block:: text

   set                                         cells   SS skew  SS insertion   FF skew  FF insertion
   none (route-6 after ECO-2)                      -      94.7         353.2      81.2         236.1
   leaf buffers only, SRAM chains kept           879      84.3         342.7      77.5         232.5
   register tree, SRAM chains kept             1,265      77.1         305.7      72.0         220.7
   register tree and SRAM chains               1,354      96.3         305.8      82.9         220.8

With the SRAM chains swapped too, the macro pins come 96 ps before the latest register, and the stage's offset step
cannot slow them back, since it only moves LVT to RVT. With the chains kept, the earliest sink at SS is a register of
cache B's line buffer (228.6 ps) and the latest are still the three far check-byte flops of store-buffer row 0
(305.7 ps), which the tree stage now moves (route-7 record). Without those three, the same table reads 281.2 ps as
the latest register.

The stage on route-6 (eco6s)
----------------------------

The committed stage swaps the register tree (SRAM chains kept) ahead of the SRAM clock offsets:
``make eco ECO_SOURCE=base FLOW_VARIANT=eco6s FLOW_CORES=6 ROUTE_CORES=6`` on route-6's final database, 15.3 minutes
with the final report and the GDS.

.. code-block:: text

   eco: before slow setup  worst      3.9 ps  total        0.0 ps
   eco: before fast hold  worst      2.2 ps  total        0.0 ps
   eco: 1722 cells in the register tree of clk, 1265 of them moved to SLVT
   eco: slvt   slow setup  worst      7.4 ps  total        0.0 ps
   eco: slvt   slow hold  worst     19.6 ps  total        0.0 ps
   eco: slvt   fast hold  worst      4.5 ps  total        0.0 ps
   eco: latest register 305.7 ps, 4 SRAM clock buffers slowed
   eco: 1269 Vt swaps, no cell added, moved or resized

Setup at SS gained 3.5 ps and hold gained at both corners; the paths behind these changes were not read. The setup
repair by Vt swaps then had nothing to do at its margin of 5 ps.

Sign-off on eco6s (signoff-r6s)
-------------------------------

``signoff run signoff/l1c_pair.toml -D variant=eco6s -j 6 --record`` with RTL ffe513e, 65.5 minutes beside route-7's
detailed route:

.. code-block:: text

   SIGNOFF OPEN l1c_pair (not signed off): 26 passed; open: clocks, electrical
   setup/func/SS  +7.4 ps  u_cache_b.g_way[0].u_data.u_macro/rd_out[90] to u_cache_b.u_pipe.g_row[0].data_q[65]
   setup/func/TT  +180.5 ps      setup/func/FF  +237.9 ps      setup/shift/SS  +1,026.4 ps
   hold  SS +19.1 ps, TT +12.0 ps, FF +4.5 ps (both modes)
   clock_skew (sign-off's figure) 72.1 ps
   fail slew/func/TT: 110.02 ps (at most 60), u_cache_a.u_pipe.g_row[0].check_q[14]$_DFF_P_/CLK; 9 of 12205 pins
   fail slew/func/SS: 5 pins over; worst place12830/A 0.3386 ns      fail slew/func/FF: 18 pins over
   ir: 1.18% on VDD, 1.31% on VSS     power 124.7 mW     drc: no class beyond a stock block's     lvs: pass

The own checks on the same database and extraction (``make own-checks FLOW_VARIANT=eco6s``) passed:

.. code-block:: text

   clock table SS: skew 77.1 ps (limit 80), insertion 305.7 ps (limit 350), 32 macro clock pins, 12137 flops
   clock table FF: skew 72.0 ps (limit 80), insertion 220.7 ps (limit 350), 32 macro clock pins, 12137 flops
   hold buffers         1986, 144.8 um2, 1.41% of standard-cell area, limit 10%
   SLVT cells           7606, 11.11% of standard cells, limit 28%
   utilization          57.6%

So the clock table is within both limits on route-6 for the first time, with 2.9 ps of margin on skew at SS, and the
three far check-byte flops still set its latest arrival. The clock slew at TT is unchanged at the far pins (110.0 ps
against 111.3 ps), since it comes from the wire between the leaf buffer and those flops, and the signal slew misses
are the same two nets. Power rose by 1.0 mW (123.7 to 124.7 mW at TT on the workload).
