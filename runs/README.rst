====
Runs
====

Each row is one run of the flow or of the sign-off command on a committed state. Times are at SS with ideal clocks
until a clock tree exists. Hold is ``-`` before the tree. Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - 9a905d2 (``LINE_BUFFERS`` 4)
     - placement
     - -401.4
     - -558.7
     - -
     - GP 0.10
     - -
     - 10,826
     - 55.8%
   * - place-2
     - fcae818 (``LINE_BUFFERS`` 4)
     - placement
     - -56.1
     - -6.4
     - -
     - GP 0.10
     - -
     - 10,630
     - 55.4%
   * - ci-dry-1
     - e7d5f15 (``LINE_BUFFERS`` 2)
     - placement, check failed (grid)
     - -26.5
     - -0.14
     - -
     - GP 0.10
     - -
     - 8,868
     - 54.2%
   * - ci-dry-2
     - e430a1e (``LINE_BUFFERS`` 2)
     - placement, CI passed
     - -125.5
     - -11.5
     - -
     - GP 0.10
     - -
     - 8,880
     - 53.9%
   * - route-1
     - e7d5f15 (``LINE_BUFFERS`` 2), clock settings of 6f0f9a7
     - global route, detailed route running
     - -91.5
     - -10.3
     - 0 failing
     - GR 0
     - -
     - 9,893
     - 56.6%

   * - place-3
     - 7522606 (``LINE_BUFFERS`` 2)
     - placement
     - -64.5
     - -0.17
     - -
     - -
     - -
     - 8,768 (synthesis at scan size)
     - 54.0% at floorplan
   * - route-3
     - 7522606, clock settings of c8e1ae0
     - clock tree; global route stopped after 108 extra iterations without clearing its overflow
     - +0.4 after the tree's repair
     - -
     - -60.9 (SI pins, left by repair)
     - stopped
     - -
     - 9,582
     - -

   * - route-4
     - 7522606, flow of 3e0c8bd to global route, c3c5834 from detailed route on (12 threads there)
     - GDS; router 0 violations after 12 passes (3 h 1 min); ECO stage stopped on RSZ-0074
     - -61.5 (sign-off, SS)
     - -5.09
     - -19.1 at FF (12 scan inputs)
     - GR 0
     - router 0; deck 153 in 120 of 600 windows
     - 9,942
     - 56.8%

   * - eco-1
     - route-4's final database, ECO stage of 9bbc09f (4 threads)
     - repair and detailed placement; detailed route stopped in its first pass at 15 GB
     - +5.0 (ECO session, SS, before routing)
     - 0
     - +10.0 at FF
     - -
     - not reached
     - not read
     - -

   * - ci-dry-3
     - 282ff51 (``LINE_BUFFERS`` 2)
     - placement, CI passed in 24 minutes (exit 0)
     - -64.5
     - -0.17
     - -
     - GP 0.10
     - -
     - 8,768 (synthesis at scan size)
     - 54.0%

   * - place-4
     - RTL 7522606 with chains by clock gate but no buffers on long hops (a trial, not committed in that form)
     - placement; chains by clock gate lost timing on a 93 um shift hop
     - -96.5
     - -6.19
     - -
     - -
     - -
     - -
     - 54.0%
   * - place-5
     - 25f30a9 (RTL with the mode walk beside the drain, flop names, chains by gate with hop buffers)
     - placement
     - +26.1
     - 0
     - -
     - -
     - -
     - -
     - 55.6%
   * - place-6
     - 0d1290b (place-5 and a buffer at every scan port)
     - placement, checks clean
     - +25.2
     - 0
     - -
     - -
     - -
     - -
     - 55.6%
   * - place-7
     - 9234eb1 (place-6's synthesis, region B re-planned with its pipeline at the joint)
     - placement, checks clean; tree alone on a copy: 364.1 ps insertion, 116.9 ps skew (estimate)
     - -5.2
     - -0.01
     - -
     - -
     - -
     - -
     - 55.6%
   * - cts-7
     - 7f473e6 on place-7's placement
     - clock tree alone on a copy, no repair: 334.9 ps insertion, 83.3 ps skew (M5 estimate)
     - -72.9
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-4
     - 8e4191a
     - placement, CI passed in 49.5 minutes on a loaded machine (exit 0)
     - +26.1
     - 0
     - -
     - -
     - -
     - -
     - 55.6%
   * - ci-dry-5
     - 0d1290b
     - placement, CI passed in 50.2 minutes beside other runs (exit 0); bench, coverage and mutants as in ci-dry-4
     - +25.2
     - 0
     - -
     - -
     - -
     - -
     - 55.6%
   * - signoff-r4
     - route-4's final database, configuration of c3c5834
     - whole sign-off in both modes: SIGNOFF FAIL
     - -61.5
     - -5.09
     - -19.1
     - -
     - 153 markers (M6.W.2, V7.M7.EN.1)
     - 9,942
     - 56.8%
   * - place-8
     - df73618 and 5861f5d (slice copies of the row select, M7 straps, region B's data macros upside down)
     - placement; D stage misses by 170 ps, so the macros stay upright
     - -170.2
     - -33.88
     - -
     - -
     - -
     - -
     - 55.6%
   * - ci-dry-7
     - 30d6f2e
     - placement, CI passed in 24.6 minutes beside route-5's clock tree and global route (exit 0); bench 15 of 15,
       lines 99.41%, branches 99.29%, mutants 28 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - 55.6%
   * - ci-dry-8
     - a3a6acb (the denser grid of grid_3.rst)
     - placement, CI passed in 33.1 minutes beside route-5's detailed route on twelve threads (exit 0); bench 15 of 15,
       coverage and mutants passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - place-9
     - df73618, 5861f5d, region B upright (route-5's placement, variant r5u)
     - placement, checks clean
     - -64.2
     - -0.47
     - -
     - -
     - -
     - -
     - 55.6%
   * - route-5
     - a3a6acb (global placement before 83a232a's slew margin)
     - global route: no overflow; tree estimate at SS 76.1 ps skew, 333.1 ps insertion; 1,787 hold buffers
     - +55.0
     - 0
     - +10.0
     - 0
     - -
     - 10,244
     - -
   * - ci-dry-9
     - 5f8d355
     - placement, CI passed in 22.7 minutes (1,359 s) on a clean clone with an empty HOME, beside route-6's clock
       tree and global route; bench 15 of 15, hits per cycle 1.0, mode change 1,090 cycles, coverage and mutants
       passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-6
     - 5f8d355 (``make signoff`` from a clean checkout, variant base)
     - GDS in 4 hours 5 minutes, detailed route 2 hours 43 minutes on twelve threads; ECO stage stopped in its
       detailed route; 1,986 hold buffers (1.41%), SLVT 9.26%
     - +3.9
     - 0
     - +2.2
     - 0
     - 0 router violations
     - 10,279
     - 57.6%
   * - signoff-r6
     - 5f8d355 (route-6, variant base)
     - sign-off: FAIL on stale pending rows and route-4's record; open clocks (slew at TT 111.3 ps on 9 pins) and
       electrical (5 pins at SS, 18 at FF); IR drop 1.18% and 1.31%; clock table skew 106.6 ps, insertion 353.2 ps
     - +3.9
     - 0
     - +2.2
     - -
     - 0 beyond stock classes
     - 10,279
     - 57.6%

   * - eco7, eco7b
     - uncommitted first form of b24b382's ECO stage, on route-6's database
     - ECO with moves, new cells and hold buffers (459 nets to reroute); detailed route stopped at 30% of its first
       pass with 1.2 million violations at 38 GB, with and without the untouched nets' guides
     - +31.5 before routing
     - 0
     - +10.0 before routing
     - -
     - 1,245,636 at 30% of pass 0
     - -
     - -
   * - eco8, eco9
     - uncommitted forms of b24b382's ECO stage, on route-6's database
     - eco8: stopped by its own guard (setup -8.6 ps on the new extraction, wires destroyed by the incremental global
       router); eco9: GDS lost nine M2 segments after the in-place extraction, sign-off lvs failed
     - +13.6 (eco9)
     - 0
     - +2.2
     - -
     - -
     - 10,279
     - 57.6%
   * - eco10
     - b24b382 (``make eco`` on route-6's database, variant eco)
     - 28 SRAM clock buffers slowed from LVT to RVT, routing unchanged, GDS in 16 minutes
     - +13.6
     - 0
     - +2.2
     - -
     - -
     - 10,279
     - 57.6%
   * - signoff-r6e
     - eco10, RTL ffe513e
     - sign-off: OPEN, 26 passed; open clocks (slew at TT 111.3 ps on 9 pins) and electrical (5 pins at SS, 18 at
       FF); record written; clock table skew 94.7 ps, insertion 353.2 ps
     - +13.6
     - 0
     - +2.2
     - -
     - 0 beyond stock classes
     - 10,279
     - 57.6%
   * - ci-dry-10
     - b24b382
     - placement, CI passed in 22.4 minutes (1,346 s) on a clean clone with an empty HOME, beside signoff-r6e
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-11
     - 485808e
     - placement, CI passed in 18.1 minutes (1,087 s) on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - split tests
     - uncommitted, on route-6's tree and global-route databases
     - nets of more than 64 loads split between their buffer and clones: after global route 37 clones cost 8.2 ps
       (clones beside the buffer) and 20.6 ps (clones at their loads' centre); on the tree database 48 clones cost
       1.4 ps before repair, which the committed tree stage (dfd0f50) follows
     - +24.6 (tree, before repair)
     - -
     - -
     - -
     - -
     - -
     - -
   * - slvt tests
     - uncommitted, on route-6's databases with signoff-r6e's extraction
     - register tree (1,265 cells) to SLVT: clock table skew 77.1 / 72.0 ps, insertion 305.7 / 220.7 ps at SS / FF;
       with the SRAM chains too, skew 96.3 ps at SS; leaf buffers only, 84.3 ps (``eco_3.rst``)
     - +7.4
     - 0
     - +4.5
     - -
     - -
     - 10,279
     - 57.6%
   * - ci-dry-12
     - dfd0f50
     - placement, CI passed in 20.9 minutes (1,255 s) on a clean clone with an empty HOME, beside route-7's placement
       and tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-13
     - b859bdd
     - placement, CI passed in 25.3 minutes (1,519 s) on a clean clone with an empty HOME, beside route-7's detailed
       route on twelve threads
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-7 (first)
     - dfd0f50 in a clean clone (``make signoff``)
     - global route: stopped at its end on EST-0104 after sizing 30 port buffers (``route_r7.rst``); tree stage:
       9 registers moved, 3 repeaters, 53 nets split, setup +50.2 ps, 1,902 hold buffers
     - +50.2 (tree)
     - 0 (tree)
     - -
     - 0
     - -
     - -
     - -
   * - route-7
     - 5790c98 (stages from global route again, on route-7's tree database)
     - global route: no overflow, setup -9.1 ps (SRAM clock chain of cache A's data macro 2 at 344.9 ps against
       271.7 ps planned), hold +10.0 ps, 70,342 cells; detailed routing started
     - -9.1
     - -0.01
     - +10.0
     - 0
     - -
     - -
     - -
   * - eco6s
     - 5790c98 (``make eco`` on route-6's database, variant eco6s)
     - register tree to SLVT (1,265 cells), 4 SRAM clock buffers slowed, routing unchanged, 15.3 minutes with GDS
     - +7.4
     - 0
     - +4.5
     - -
     - -
     - 10,279
     - 57.6%
   * - signoff-r6s
     - eco6s, RTL ffe513e
     - sign-off: OPEN, 26 passed; open clocks (slew at TT 110.0 ps on 9 pins) and electrical (5 pins at SS, 18 at
       FF); record written; clock table skew 77.1 ps (SS) and 72.0 ps (FF), insertion 305.7 ps, both within limits;
       own checks passed; 65.5 minutes at -j 6 beside route-7's detailed route
     - +7.4
     - 0
     - +4.5
     - -
     - 0 beyond stock classes
     - 10,279
     - 57.6%

   * - route-8
     - f1475a7 (tree stage); ``runs/route_r8.rst``, picture ``runs/route_r8_grt.png``
     - global route (no detailed route)
     - +13.9
     - 0
     - +10.0
     - 0 (28.27% of resources)
     - not run
     - not read
     - not read
   * - route-9
     - b803882 in a clean clone (``make signoff``); ``runs/route_r9.rst``, picture ``runs/route_r9.png``
     - GDS in 2 h 14 min (detailed route 1 h 29 min, 0 violations); global route setup +30.0 ps, hold +1.0 ps; final
       report setup -43.2 ps on the flow's extraction; ECO stage crashed (repair_timing)
     - -43.2
     - -0.18
     - -0.3
     - 0
     - 0
     - 10,494.8
     - 58.1%
   * - signoff-r9b
     - route-9, variant base, RTL ffe513e
     - sign-off: FAIL, 25 passed; slack (setup SS -43.2 ps, hold FF -3.6 ps), open clocks (slew at TT 104.6 ps on 2
       pins) and electrical (2 pins at SS); clock table 71.0 / 60.5 ps skew, 295.6 / 212.4 ps insertion
     - -43.2
     - -0.18
     - -3.6
     - -
     - 0 beyond stock classes
     - 10,494.8
     - 58.1%
   * - signoff-r9
     - route-9 with the ECO stage of 5feaefe (variant eco; ``make signoff`` again in route-9's checkout at 5feaefe,
       base up to date), RTL ffe513e
     - ECO: 53 Vt swaps in two rounds; sign-off: FAIL, 25 passed; slack (hold FF -3.6 ps on one scan hop), open clocks
       and electrical as signoff-r9b; record written; own checks, scan shift (17 chains), xcheck and views passed;
       39.4 minutes
     - +5.3
     - 0
     - -3.6
     - -
     - 0 beyond stock classes
     - 10,494.8
     - 58.1%
   * - signoff-r9p
     - signoff-r9's database (variant eco) with the three misses written in ``signoff/pending``
     - sign-off: OPEN, 26 passed; open slack, clocks, electrical (same figures as signoff-r9); about 25 minutes at
       -j 12
     - +5.3
     - 0
     - -3.6
     - -
     - 0 beyond stock classes
     - 10,494.8
     - 58.1%
   * - ecox-1, ecox-2
     - ECO stage with routing as of 8702f68 (hold target 10 ps) and 0eee9df (5 ps), on route-9's database in its
       checkout; ``runs/eco_4.rst``
     - ecox-1: 147 new cells, 279 nets; ecox-2: 25 cells, 35 nets. Detailed route stopped twice on DRT-1231 on
       untouched nets in each; 1,048 and 805 violations after the first pass; both stopped by hand
     - +5.3 before routing
     - 0
     - +2.2 before routing
     - -
     - 805 to 1,048 after pass 1
     - -
     - -
   * - signoff-r9e
     - ``make signoff`` at dab01e6 in route-9's checkout (base found up to date), variant eco, RTL ffe513e
     - ECO: 53 Vt swaps, 25 new cells (17 hold buffers, 5 repeaters, 3 clock buffers, one ring-clock repeater removed),
       35 nets rerouted in 16.4 minutes after one DRT-1231 restart, 0 violations; sign-off: FAIL, 25 passed; open
       slack (setup SS -1.25 ps on one endpoint); clocks and electrical failed only on stale pending rows; clock slew
       38.6 ps, signal slew 270.5 ps; clock table 71.6 / 60.7 ps skew, 297.5 / 213.8 ps insertion; own checks, scan
       shift, xcheck and views passed
     - -1.25
     - -0.001
     - +1.2
     - -
     - 0 beyond stock classes
     - 10,497.1
     - 58.1%
   * - ecof
     - the Vt swaps after routing of ae06c2e (``eco_check.tcl``, ``eco_final.tcl``) run by hand on signoff-r9e's
       database
     - 11 swaps (a first form that also swapped a register read setup at SS -1,212.7 ps); the stage's own session read
       setup at SS +5.3 ps, hold at FF +1.2 ps; not signed off
     - +5.3
     - 0
     - +1.2
     - -
     - -
     - -
     - -
   * - signoff-r9f
     - ``make signoff SIGNOFF_VARIANT=eco2`` at ae06c2e in route-9's checkout (base found up to date), RTL ffe513e;
       pending list emptied in the working tree
     - ECO as signoff-r9e plus 11 Vt swaps after routing (33 minutes); sign-off: **PASS**, 28 passed; setup SS +5.3
       ps, hold FF +1.2 ps, clock slew 38.6 ps, signal slew 270.5 ps; clock table 71.6 / 60.7 ps skew, 297.5 / 213.8
       ps insertion; own checks, scan shift (17 chains), xcheck and views passed
     - +5.3
     - 0
     - +1.2
     - -
     - 0 beyond stock classes
     - 10,497.1
     - 58.1%
   * - ci-land-14
     - 2c776de
     - placement, CI passed in 13.6 minutes (818 s): the landing CI run of that commit, ``.ci/run`` in a clean clone
       with an empty HOME on an idle machine of this kind
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-land-15
     - f4216a2
     - placement, CI passed in 9.9 minutes (593 s): the landing CI run of that commit, ``.ci/run`` in a clean clone
       with an empty HOME, as the CI report of that landing gives it
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-land-16
     - 24834e8
     - placement, CI passed in 11.2 minutes (669 s): the landing CI run of that commit, ``.ci/run`` in a clean clone
       with an empty HOME, as the CI report of that landing gives it
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-10
     - 24834e8 in a clean clone (``make signoff``); ``runs/release_1_0.rst``; its picture is byte for byte
       ``runs/route_r9e.png``
     - GDS in 2 h 20 min (detailed route 1 h 28 min, 0 violations); global route setup +30.0 ps, hold +1.0 ps; final
       report setup -43.2 ps on the flow's extraction; the same DEF and netlist as route-9; ECO stage 28.4 min (53
       swaps, 25 cells routed with one DRT-1231 restart, 11 swaps after routing), the same result as signoff-r9f
     - -43.2
     - -0.18
     - -0.3
     - 0
     - 0
     - 10,494.8
     - 58.1%
   * - signoff-r10
     - route-10, variant eco, RTL ffe513e (``make signoff`` at 24834e8 from a clean clone, 3 h 18 min in all)
     - sign-off: **PASS**, 28 passed; setup SS +5.3 ps, hold FF +1.2 ps, clock slew 38.6 ps, signal slew 270.5 ps, IR
       1.18% / 1.31%; clock table 71.6 / 60.7 ps skew, 297.5 / 213.8 ps insertion; own checks, scan shift (17
       chains), xcheck and views passed; the released database of 1.0
     - +5.3
     - 0
     - +1.2
     - -
     - 0 beyond stock classes
     - 10,497.1
     - 58.1%
   * - signoff-rel
     - route-10, variant eco, at 24834e8 with route-10's hand-off files (``signoff run ... --release``); again at
       02521b1
     - release bars: **PASS**, 29 passed (the record check among them: 19 figures within 2% of ``runs/signoff.csv``);
       21.6 minutes; again at 02521b1: PASS, 29 passed, 23.7 minutes
     - +5.3
     - 0
     - +1.2
     - -
     - 0 beyond stock classes
     - 10,497.1
     - 58.1%
   * - ci-dry-14
     - f7f2ef7 (the first commit of the release 1.0 records, which change records and documents only)
     - placement, CI passed in 10.0 minutes (600 s): ``.ci/run`` in a clean clone with an empty HOME on the idle
       machine (load 0.00 at its start), exit 0; bench 15 of 15, coverage and mutants pass, floorplan check clean
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - feco-1
     - 82d095f to 2fbd041, on route-10's database (variant eco)
     - functional ECO edit of the first synthesis of the release 1.1 patch; stopped in detailed routing when the
       patch changed (ECO-5 record)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - feco-2
     - 2fbd041 to 9622901, on route-10's database
     - edit routed to 0 violations (985 cells added, 175 removed); timing round stopped at its clock slew edits (20
       clock pins on two leaf nets, up to 87 ps); sign-off of the edit: frozen pass, equiv 273 registers differing
       (chain splice through a shared buffer), 2,448 rerouted nets
     - +1.7
     - -
     - -9.8
     - -
     - 0 (router)
     - -
     - -
   * - feco-3
     - 786168f (edit) and bbe376f (second timing round), on route-10's database
     - edit and two timing rounds routed to 0 violations; 1,017 cells added, 175 removed, 34 resized, none moved
     - +5.5
     - 0
     - +4.3
     - -
     - 0 (router)
     - 10,590.1
     - 58.3%
   * - signoff-w1
     - feco-3, variant wberr, at b62f876 with the patched RTL of 2fbd041 (``signoff run
       signoff/l1c_pair_wberr.toml -j 12 --record``)
     - sign-off of the release 1.1 ECO: **FAIL**, 27 passed, electrical (port buffers of five ports read by the new
       cones) and gatesim (``wb_error`` on both netlists, a bench precondition) failed, both in ``signoff/pending``
       with the fixes made since; equiv, rtl, frozen, slack, clocks, drc and lvs pass; clock table 69.1 / 60.4 ps
       skew, 302.2 / 217.3 ps insertion; own checks, scan shift (17 chains) and xcheck of the patched RTL pass
     - +5.5
     - 0
     - +4.3
     - -
     - 0 beyond stock classes
     - 10,590.1
     - 58.3%
   * - ci-dry-15
     - bbe376f; again at 2e97a8d
     - placement, CI passed in 9.5 minutes (571 s): ``.ci/run`` in a clean clone with an empty HOME while the ECO
       ran beside it; the patched copy's bench (16 of 16) added; at 2e97a8d 10.9 minutes (651 s), exit 0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mut-s1
     - 498171b (release 1.0's RTL and bench; ``signoff run signoff/l1c_pair.toml --only mutants --seed 1``)
     - review draw of mutants: stopped before drawing, ``+test=reset_core`` failing with no mutant on; cause traced
       to the draw's switch on a reset synchronizer pin (mutant draws record)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mut-s3
     - 498171b (``--seed 3``)
     - the same stop, switch on the synchronizer's other stage (mutant draws record)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mut-d1
     - 90ffab4 (``signoff run signoff/l1c_pair.toml --only mutants -j 2``)
     - the sign-off's own draw stopped before drawing, ``+test=reset_ring`` failing with no mutant on; switch on
       the ring reset synchronizer's second stage (mutant draws record)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mut-d2
     - 90ffab4 with ``l1c_reset_sync`` under ``[[mutants.keep]]``
     - mutants pass: 28 of 30 and 20 of 20, 914 s on two jobs (mutant draws record)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-11
     - 498171b (``make signoff`` from a clean clone, on a machine about half as fast)
     - release 1.0 half: base layout to GDS with route-10's figures at every stage read (global route +30.03 / +1.04
       ps, detailed route 42,144 ... 0 violations, final -43.19 ps before the ECO stage), detailed route 3 h 8 min;
       ECO stage as route-10's; stopped at the landing, in the own checks before the release 1.1 half (route-11
       record)
     - +5.3
     - 0
     - +1.2
     - -
     - 0 (router)
     - 10,497.1
     - -
   * - signoff-r11
     - route-11, variant eco, at 498171b (``signoff run signoff/l1c_pair.toml -D variant=eco -j 12 --record``,
       signoff 1.6d)
     - sign-off: **PASS**, 28 passed; every figure as signoff-r10's (setup SS +5.3 ps, hold FF +1.2 ps, clock skew
       61.0 ps, IR 1.31%) apart from mutants 29 of 30; 46 minutes
     - +5.3
     - 0
     - +1.2
     - -
     - 0 beyond stock classes
     - 10,497.1
     - -

   * - trial-12
     - 679a175 (write-response records in the RTL, before the mends); ``make cts`` and ``make do-grt`` on eight
       threads in a clean clone; ``runs/route_r12.rst``
     - global route in 81 minutes (no detailed route)
     - +68.0
     - 0
     - +9.7
     - 0
     - not run
     - 10,719.3
     - 55.8% at floorplan
   * - fn4
     - a9e9786 (``signoff run signoff/l1c_pair.toml --only design,bench,coverage,mutants -j 6``, signoff 1.6d)
     - function checks: bench 12 of 12 runs, coverage 99.45% of lines and 99.17% of branches, mutants 28 of 30 and
       20 of 20 in control logic; figures 4 / 1.0 / 5 / 1,090
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-12
     - dffab1d (the six mends; RTL as at a9e9786) in a clean clone (``make signoff``); ``runs/route_r12.rst``,
       picture ``runs/route_r12_grt.png``
     - detailed route, stopped by hand after 1 h 45 min in its third pass (35,985 / 6,349 / 5,420 at 60%);
       global route setup +68.25 ps, hold +9.55 ps on the flow's estimate; no ECO stage or sign-off
     - +68.3
     - 0
     - +9.6
     - 0
     - not run
     - 10,790.2
     - 56.0% at floorplan
   * - ci-dry-22
     - 277ca61 in a clean clone with an empty HOME (``.ci/run``), beside route-12 and a bench job
     - CI: **FAIL** after 1,427 s; function checks, placement check and early sign-off passed, the floorplan check
       failed on the starting utilization (56.0% against 54% within 2 points), which 1249c36 holds at the outline of
       RTL freeze instead
     - -
     - -
     - -
     - -
     - -
     - -
     - 56.0% at floorplan
   * - ci-dry-23
     - bc0bb55 in a clean clone with an empty HOME (``.ci/run``), beside route-12's detailed route on twelve threads
     - CI: **PASS** in 1,762 s (29.4 minutes); function checks (mutants 495 s), placement check, floorplan check
       (56.0% reported, 54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route-13
     - 0ad1ab2 (RTL as at a9e9786; routing and the ECO stage on fifteen threads) in a clean clone (``make
       signoff``); ``runs/route_r13.rst``, picture ``runs/route_r13.png``
     - ``make signoff`` to its end in 5 h 36 min; detailed route 0 violations in 1 h 49.5 min; the ECO stage failed
       with 231 violations left, so the base variant was judged; final report setup +6.77 ps, hold +3.56 ps
     - +6.8
     - 0
     - -2.1 (FF)
     - 0
     - 0 router violations (base)
     - 10,506.7
     - 58.1%
   * - signoff-r13
     - route-13's base variant, inside its ``make signoff`` (``-j 12 --record``, signoff 1.6d)
     - **SIGNOFF FAIL**, 24 passed; failed crossings (the ring reset into the request's synchronizer, no entry),
       slack (hold at FF -2.08 ps on one scan hop) and clocks (slew at TT 114.6 ps, 15 ring-domain pins); the
       crossing entry of b06b50b passed ``--only crossings`` on the same netlist
     - +6.8
     - 0
     - -2.1 (FF)
     - -
     - 0 beyond the stock classes
     - 10,506.7
     - -
   * - ci-dry-24
     - b06b50b in a clean clone with an empty HOME (``.ci/run``), beside the end of route-13
     - CI: **PASS** in 1,101 s (18.4 minutes); function checks, placement check, floorplan check (56.0% reported,
       54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-t1
     - route-13's ECO inputs (35 edits) with a route repair round drafted on 213d7c0 (not committed);
       ``runs/trial_14.rst``
     - ECO route only: 231 violations, and 231 again after the 90 nets that the markers named were routed again;
       stopped by hand
     - -
     - -
     - -
     - -
     - 231 router violations
     - -
     - -
   * - eco-t2
     - route-13's ECO inputs, the 12 hold buffers only, ``flow/eco_apply.tcl`` of 213d7c0
     - ECO route only: ``detailed routing left 170 violations``, 124 on the port net whose load took ``eco_hold_0``
     - -
     - -
     - -
     - -
     - 170 router violations
     - -
     - -
   * - cts-t2
     - route-13's placement with the tree stage of 10e8792 (``make do-cts``, four threads)
     - tree stage: ring_clk register clock slew at most 32.8 ps at SS on the placement estimate (route-13's tree
       154.3 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial-14
     - 4171edb in a clean clone (three-row store buffer written back per way), eight threads
     - global route did not converge: 1,264 congested gcells beside cache A's data macros on the per-way write-data
       buses; stopped by hand. Repair after the tree ended at -29.7 ps on the row clock gates' enables
     - -29.7 (tree stage)
     - -
     - +10.0 (tree stage)
     - 1,264 gcells
     - -
     - 25,259 (design area after the tree)
     - -
   * - ci-dry-25
     - 592f852 in a clean clone with an empty HOME (``.ci/run``), beside trial-15's synthesis and placement
     - CI: **PASS** in 1,640 s (27.3 minutes); function checks (bench 16 of 16, FIGURE 4 / 1 / 5 / 1,093, mutants
       387 s), placement check, floorplan check and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-26
     - ab6ab57 in a clean clone with an empty HOME (``.ci/run``), beside trial-15
     - CI: **PASS** in 1,629 s (27.2 minutes); function checks (bench 16 of 16, FIGURE 4 / 1 / 5 / 1,093; mutants 28
       of 30, 19 of 20 in control logic, survivor 91 on the second write path's way compare), placement check,
       floorplan check (58.7% reported, 54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 58.7% at placement
   * - trial-15
     - ab6ab57 in a clean clone (two write paths, the fill row a third source of each way), eight threads;
       placement picture ``runs/trial_15.png``
     - global route did not converge: 3,119 congested gcells after 10 extra iterations in the same region, most on
       the data macros' read data; stopped by hand. The tree stage's repair ended at +50.3 ps
     - +50.3 (tree stage)
     - -
     - +10.0 (tree stage)
     - 3,119 gcells
     - -
     - 25,751 (design area after the tree)
     - -
   * - ci-dry-27
     - 35b0f75 in a clean clone with an empty HOME (``.ci/run``), beside trial-15's global route
     - CI: **PASS** in 1,584 s (26.4 minutes); function checks (bench 16 of 16, FIGURE 4 / 1 / 5 / 1,093; mutants 28
       of 30, 19 of 20 in control logic, survivor 91 again), placement check, floorplan check (57.6% reported, 54.0%
       at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 57.6% at placement
   * - trial-16a
     - f188b8b in a clean clone (the flow of that commit), three threads to placement, four for the tree, six for
       global route; ``runs/trial_16.rst``
     - global route did not converge: 76 congested gcells after 5 extra iterations, 10 after 25; stopped by hand at
       iteration 28. The tree stage's repair ended at +11.8 ps on cache B's write data
     - +11.8 (tree stage)
     - -
     - +10.0 (tree stage)
     - 10 gcells after 25 iterations
     - -
     - 25,202 (design area after the tree)
     - -
   * - trial-16b, 16c, 16d
     - f188b8b's synthesis and floorplan: write-data drivers moved to their pins (16b), placement density 0.70 (16c),
       no soft blockage over the left arm (16d); ``runs/trial_16.rst``
     - dropped: 16b at the tree stage (-93.9 ps), 16c and 16d at placement (global-route probe 58 and 107 gcells
       against 34 for 16a; 16d put cache B's pipeline across the left arm)
     - -93.9 (16b, tree stage)
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial-16e
     - f188b8b's synthesis with region A turned (tag and check macros at the inner corner, data macros at the far
       end); placement picture ``runs/trial_16.png``
     - global route converged after 4 extra iterations with no overflow (setup +60.15 ps, hold +10.01 ps on the
       flow's estimate); detailed route with no violations after 9 passes, 2 hours 4 minutes on fifteen threads;
       final database
     - +1.42 (flow's extraction)
     - 0.0
     - -0.12 at FF (flow's extraction)
     - 0
     - 0 router violations
     - 25,439 (design area)
     - -
   * - ci-dry-28
     - ad2a616 in a clean clone beside the checkout, with an empty HOME (``.ci/run``), beside trial-16e's detailed
       route on fifteen threads
     - CI: **PASS** in 2,312 s (38.5 minutes, slowed by the route); function checks (bench 16 of 16, FIGURE 4 / 1 /
       5 / 1,093; mutants 28 of 30, 19 of 20 in control logic, survivor 91 again), placement check, floorplan check
       (57.6% reported, 54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 57.6% at placement
   * - signoff-t16e
     - trial-16e's final database, base variant, ``--only parasitics,slack,clocks,electrical,corners``
     - parasitics, electrical and corners pass; slack open: setup met at every corner, hold at FF -2.6 ps on the
       ``scan_in[4]`` hop (1 of 27,728 endpoints), against the pending hold row; clocks 16 of 17, failing only on
       the stale pending row for clock slew (removed); other checks not run
     - +1.4
     - 0.0
     - -2.6 at FF
     - -
     - -
     - -
     - -
   * - eco-t3
     - trial-16e's ECO inputs (four swaps, seven edits), ``flow/eco_apply.tcl`` with the scan-enable nets routed
       again (409 nets), seven threads; ``runs/trial_16.rst``
     - ECO route only: no DRT-1231 stop; 8,151 violations after the first pass, 18 after the sixth; killed by the
       out-of-memory handler in the seventh, beside route-14's detailed route
     - -
     - -
     - -
     - -
     - 18 router violations (unfinished)
     - -
     - -
   * - route-14
     - 3fe55bf for the base flow, then 0364694 (``flow/eco_apply.tcl`` with the scan-enable step) for ``make signoff``,
       in a clean clone; routing and the ECO stage on fifteen threads; ``runs/route_r14.rst``, picture
       ``runs/route_r14.png``
     - ``make signoff`` to its end, 5 h 14 min in all; base variant byte for byte trial-16e's; the ECO stage's
       detailed route 0 violations after 7 passes in 30.7 min; ``make signoff failed: signoff own-checks``
     - +5.7
     - 0
     - +6.2 (FF)
     - 0
     - 0 router violations
     - 11,344.0
     - 60.1%
   * - signoff-r14
     - route-14's ECO variant, inside its ``make signoff`` (``-j 12 --record``, signoff 1.6d)
     - **SIGNOFF FAIL**, 26 passed; failed rtl (7 of 986 outputs, 4,829 of 12,535 registers and 2,356 of 2,560
       macro inputs unmatched; recoded state registers have no partner); own clock table at SS skew 84.2 ps against
       80 (own check, not sign-off's)
     - +5.7
     - 0
     - +6.2 (FF)
     - -
     - 0 beyond the stock classes
     - 11,344.0
     - -
   * - rtl-p1
     - 0364694 with ``SYNTH_ARGS="-noabc -nofsm"`` in a clean clone (synthesis only); ``runs/route_r14.rst``
     - sign-off's rtl check alone on the synthesised netlist: **PASS**, 7 of 7 items (2,284 of 41,388 compare points
       on random cycles); 69,692 cells, 22,789 um2 in the flow's count
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-29
     - d87827e (``-nofsm`` synthesis) in a clean clone with an empty HOME (``.ci/run``), on the idle machine
     - CI: **PASS** in 1,138 s (19.0 minutes); function checks (bench 16 of 16, mutants 28 of 30, survivors 2, 27
       and 91), placement check, floorplan check (57.5% reported, 54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 57.5% at placement

   * - route-15
     - c267008 for the base flow (first layout of the ``-nofsm`` synthesis), then d384175 (the ECO stage's
       early-register step) for ``make signoff``, in a clean clone; routing and the ECO stage on fifteen threads;
       ``runs/route_r15.rst``, picture ``runs/route_r15.png``
     - ``make signoff`` to its end, 6 h 13 min in all; global route setup +38.56 ps, hold +10.00 ps, no overflow;
       detailed route 0 violations after 8 passes in 2 h 15.8 min; the ECO stage's route 0 after 7 passes;
       ``make signoff passed``
     - +13.3
     - 0
     - +5.9 (FF)
     - 0
     - 0 router violations
     - 11,295.6
     - 60.0%
   * - signoff-r15
     - route-15's ECO variant, inside its ``make signoff`` (``-j 12 --record``, signoff 1.6d)
     - **SIGNOFF PASS**, 27 passed; own clock table 69.8 / 66.6 ps skew and 347.5 / 254.7 ps insertion at SS / FF;
       scan shift 17 of 17; four-state simulation in both reset orders
     - +13.3
     - 0
     - +5.9 (FF)
     - -
     - 0 beyond the stock classes
     - 11,295.6
     - -
   * - release-r15
     - route-15's ECO variant, ``signoff run --release -D variant=eco -j 10`` in the clone at d384175 with the
       pending list emptied as in 2da23f6
     - **SIGNOFF PASS**, 28 passed (the record check among them, 19 of 19 figures equal to signoff-r15's);
       not applicable: lock (no lock beside the clone; ``signoff lock`` in the main checkout reads LOCK PASS), frozen,
       antenna, rebuilt, levels, faults
     - +13.3
     - 0
     - +5.9 (FF)
     - -
     - 0 beyond the stock classes
     - 11,295.6
     - -

   * - ci-dry-30
     - 07a9fbd (release 1.2's records) in a clean clone with an empty HOME (``.ci/run``), on the idle machine
     - CI: **PASS** in 1,255 s (20.9 minutes); function checks (bench 16 of 16, mutants 28 of 30, survivors 2, 27
       and 91), placement check, floorplan check (57.5% reported, 54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 57.5% at placement

   * - tag-sweep
     - afa6421 (the ecc run's tag code sweep), ``make ci-function FUNCTION_JOBS=6``, beside the flow's placement
     - function checks: bench 16 of 16, coverage 99.46% / 99.34%, mutants 28 of 30 and 19 of 20 (survivors 2, 27
       and 91), 4 min 29 s; the bench fails its ecc run on the tag code with column 21 changed to ``6'h2e``, which
       the bench of d68339e passes; again at e508a20 with the same figures
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - route-16
     - d68339e in a clean clone, ``make final`` and ``make eco`` (``FLOW_CORES=8 ROUTE_CORES=15``), on a faster
       machine than route-15's; the same flow inputs as route-15
     - ECO variant to its end, 3 h 13 min in all (base flow 2 h 30 min, detailed route 1 h 31 min, ECO stage
       43 min); global route +38.56 / +10.00 ps, no overflow; detailed route 43,331 / 8,715 / 7,265 / 601 / 82 / 29
       / 23 / 0 violations and the ECO route 8,500 / 1,152 / 581 / 45 / 9 / 9 / 0, as in route-15; eco_check setup
       +13.3 ps SS, hold +5.9 ps FF
     - +13.3
     - 0
     - +5.9 (FF)
     - 0
     - 0 router violations
     - 11,295.6
     - 60.0%
   * - signoff-r16
     - route-16's ECO variant, ``signoff run -D variant=eco -j 12`` from the main checkout at ae0f59e (the tag code
       sweep), with its flow results linked in; signoff 1.6d, 29 min
     - **SIGNOFF PASS**, 29 passed (the record check 19 of 19, every figure equal to signoff-r15's; gatesim 24 of 24
       with the sweep; rtl 7 of 7; mutants 28 of 30, 19 of 20); own checks, scan shift and the four-state
       simulation not run again, since they read neither the bench nor anything that changed; layout picture
       ``runs/route_r15.png``, the same layout
     - +13.3
     - 0
     - +5.9 (FF)
     - -
     - 0 beyond the stock classes
     - 11,295.6
     - -

   * - gs-r16b
     - route-16's ECO variant, ``signoff run -D variant=eco --only gatesim -j 9`` from the main checkout at e508a20
       (the sweep in one loop)
     - gatesim 24 of 24, the ecc run with the sweep on the synthesized and final netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-31
     - e57c1d4 (the tag code sweep) in a clean clone with an empty HOME (``.ci/run``), beside route-16's flow
     - CI: **PASS** in 905 s (15.1 minutes); function checks (bench 16 of 16, mutants 28 of 30, survivors 2, 27
       and 91), placement check, floorplan check (57.5% reported, 54.0% at RTL freeze) and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 57.5% at placement

   * - ci-dry-32
     - 75d9b74 (route-16 and signoff-r16 records) in a clean clone with an empty HOME (``.ci/run``), on the idle
       machine
     - CI: **PASS** in 877 s (14.6 minutes); function checks (bench 16 of 16, mutants 28 of 30), placement check,
       floorplan check and early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - 57.5% at placement

Records
=======

* ``place_timing.rst``: the first placement and the RTL changes that took WNS from -401 to -56 ps.
* ``ci_dry_run.rst``: the first clean CI run at ``LINE_BUFFERS`` 2, and the power grid fault it found.
* ``ci_dry_run_2.rst``: the CI run that passed, and the set-index paths that its placement missed.
* ``grid_fix.rst``: the power grid change that connects every macro wherever it stands.
* ``grid_2.rst``: M7 straps in place of the via stacks from M5 to M8, and the flow's drop estimate.
* ``grid_3.rst``: the drop split by layer, and the grid sized from it.
* ``route_r1.rst``: the first run past placement, why the stock clock tree was dropped, and timing at global route.
* ``place_3.rst``: the one-hot state read and its placement.
* ``route_r4.rst``: the clock tree study, route-3's stop, route-4 to GDS, and the hold buffers on shift hops.
* ``signoff_r4.rst``: the first whole sign-off run, on route-4, and the ECO stage's stop.
* ``timing_correlation.rst``: route-4 timed in the flow's way and in sign-off's, and the repair margins that follow.
* ``eco_1.rst``: the ECO stage on route-4's routed database, why it stopped on RSZ-0074, and the repair by sizing
  and hold buffers.
* ``own_checks_bad_inputs.rst``: the own sign-off scripts on a test tree and on bad inputs.
* ``place_7.rst``: region B re-planned so that no pipeline bank spans the left arm, and the tree on that placement.
* ``route_r5.rst``: route-5, the first full run with region B at the joint, and its global route.
* ``place_8.rst``: region B's data macros upside down, and the D stage's cost at placement.
* ``cts_7.rst``: the macro clock taps driven through repeaters, the flop spread by gate, and which placement estimate
  of the clock follows the extraction.
* ``handoff_r4.rst``: the hand-off views and the clock-arrival table from route-4, and the gaps fixed in the views.
* ``route_r6.rst``: route-6, ``make signoff`` from a clean checkout, its detailed route and clock tree after
  routing, and the ECO stage's stop.
* ``signoff_r6.rst``: the sign-off run on route-6 and the checks that still miss.
* ``eco_2.rst``: the ECO stage on route-6, why its detailed route and in-place extraction were dropped, the Vt-swap
  stage and its sign-off run, and the moves that went to the clock tree and global-route stages.
* ``ci_time.rst``: where CI's time goes, the bench build that took 23 minutes, and the flow as the longer half.
* ``eco_3.rst``: the register tree moved to SLVT by the ECO stage, on route-6, and signoff-r6s.
* ``route_r7.rst``: route-7, the first whole run of the tree stage's register moves and net splits, the port-buffer
  step that stopped global route, and the late SRAM clock chain behind its setup miss.
* ``route_r8.rst``: the register tree in SLVT at the tree stage, SRAM clock chains with delay stages, port buffers at
  their pins, and the tree-stage and global-route probes that chose them (partial: global route met setup at +13.9 ps;
  no detailed route), and the late D-stage leaf buffers read at its global route.
* ``route_r9.rst``: route-9, far leaf buffers moved up a level and a slew repair after the global-route repairs.
* ``eco_4.rst``: the ECO stage with routing on route-9: its edits, the DRT-1231 stops, the non-default rule that kept
  the route from closing, signoff-r9e, the Vt swaps after routing and signoff-r9f (SIGNOFF PASS).
* ``eco_5.rst``: the functional ECO of release 1.1 on release 1.0's routed database: the trials, the equivalence
  and chain findings, feco-3 and its sign-off signoff-w1.
* ``release_1_0.rst``: release 1.0: route-10, one ``make signoff`` from a clean checkout of 24834e8, its sign-off
  (signoff-r10, SIGNOFF PASS), the release bars, the views and what is open.
* ``mutant_draws.rst``: two review draws of mutants (``--seed 1`` and ``3``) that stopped on their baseline, and the
  cause traced to the draw's switch on a reset synchronizer pin; the sign-off's own draw stopping the same way once the
  ring reset case checked that pin, and the keep that followed.
* ``route_r11.rst``: route-11, ``make signoff`` from a clean clone of 498171b on a machine about half as fast, its
  stage times against route-10's, and ``make signoff-eco``.
* ``route_r12.rst``: the write-response records and six RTL mends in one new layout instead of an ECO: each mend
  and its test, the function checks, trial-12 and route-12 to global route, and the run stopped in detailed routing.
* ``route_r13.rst``: route-13, ``make signoff`` of the RTL before the second defect list on fifteen routing threads,
  its ECO stage's route that stalled at 231 violations, the sign-off of the base variant (signoff-r13) and the
  crossing entry that followed.
* ``route_r14.rst``: route-14, ``make signoff`` of the current RTL, its ECO stage routed to the end, its sign-off
  (signoff-r14, rtl failed on recoded state registers), the own clock table's skew miss and the synthesis probe.
* ``trial_14.rst``: the ECO stage's route tried again on route-13's inputs, the tree stage's far-register groups on
  route-13's placement, and trial-14 and trial-15, whose global routes did not converge beside cache A's data macros.
* ``route_r15.rst``: route-15, release 1.2: ``make signoff`` of the current RTL with the ``-nofsm`` synthesis and the
  ECO stage's early-register step, the cause of the early flops (the tree stage's far leaves), its sign-off
  (signoff-r15, SIGNOFF PASS), the own checks and the release bars.
* ``trial_16.rst``: why trial-15 did not route (its D stage in the joint, its data wires across data macro 0 on M6),
  the placement trials of the current RTL, region A turned (trial-16e), whose global route converged, and the ECO
  route with the scan-enable nets routed again (eco-t3).
* ``tag_code_sweep.rst``: a change of the tag code's column for reserved bit 21 that passed every test, why, and the
  ecc run's sweep of every single and adjacent double tag error that catches it.
