Route-15: make signoff of the current RTL with the -nofsm synthesis and the early-register step
===============================================================================================

Route-15 ran the current RTL (unchanged since 3fe55bf) from an empty build folder in a clean clone of main, on a new
machine of the same kind (15 cores, 48 GB), with ``PYTHON_EXE`` set to the machine's Python with the ``klayout``
module:

* ``make final FLOW_VARIANT=base FLOW_CORES=8 ROUTE_CORES=15`` (the first step of ``make signoff``, with its thread
  counts) at c267008, from 06:22 UTC on 2026-12-26. Its synthesis is the first of the flow with ``-noabc -nofsm``
  (d87827e);
* then the clone was brought to d384175 (``git pull --ff-only``; the commits between change ``flow/eco.tcl``,
  ``flow/eco_lib.tcl`` and ``signoff/pending``, none of them an input of the base flow) and ``make signoff`` ran there
  from 10:23, its ``make final`` finding every stage up to date.

Sign-off of the ECO variant reads **SIGNOFF PASS** (signoff-r15, 27 passed, none open), and the own checks, the
scan-shift and four-state simulations and the views passed in the same ``make signoff``. Route-15 is release 1.2.

Stages
------

=========================================== ============= ==================================================
Step                                        Time (wall)   Result
=========================================== ============= ==================================================
synthesis                                   6.2 min       69,668 cells in sign-off's count
floorplan, placement                        26.2 min
clock tree stage                            20.6 min      nine far leaf buffers moved up a level, all of
                                                          them in cache A's line-buffer rows 0 and 1
global route with its repair                33.7 min      setup +38.56 ps, hold +10.00 ps on the flow's
                                                          estimate, no overflow
detailed route (fifteen threads)            2 h 15.8 min  43,331 / 8,715 / 7,265 / 601 / 82 / 29 / 23 / 0
                                                          violations; peak 36.3 GB
fill, final report, GDS                     10.3 min      final report setup +13.38 ps
ECO stage (fifteen threads)                 1 h 12 min    analysis 7.0 min, routed edits 50.7 min (detailed
                                                          route 44.0 min, 8,500 / 1,152 / 581 / 45 / 9 / 9
                                                          / 0 violations, peak 36.2 GB), check 4.0 min,
                                                          final report and GDS 10.5 min
sign-off, eco variant, twelve jobs          45.5 min      SIGNOFF PASS, 27 passed (rtl 2,520 s)
own checks, scan shift, four-state          14.3 min      every step passed; ``make signoff passed`` at
simulation, views                                         12:36 UTC, 6 h 13 min after the start
=========================================== ============= ==================================================

Times are from the stage logs' dates.

The early registers
-------------------

The tree stage's log names the cause of route-14's early flops. Its far-leaf step (``flow/cts_post.tcl``, FAR LEAF
BUFFERS) hangs a leaf buffer that lies more than 60 um from its parent on the parent's input net. On route-15 it moved
nine leaves, four of cache A's line-buffer row 1 and five of row 0:

.. code-block:: text

   cts_post: leaf buffer clkbuf_leaf_15_u_cache_a.u_line_buf.g_rows\[1\].entry_clk 64.0 um from its parent
     clkbuf_2_3_0_u_cache_a.u_line_buf.g_rows\[1\].entry_clk now hangs on clknet_0_u_cache_a.u_line_buf.g_rows\[1\].entry_clk, 100.8 um away
   ...
   cts_post: 9 far leaf buffers moved up a level

Such a leaf skips one BUFx16f stage, and on the routed wire its flops come out earlier than the rest of the tree.
On the tree database the placement estimate already put row 1's flops of ``clkbuf_leaf_39`` and ``clkbuf_leaf_15`` at
the earliest arrivals (277.3 ps, spread 64.6 ps), and global route's estimate spread the sinks over 70.6 ps.

The ECO stage's new step (``eco_early_registers``) read the routed extraction and moved three of those leaves from
SLVT to LVT:

