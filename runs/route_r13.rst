Route-13: make signoff of the current RTL, and the ECO stage's route that did not close
=========================================================================================

Route-13 is ``make signoff`` from a clean clone of main at 0ad1ab2 (the current RTL, the same as route-12's), with an
empty build folder, ``PYTHON_EXE`` set to the machine's Python with the ``klayout`` module, and the Makefile's thread
counts: eight for the flow, fifteen for detailed routing and the ECO stage (0ad1ab2 raised them from twelve, so that
the whole run fits a working session), twelve jobs for sign-off. It started at 21:43:13 UTC on 2026-12-24 on the
machine of route-12 (15 cores, 48 GB, ``AMD EPYC``) and was the only load on it until 02:59.

It built the layout to the end, but its ECO stage stopped with 231 detailed-routing violations, so ``make signoff``
judged the base variant, as its recipe says, and that variant misses three sign-off items: the hold at FF by 2.1 ps on
one scan input hop, the clock slew at TT on 15 ring-domain clock pins, and a crossing that the configuration did not
list. The first two are what the ECO stage repairs; the third is mended in the configuration (b06b50b). **Route-13 is
not signed off.**

Stages
------

=========================================== ============= ==================================================
Step                                        Time (wall)   Result
=========================================== ============= ==================================================
synthesis to detailed placement             32.0 min      the same databases as route-12 (see below)
clock tree stage                            14.3 min
global route with its repair                38.2 min      setup +68.25 ps, hold +9.55 ps on the flow's
                                                          estimate, no overflow
detailed route (fifteen threads)            1 h 49.5 min  36,030 / 6,663 / 5,310 / 281 / 28 / 7 / 7 / 0
                                                          violations (passes of 24.2, 29.3, 24.1 and
                                                          12.9 min, the rest under 9); peak 35.8 GB
fill, final report, GDS                     12.6 min      final report of the base variant: setup +6.77 ps,
                                                          hold +3.56 ps, no slew or load miss; 79,548
                                                          cells and 10,790.7 um2 in the flow's count
ECO stage (fifteen threads)                 1 h 10.2 min  failed: ``eco_apply: detailed routing left 231
                                                          violations`` (below)
sign-off, base variant, twelve jobs         45.1 min      SIGNOFF FAIL, 24 passed, 3 failed (the rtl
                                                          check 2,701 s of it)
own checks, scan shift, four-state          13.6 min      own checks, scan shift and four-state
simulation, views                                         simulation pass; every view written
=========================================== ============= ==================================================

Times are from the stage logs. The detailed route on fifteen threads took 1 h 49.5 min where route-11's on twelve
took 3 h 8.4 min; route-12's first two passes (38.9 and 38.4 min on twelve threads) ran beside a CI dry run.

The steps to global route repeat route-12 (a clean clone of dffab1d, the same RTL and flow at the same thread count):
the placement and tree databases are byte for byte route-12's, and global route ended with the same slack and
893,492 um of wire against route-12's 893,490 um. From detailed routing on, the thread count differs, so the layout
is new.

The ECO stage
-------------

Its analysis on sign-off's extraction method read, before any edit:

.. code-block:: text

   eco: before slow setup  worst      6.8 ps  total        0.0 ps
   eco: before slow hold  worst      3.7 ps  total        0.0 ps
   eco: before fast setup  worst    261.3 ps  total        0.0 ps
   eco: before fast hold  worst     -2.4 ps  total       -2.4 ps

It swapped no Vt (no setup path was short), and chose 35 edits: a copy of the leaf buffer beside each of 20 ring-domain
clock pins over its clock slew target (the three ring leaves that lost every load were removed), a repeater on each of
three nets over its signal slew target, and 12 hold buffers. With them its analysis read setup +6.8 ps and hold
+22.2 ps at slow, hold +5.2 ps at fast.

The edits were then placed with every other cell locked and routed. The detailed route stopped three times on
DRT-1231 (a pin without an access point) on the scan-enable pins of three flops that no edit touched
(``u_cache_b.u_state.set_plru[9][1]``, ``u_cache_a.u_pipe.g_row[0].data_q[15]``,
``u_cache_b.u_snoop.queue_line[0][20]``); each time the stage destroyed that pin's net's wires, three scan-enable
nets in all, and started again, at about five minutes for each start. The fourth start routed 603 / 262 / 251 / 231
violations and then stayed at 231 to the last of its 64 passes, each of which took under a second: the router found
nothing to rework. The stage stops on any violation left, so the variant was not written.

Of the 231 markers (``6_0_eco_route_drc.rpt``), 155 are shorts, 53 end-of-line keep-outs, 11 metal spacings, 7 cut
spacings and 5 end-of-line spacings. About 130 name the nets of the three signal slew repeaters, two of which stand
on the bottom edge under the AXI port pins (``eco_slew_0`` at (150.8, 24.0) um and ``eco_slew_2`` at (126.2, 10.3) um,
with the nets they split, ``net13748`` and ``net13889``). Of the rest, 52 name the ring clock's leaf nets, whose
pins the clock copies took over, 22 the three scan-enable nets that were routed again, and 15 VSS. In route-10 the same stage added 25
cells and routed them in passes of 397 / 38 / 14 / 1 / 1 / 0.

Sign-off of the base variant (signoff-r13)
------------------------------------------

``signoff run signoff/l1c_pair.toml -D variant=base -j 12 --record`` (signoff 1.6d) inside the run read:

.. code-block:: text

   SIGNOFF FAIL l1c_pair (not signed off): 24 passed; failed: crossings, slack, clocks; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The failures:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 174 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset.u_second (ring_clk) to
           u_ring.u_regs.u_request_sync.u_first (clk)
   FAIL  slack        40 of 42 items passed, 324 s
           fail hold/func/FF: -0.002079 ns (at least 0), scan_in[0] to u_lockstep.stage1_rdata[52]$_DFF_P_/SI;
           1 of 27406 endpoints miss, by 0.002079 ns in all
           fail hold/shift/FF: -0.002079 ns (at least 0), the same path
   FAIL  clocks       14 of 16 items passed, 1402 s
           fail slew/func/TT: 114.59 ps (at most 60), u_ring_reset.u_first/CLK; 15 of 12428 pins over
           fail slew/shift/TT: the same pin and count

* The crossing: the ring mend makes the ring reset synchronizer's output clear the request to the core domain at
  once, and the configuration named it only as the gate (``gated_by``) of the request's synchroniser entry. The check
  also takes it as a crossing of its own, from ``ring_clk`` into the first stage of the request's ``l1c_sync``. It is
  now listed as a reset crossing (b06b50b). ``signoff run`` of that configuration ``--only crossings -D variant=base``
  on the same netlist passed 7 of 7 items. No whole sign-off run has judged the entry yet.
* The hold miss is the hop from ``scan_in[0]`` into the comparator's delay line, where the ECO stage put two hold
  buffers (``eco_hold_1`` and ``eco_hold_11``).
* The clock slew: the ring reset synchronizer's two flops stand at the left edge, near ``ring_rst_n`` (about (2, 17)
  um), far from the ring node's flops (about (90, 78) um) on the same ring clock leaves. These are the pins that the
  ECO stage gave their own leaf copies.
