Route-14: make signoff of the current RTL, with the ECO stage routed to the end
==============================================================================

Route-14 ran the current RTL (both mends of the second RTL defect list, the six of the first, the three-row store
buffer) from an empty build folder in a clean clone of main, on the machine of route-13 (15 cores, 48 GB), with
``PYTHON_EXE`` set to the machine's Python with the ``klayout`` module:

* ``make final FLOW_VARIANT=base FLOW_CORES=8 ROUTE_CORES=15`` (the first step of ``make signoff``, with its thread
  counts) at 3fe55bf, from 17:02 UTC on 2026-12-25;
* then the clone was brought to 0364694 (``git pull --ff-only``; the commits between change ``flow/eco_apply.tcl``,
  ``signoff/pending``, ``scripts/access_joints.py`` and records, none of them an input of the base flow, so the base
  variant stood) and ``make signoff`` ran there from 20:29, its ``make final`` finding every stage up to date.

The ECO stage ran to the end this time, and sign-off judged its variant: **SIGNOFF FAIL**, 26 passed, one failed
(rtl). The own checks failed on the clock table's skew at SS (84.2 ps against 80). Slack, clocks, crossings,
electrical, drc, lvs, power, ir and the rest passed. **Route-14 is not signed off.**

Stages
------

=========================================== ============= ==================================================
Step                                        Time (wall)   Result
=========================================== ============= ==================================================
synthesis                                   4.6 min       69,899 cells in sign-off's count
floorplan, placement                        24.0 min
clock tree stage                            23.0 min
global route with its repair                30.1 min      setup +60.15 ps, hold +10.01 ps on the flow's
                                                          estimate, no overflow (trial-16e's figures)
detailed route (fifteen threads)            1 h 55.1 min  41,450 / 8,294 / ... / 1 / 0 violations; peak
                                                          36.7 GB; held stopped for 3 min 23 s in its
                                                          first pass (below)
fill, final report, GDS                     10.6 min      the base variant's final database is byte for
                                                          byte trial-16e's
ECO stage (fifteen threads)                 56.3 min      analysis 6.3 min, routed edits 35.7 min (detailed
                                                          route 30.7 min, 0 violations), check 4.2 min,
                                                          final report and GDS 9.8 min
sign-off, eco variant, twelve jobs          36.4 min      SIGNOFF FAIL, 26 passed, rtl failed (rtl 2,182 s)
own checks, scan shift, four-state          see below
simulation, views
=========================================== ============= ==================================================

Times are from the stage logs' dates. From 18:30:19 to 18:33:42 the detailed route's process was held stopped by
hand, so that the ECO trial eco-t3 beside it could finish; eco-t3 was killed for memory all the same
(``runs/trial_16.rst``). The route's passes and result equal trial-16e's, which ran on the same thread counts.

The ECO stage
-------------

Its analysis read, before any edit, setup +1.4 ps at SS and hold -2.1 ps at FF, and chose what it chose on trial-16e:
four Vt swaps (setup to +5.2 ps), a repeater for ``place14228/A`` (306.0 ps against the 304 ps start) and six hold
buffers, two in series on the ``scan_in[4]`` hop into ``u_cache_b.u_line_buf.g_rows[0].row_q[3][118]``. The apply
step took the wires off the 13 nets of the edits and off the 409 scan-enable nets, and its detailed route read
8,151, 977, 503, 81, 18, 18 and 0 violations after its seven passes, with no DRT-1231 stop (peak 35.5 GB). The check
on a new extraction read:

.. code-block:: text

   eco_check: setup at slow 5.7 ps, 1.4 ps before the stage
   eco_check: hold at slow 13.4 ps, 13.3 ps before the stage
   eco_check: setup at fast 237.6 ps, 238.1 ps before the stage
   eco_check: hold at fast 6.2 ps, -2.1 ps before the stage

Sign-off (signoff-r14)
----------------------

``signoff run signoff/l1c_pair.toml -D variant=eco -j 12 --record`` inside ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL l1c_pair (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

* slack: 42 of 42 items pass. Setup +5.7 ps at SS (``u_cache_a.g_way[2].u_data.u_macro/rd_out[10]`` to a D-stage data
  register), +187.1 ps at TT, +237.6 ps at FF; hold +13.5 ps at SS, +15.4 ps at TT, +6.2 ps at FF; ``shift`` setup
  +971.8 ps at SS, hold as ``func``.
* clocks: 16 of 16. Clock slew 42.7 ps at TT (limit 60), port skew 45.3 ps at SS (limit 62.5), sign-off's
  clock_skew figure 76.4 ps.
* electrical: 0 pins over; worst signal slew 268 ps at SS (limit 320).
* ir: 1.24% on VDD (8.68 mV), 1.33% on VSS (9.29 mV). power: 125.3 mW on the workload at TT.
* crossings: 7 of 7, the ring reset's entry among them, now in a whole run.
* mutants: 28 of 30 (93.3%) and 19 of 20 in control logic; survivors 2, 27 and 91 (control).
* bench 16 of 16: hit latency 4 cycles, 1.0 hits per cycle, mismatch latency 5 cycles, mode change 1,093 cycles;
  coverage 99.46% of lines and 99.34% of branches.
* rtl: **failed**, 3 of 6 items (ports, clocks, resets pass). 7 of 986 outputs (``ace_a_crresp[0]``, ``[1]``,
  ``[3]``, ``ace_b_crresp[0]``, ``[1]``, ``[3]``, ``[4]``), 4,829 of 12,535 registers' next states and 2,356 of
  2,560 macro inputs are not matched. The comparison found 100 registers of the RTL and 56 of the netlist without a
  partner; those of the netlist include ``u_cache_a.u_snoop.step[0]`` to ``step[6]``, seven bits where the RTL's
  ``step`` is an enumerated state, ``u_snoop.crresp[0..4]`` and ``u_pipe.snoop_result_code[2..3]`` of both caches,
  and cache B's ``row_older``, ``row_valid_q``, ``queued``, ``write_done`` and ``reads_issued[1]``. gatesim (the
  bench on the synthesised and the final netlist, 24 of 24) and equiv (final against synthesised netlist) pass.
  Read from these names, synthesis recoded state registers (Yosys's FSM pass runs in the flow's ``synth``) so that the
  comparison cannot pair them; that is a reading, not yet tried (see below).
* Not applicable, with the command's reasons: lock (no lock beside the clone), frozen, antenna, rebuilt, levels,
  faults, record (17 figures written, not compared).

Own checks and simulations
--------------------------

* Clock table at SS: **skew 84.2 ps against the limit of 80 ps**, between ``u_cache_a.u_line_buf.g_rows[1].row_q[3][13]``
  (243.1 ps) and ``u_cache_b.u_line_buf.g_rows[1].row_q[2][2]`` (327.4 ps), insertion 327.4 ps (limit 350). At FF:
  skew 65.7 ps, insertion 236.8 ps. Of the table's 12,552 sinks, 18 arrive more than 80 ps before the latest, all
  of them flops of cache A's line-buffer row 1 (``u_cache_a.u_line_buf.g_rows[1]``, 243.1 to 247 ps); 153 arrive
  more than 80 ps after the earliest, 100 of them cache B's line-buffer rows. The ECO stage's skew step moves only
  SRAM clock pins, and these early sinks are flops.
* Cell shares: 76,279 standard cells (11,344.0 um2, fill, decap and taps left out); 2,264 hold buffers, 165.0 um2,
  1.45% of the standard-cell area (limit 10%); 10,288 SLVT cells, 13.49% (limit 28%).
* Utilization 60.1% over the L (cells 11,344.0 um2 and macros 13,810.7 um2 in 41,847.6 um2).
* Scan shift through the final netlist: 17 of 17 chains pass (983 shift cycles). Four-state simulation (``make
  xcheck``): no unknown control output, in both reset orders.
* ``make views`` wrote every view from the ECO variant's database with sign-off's extraction per corner. They are not
  copied into ``doc/handoff``, since the layout is not signed off; the hand-off files stay release 1.0's.

The picture of the ECO variant's layout is ``runs/route_r14.png`` (``scripts/layout_image.py`` on its final
database; macros hatched, cells coloured by unit, fill left out).

Synthesis without the FSM pass (rtl-p1)
----------------------------------------

In a clean clone of 0364694, ``make -f flow/flow.mk synth FLOW_VARIANT=nofsm FLOW_CORES=4 SYNTH_ARGS="-noabc -nofsm"``
(4.5 min): 69,692 cells and 22,789 um2 against route-14's 69,923 and 22,810 um2 in the flow's count, and each
snoop unit's ``step`` kept as three flops. Sign-off's rtl check alone, from a copy of ``signoff/l1c_pair.toml`` whose
``synth`` and ``odb`` name that synthesis (``1_2_yosys.v`` and ``1_synth.odb``, so the synthesised netlist stands in
for the final one; the copy was not committed):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 899 s
           note: not a full proof: 2284 of 41388 compare points rest on 20000 random cycles

So the comparison pairs every register when synthesis keeps the RTL's encoding. ``flow/config.mk`` now gives the
flow's synthesis ``-nofsm``; the layout of that synthesis, and the rtl check on its final netlist, have not run.