.. code-block:: text

   eco: early round 1, latest sink 347.4 ps, floor 275.4 ps, 3 leaves with earlier registers
   eco: leaf clkbuf_leaf_6_u_cache_a.u_line_buf.g_rows\[0\].entry_clk takes BUFx16f_ASAP7_75t_L: 11 sinks at 282.5 to 283.4 ps (were 273.6 to 274.5), setup 689.6 ps, hold 16.1 ps
   eco: leaf clkbuf_leaf_5_u_cache_a.u_line_buf.g_rows\[0\].entry_clk takes BUFx16f_ASAP7_75t_L: 15 sinks at 282.0 to 283.4 ps (were 273.2 to 274.6), setup 685.2 ps, hold 15.3 ps
   eco: leaf clkbuf_leaf_15_u_cache_a.u_line_buf.g_rows\[1\].entry_clk takes BUFx16f_ASAP7_75t_L: 19 sinks at 280.4 to 281.7 ps (were 271.7 to 273.0), setup 566.2 ps, hold 14.7 ps
   eco: 3 leaf steps to a slower Vt for early registers, 0 not mended

The ECO stage
-------------

Its analysis read setup +13.4 ps at SS and hold -0.4 ps at FF before any edit (one endpoint, the scan input of
``u_cache_b.u_line_buf.g_rows[0].row_q[3][26]``). It made the three leaf swaps above, no swap for setup or hold, and
one hold buffer. The apply step took the wires off the two nets of that buffer and off the 410 scan-enable nets, and
its detailed route ended with no violation after seven passes. The check on a new extraction, and the swaps after
routing:

.. code-block:: text

   eco_check: setup at slow 13.3 ps, 13.4 ps before the stage
   eco_check: hold at slow 13.1 ps, 12.8 ps before the stage
   eco_check: setup at fast 218.7 ps, 219.0 ps before the stage
   eco_check: hold at fast 5.9 ps, -0.4 ps before the stage
   eco_final: 0 Vt swaps

Sign-off (signoff-r15)
----------------------

``signoff run signoff/l1c_pair.toml -D variant=eco -j 12 --record`` inside ``make signoff``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 394 s
   PASS  clocks       16 of 16 items passed, 1681 s
   PASS  rtl          7 of 7 items passed, 2520 s
           note: not a full proof: 2282 of 41388 compare points rest on 20000 random cycles (...)
   PASS  mutants      3 of 3 items passed, 1875 s
   SIGNOFF PASS l1c_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* slack: setup +13.3 ps at SS (``u_cache_a.u_pipe.d_slice_select[13]`` to ``u_cache_a.u_pipe.g_row[1].data_q[16]``),
  +154.3 ps at TT, +218.4 ps at FF; hold +13.1 ps at SS, +15.6 ps at TT, +5.9 ps at FF
  (``u_lockstep.delay1_evict_data[66]`` to ``delay2_evict_data[66]``); ``shift`` setup +1,025.6 ps at SS.