* Signal slew passed (electrical, 13 of 13), so the three signal slew repeaters, whose nets hold most of the ECO
  route's markers, were not needed for sign-off's limit; the stage's target lies below that limit.

Its figures, against release 1.0's sign-off (signoff-r10, on route-10 after the ECO stage):

=============================== ====================================== ======================================
Figure                          signoff-r13 (route-13, base variant)   signoff-r10 (release 1.0)
=============================== ====================================== ======================================
setup, ``func``                 +6.8 ps at SS (cache A's entry_busy    +5.3 ps at SS, +189.2 at TT, +245.2
                                to a data macro's wd_in[16]), +193.0   at FF
                                at TT, +261.6 at FF
setup, ``shift``                +991.7 ps at SS                        +1,018.6 ps at SS
hold, both modes                +3.5 ps at SS, +0.5 at TT, -2.1 at FF  +21.8 ps at SS, +12.5 at TT, +1.2 at FF
                                (all on the ``scan_in[0]`` hop)
clock slew at TT                114.6 ps, 15 ring-domain pins over 60  38.6 ps
signal slew                     289 ps at SS (output1558/A)            270.5 ps at SS
clock skew (sign-off's figure)  79.5 ps                                61.0 ps
IR drop                         1.18% VDD, 1.31% VSS (9.18 mV)         1.18%, 1.31%
power (workload, TT)            125.2 mW, 108.1 of it in the macros    125.4 mW, 108.1
cells                           69,808 placed (10,506.7 um2), 64,450   69,992 (10,497.1 um2), 63,145
                                at synthesis, 12,428 registers         at synthesis, 12,205 registers
wire                            758,832 um, 0 router violations        812,600 um
DRC, LVS, routing               0 beyond the stock classes (124,962    0 (129,518 stock markers in 16
                                stock markers in 18 rules), LVS 7 of   rules), pass
                                7, routing 6 of 6
bench, coverage, mutants        12 runs pass; 99.45% lines, 99.17%     pass; 99.41%, 99.29%; 28 of 30
                                branches; 28 of 30, control 20 of 20
gate-level simulation           24 of 24 (both netlists, 12 runs)      pass
rtl, equiv                      7 of 7 (2,231 of 41,244 points on      pass (2,150 of 40,569 points on
                                random cycles), 6 of 6                 random cycles)
=============================== ====================================== ======================================

``--record`` wrote these figures into the clone's ``runs/signoff.csv``. They are not committed: that file keeps
release 1.0's figures until a run of the current RTL passes.

Own checks, scan shift, four-state simulation and views
-------------------------------------------------------

The rest of ``make signoff`` ran on the base variant:

.. code-block:: text

   clock table SS: skew 66.5 ps (limit 80), insertion 283.4 ps (limit 350), 32 macro clock pins, 12360 flops
   clock table FF: skew 55.6 ps (limit 80), insertion 198.7 ps (limit 350), 32 macro clock pins, 12360 flops
   hold buffers         1594, 116.2 um2, 1.11% of standard-cell area, limit 10%
   SLVT cells           8528, 12.22% of standard cells, limit 28%
   utilization          58.1%
   own checks passed
   scan_shift_sim: PASS, 17 chains
   XCHECK PASS (both reset orders)
   views written from build/flow/results/asap7/l1c_pair/base/6_final.odb to build/views (sha256 fc812127b50ec71b...)
   make signoff failed: eco signoff (judged variant base)

The run ended at 03:19:09, 5 h 35.9 min after it started. The views were not copied into ``doc/handoff``, which
keeps release 1.0's files, since the layout is not signed off; the abstract that ``make views`` wrote is byte for byte
release 1.0's LEF. The picture of the base variant's placement is ``runs/route_r13.png``
(``scripts/layout_image.py`` on its final database).

What is open
------------

* The ECO stage's route does not close on this layout, so no variant of the current RTL passes sign-off and the
  current RTL has no signed-off layout. Mends to weigh, none of them tried: give the ring clock's far sinks
  their own leaves in the tree stage, so that the ECO stage has no clock copies to make; keep the signal slew
  repeaters off the bottom edge's port channel, or take them only for nets over sign-off's limit; and, when the
  route stalls, destroy the wires of the nets that its markers name and route again, as it does for DRT-1231. Each
  needs a trial of the ECO stage on route-13's base database (about 70 minutes here) before a new ``make signoff``.
* The scan-enable pins that stopped the route were not found before routing; the stage allows five starts and used
  four.
* ``lock`` was not applicable inside the run, since the clone stood where the locked limits cannot be found from it.
  ``signoff lock`` in the main checkout at b06b50b read ``LOCK PASS``.