* clocks: slew 30.3 ps at TT (limit 60), port skew 21.5 ps at SS (limit 62.5), sign-off's clock_skew figure 60.2 ps.
* electrical: 0 pins over; worst signal slew 283.6 ps at SS (limit 320).
* ir: 1.24% on VDD (8.68 mV), 1.33% on VSS (9.29 mV). power: 125.0 mW on the workload at TT, 108.1 mW in the macros.
* rtl: 7 of 7. The final netlist keeps each snoop unit's ``step`` in three flops, as the RTL has it, so the comparison
  pairs every register (route-14's miss).
* bench 16 of 16: hit latency 4 cycles, 1.0 hits per cycle, mismatch latency 5 cycles, mode change 1,093 cycles;
  coverage 99.46% of lines and 99.34% of branches; mutants 28 of 30 (93.3%) and 19 of 20 in control logic, survivors
  2, 27 and 91; gatesim 24 of 24; equiv 6 of 6; drc 0 beyond the stock classes (120 of 600 windows); lvs 7 of 7
  (metal and vias traced to the cells' pins, no deck for the kit).
* Not applicable, with the command's reasons: lock (no lock beside the clone), frozen, antenna, rebuilt, levels,
  faults, record (17 figures written to ``runs/signoff.csv``, not compared).

Own checks and simulations
--------------------------

* Clock table on sign-off's extraction: at SS skew 69.8 ps (limit 80) from ``u_cache_a.u_line_buf.g_rows[1].row_q[3][0]``
  (277.8 ps) to the clock pin of ``u_cache_b.g_way[0].u_data.u_macro`` (347.5 ps), insertion 347.5 ps (limit 350); at
  FF skew 66.6 ps, insertion 254.7 ps. 12,510 flops and 32 macro clock pins. The latest sink is a macro clock pin,
  23 ps after the latest flop that exchanges data with it (324.5 ps), so the insertion margin is 2.5 ps.
* Cell shares: 75,992 standard cells (11,295.6 um2, fill, decap and taps left out); 1,986 hold buffers, 144.8 um2,
  1.28% of the standard-cell area (limit 10%); 10,484 SLVT cells, 13.80% (limit 28%).
* Utilization 60.0% over the L (cells 11,295.6 um2 and macros 13,810.7 um2 in 41,847.6 um2).
* Scan shift through the final netlist: 17 of 17 chains pass (982 shift cycles). Four-state simulation (``make
  xcheck``): no unknown control output, in both reset orders.

Against route-14
----------------

=============================== ================================= =================================
Figure                          Route-14 (signoff-r14)            Route-15 (signoff-r15)
=============================== ================================= =================================
sign-off verdict                SIGNOFF FAIL (rtl)                SIGNOFF PASS
setup at SS                     +5.7 ps                           +13.3 ps
hold at FF                      +6.2 ps                           +5.9 ps
own clock table skew, SS / FF   84.2 / 65.7 ps                    69.8 / 66.6 ps
insertion, SS / FF              327.4 / 236.8 ps                  347.5 / 254.7 ps
hold buffers                    2,264 (1.45%)                     1,986 (1.28%)
SLVT cells                      13.49%                            13.80%
standard cells                  76,279 (11,344.0 um2)             75,992 (11,295.6 um2)
power                           125.3 mW                          125.0 mW
=============================== ================================= =================================

Views and hand-off
------------------

``make views`` inside ``make signoff`` wrote every view from the ECO variant's database (sha256 12643e5f...) with
sign-off's extraction per corner, and ``make handoff`` afterwards copied the abstract, both modes' SDC, the manifest
and the clock-arrival table into ``doc/handoff``. The abstract is byte for byte release 1.0's, since the outline, pins
and grid did not change.

Release bars (release-r15)
--------------------------

In the clone at d384175, with ``signoff/pending`` emptied as it is in 2da23f6 (the own clock table had passed):
``signoff run signoff/l1c_pair.toml --release -D variant=eco -j 10 --out build/signoff/release``, 47 min, beside the
own checks and views of ``make signoff`` for its first 15 minutes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2749 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l1c_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable beside the clone, which has no lock folder; ``signoff lock`` in the main checkout reads LOCK
PASS. Route-15 is released as release 1.2, commit 64e65ff on main; its design state is that of d384175, and the commits
after it add records, documents, the pending list's emptying and the hand-off files.

The picture of the ECO variant's layout is ``runs/route_r15.png`` (``scripts/layout_image.py`` on its final database;
macros hatched, cells coloured by unit, fill left out).

Open
----

* The insertion delay at SS is 2.5 ps under its limit, set by the SRAM clock chain of cache B's data macro of way 0,
  which the tree stage plans on its placement estimate; setup at SS has 13.3 ps and hold at FF 5.9 ps.
* The far-leaf step of the tree stage still makes its leaves early once routed; the ECO stage's Vt step mends the
  result, not the cause.
