Route-9: far leaf buffers moved up a level, and a slew repair after the global-route repairs
============================================================================================

Route-9 is ``make signoff`` from a clean checkout of b803882 with an empty build folder, at the recorded thread counts
(eight for the flow, twelve for detailed routing), on the machine of route-8.

Cause and change
----------------

On route-8's tree database the global-route estimate read the ten registered slice selects of cache A's D stage about
30 ps after every other clock pin of ``clk`` (``runs/route_r8.rst``, latest registers at global route): the tree
builder had hung their two leaf buffers on a parent buffer 74 and 104 um away, and the wire read 54 ps and 166 ps of
slew at global route where the placement estimate had read it short. The tree stage (``flow/cts_post.tcl``) now hangs
a leaf buffer that lies more than ``CTS_LEAF_REACH`` (60 um) from its parent buffer on the parent's own input net, so
that the long wire stands in place of a buffer stage, before the SRAM clock chains are planned.

Route-8's global route also ended with one slew over the limit, 325.0 ps at SS at the scan input of
``u_cache_a.u_pipe.d_slice_select[47]``, at the end of a 56 um wire from a BUFx6f that the stage's repair_design had
placed before its timing repair. The global-route stage (``flow/grt_post.tcl``) now runs repair_design once more
after its repairs, and hold repair after that.

Probe before the run (three threads)
------------------------------------

The tree stage with the change, run at three threads on route-8's placement, moved the two leaf buffers and no
other, and read the flops at 246.3 to 286.2 ps on its estimate (route-8: 246.2 to 291.9 ps); its repair ended at
+50.4 ps with 1,589 hold buffers. The clock probe on that database (``scripts/clock_probe.tcl``, global route without
repair) read:

.. code-block:: text

   clock pins of clk (registers and SRAMs)   235.4 - 309.6 ps   (route-8's tree database: 251.7 - 346.9 ps)
   SRAM clock pins                           244.1 - 294.3 ps
   pins per 10 ps: 230: 1, 240: 3, 250: 35, 260: 1,716, 270: 2,948, 280: 4,900, 290: 2,219, 300: 339

That is a spread of 74.2 ps on the global-route estimate, against 95.2 ps before. Route-9's tree stage at eight
threads wrote the same database as this probe's at three (sha1 c0069c9169af), from the same placement as route-8
(sha1 31ffc11ca1c7), so the probe's figures are route-9's.

Global route (eight threads)
----------------------------

.. code-block:: text

   global-route stage: 21.3 minutes, setup +30.03 ps, hold +1.04 ps (route-8: +13.92 and +10.00 ps)
   stage repair_design: 343 slew violations, 581 buffers in 331 nets, 83 resized
   stage repair_timing: 79 buffers, 565 hold buffers; grt_post hold: 1 buffer
   grt_post repair_design: 43 slew violations, 51 buffers in 43 nets; hold after it: 4 buffers (+1.94 -> +10.0 ps)
   stage report after the incremental route: 5 slew violations, worst 386.5 ps at SS
     (u_lockstep.stage1_rdata[47] and u_cache_a.u_line_buf.fill_beat_data[47], their D pins)

Setup at global route gained 16 ps over route-8, which is the latest registers' 37 ps coming earlier less what the
repair traded. The added repair_design did not do what it was for: it found 43 nets over the limit after the
repairs, where route-8's report had shown one, and the stage's report after its incremental route still read five
pins over, up to 386.5 ps, on AXI read-data bits that run from port buffers at x = 183 to 189 um on the bottom edge
to cache A's line buffer and the lockstep stage at x = 45 to 62 um; the repeaters that it placed there drive about
110 um of wire each (19 fF). Hold after the stage's last incremental route read +1.04 ps, under the stage's 10 ps
margin, where the repair before it had ended at +10.0 ps.

Detailed route and final report (base)
--------------------------------------

.. code-block:: text

   detailed route: 1 h 29 min at twelve threads (peak 33.5 GB), 0 violations after the last pass
     passes: 42,144 / 9,627 / 8,051 / 736 / 134 / 71 / 18 / ... / 1 / 0
   fill, final report and GDS: 5.3 minutes
   final report (flow's extraction): setup at SS -43.19 ps (TNS -182.8 ps), hold at FF -0.33 ps
   stage times (min:s): synthesis 2:17, floorplan 1:50, placement 8:33, tree stage 5:33, global route 21:18

The picture of the routed layout is ``runs/route_r9.png`` (``scripts/layout_image.py`` on the final database; macros
hatched, cells coloured by unit, fill left out).

Sign-off of the base variant (signoff-r9b)
-------------------------------------------

``make signoff`` ran the ECO stage first, and it stopped with a segmentation fault at its first Vt swap (in
``GlobalRouter::addDirtyNet``, reached from ``dbInst::swapMaster`` inside ``repair_timing``), as on route-7; so the
target judged the base variant. Sign-off read SIGNOFF FAIL, 25 passed; failed: slack; open: clocks, electrical:

.. code-block:: text

   slack       setup func SS -43.2 ps, 16 of 26,962 endpoints, TNS -182.8 ps:
                 u_cache_a.g_way[2].u_data.u_macro/rd_out[125] to u_cache_a.u_pipe.g_row[0].data_q[102]/D
                 (the SRAM output drives 48 fF, and its wire reads 173.5 ps at SS)
               hold func and shift FF -3.6 ps, 1 endpoint: scan_in[8] to cache B line-buffer row 1 (SI)
   electrical  slew at SS 343.5 ps on 2 pins (u_lockstep.stage1_rdata[45]/D, u_cache_a.u_line_buf.fill_beat_data[45]/D),
               at TT 328.8 ps on 2, at FF 321.9 ps on 1
   clocks      slew at TT 104.6 ps on 2 of 12,205 pins (u_cache_a.u_pipe.d_slice_select[31]/CLK); skew and
               insertion items pass
   ir, drc, lvs, routing, rtl, goals, gatesim, power: pass

The own checks on the same database read the clock table within its limits (skew 71.0 ps and insertion 295.6 ps at
SS, 60.5 ps and 212.4 ps at FF, 32 macro clock pins and 12,137 flops), hold buffers at 1.50% of the standard-cell
area (2,159), SLVT cells at 12.12% (8,480) and utilization over the L at 58.1% (69,968 standard cells, 10,494.8 um2).
The scan-shift simulation and the views of the base variant were stopped so that the ECO stage could run.

So moving the far leaf buffers up a level brought skew under its limit (route-6's signoff-r6s: 77.1 ps at SS with
the ECO stage's register tree), and setup fell to a macro output wire that the flow's estimate read short: the same
class that ``runs/timing_correlation.rst`` measured (the global-route estimate up to 70 ps optimistic).

The ECO stage
-------------

``repair_timing`` on a routed database has now crashed at its first swap on two layouts, so the stage picks its own
swaps (``flow/eco.tcl``, 5feaefe): each round takes the worst path to every endpoint under 5 ps of setup at SS and
moves its cells one Vt faster, leaving out the clock network, the SRAMs and cells with under 10 ps of hold, then the
worst path to every hold miss at FF and moves its cells one Vt slower where they keep 30 ps of setup; a cell moves
one way only, and a round that changes nothing ends the loop. A trial at three threads in route-9's checkout (variant
ecot) read:

.. code-block:: text

   eco: before slow setup  worst    -43.2 ps  total     -182.8 ps
   eco: before fast hold   worst     -2.0 ps  total       -2.0 ps
   eco: round 1, 53 cells swapped
   eco: round 2, 0 cells swapped
   eco: after  slow setup  worst      5.3 ps  total        0.0 ps   (on the stage's own extraction after the swaps)
   eco: after  fast hold   worst     -2.0 ps  total       -2.0 ps

The hold miss is on a scan-input hop whose two cells are RVT already, so no slower Vt is left; the stage's final check
lets it stand since it is no worse than before.

Sign-off of the ECO variant (signoff-r9)
----------------------------------------

``make signoff`` ran again in route-9's checkout after it was moved to 5feaefe, whose only change to the flow is the
ECO stage. Make found every stage of the base variant up to date (same routed database), the ECO stage made the same
53 swaps as the trial, and sign-off, the own checks, the scan-shift simulation, the four-state simulation and the
views ran on variant eco (39.4 minutes). Sign-off read SIGNOFF FAIL, 25 passed; failed: slack; open: clocks,
electrical, with the figures recorded in ``runs/signoff.csv``:

.. code-block:: text

   setup  func SS +5.3 ps, TT +190.2 ps, FF +245.0 ps; shift SS +1,018.6 ps, TT +1,095.4 ps, FF +1,137.0 ps
   hold   func and shift SS +20.5 ps, TT +11.4 ps, FF -3.6 ps (scan_in[8] to u_cache_b.u_line_buf.g_rows[1].row_q[0][26]/SI)
   clocks slew at TT 104.6 ps on 2 of 12,205 pins; sign-off's clock_skew 60.1 ps; port skew within limits
   electrical  as signoff-r9b (one net, 343.5 ps at SS)
   ir     VDD 1.18% (8.27 mV), VSS 1.31% (9.17 mV), both at cache A's tag macro of way 1
   drc    0 violations beyond the 16 rule classes that stock blocks break (129,538 markers on 120 of 600 windows)
   own checks: clock table SS skew 71.0 ps, insertion 295.6 ps; FF 60.5 ps, 212.4 ps; hold buffers 1.50% (2,159);
               SLVT 12.16% (8,509); utilization 58.1%; scan shift 17 of 17 chains; xcheck pass

The hold miss is the hop whose two buffers are RVT already: in an STA session on the same database and sign-off's
FF extraction, the capture flop in RVT read -0.6 ps and in SLVT -6.2 ps, so no Vt choice closes it. With the three
misses written in ``signoff/pending``, ``signoff run signoff/l1c_pair.toml -D variant=eco -j 12`` on the same
database (signoff-r9p) read SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical.

Open
----

* Hold at FF on one scan-input hop needs a buffer, so the ECO stage must learn to route. Its one trial with routing
  (route-6, ``runs/eco_2.rst``) did not lock the unchanged cells around its detailed placement, which moved
  neighbours under their wires; locking them is the first thing to try. The global-route stage's second
  repair_design and hold repair (b803882) left hold at +1.0 ps on its estimate where route-8 had +10.0 ps, so that
  step is to be judged again against the 10 ps margin.
* Signal slew on the net of ``axi_a_rdata[45]``'s port buffer, 112 to 143 um to its two flops, which the estimate
  read under the limit. A repeater on wires over a length limit before routing (repair_design's maximum wire length)
  is the candidate; not yet tried.
* Clock slew at TT on the registers of a leaf buffer that the tree stage moved up a level: a repeater on the lifted
  leaf's 70 um input wire is the candidate; not yet tried.
* The flow's estimate reads long wires short (setup +30.0 ps at global route, -43.2 ps on extraction, on an SRAM
  output wire of 48 fF), as ``runs/timing_correlation.rst`` measured; a repeater on long macro output wires is the
  candidate.
* These changes have not been through a whole run.

The setup and hold passes of the ECO stage were then folded into one procedure (``eco_swap_pass``), since they
repeated each other line for line. That version ran again on route-9's base database in the same checkout (variant
ecor, eight and twelve threads) and wrote the same list of 53 swaps, with the same figures before and after; its
GDS step was stopped, and no sign-off ran on it.

The two path collections of the loop were then folded into ``eco_path_cells``, which now runs the timer's search
itself. That version also ran on route-9's base database (variant ecor again, same threads) and wrote the same 53
swaps with the same figures after the swaps (setup at SS +5.3 ps, hold at FF -2.0 ps on the stage's extraction); its
GDS step was stopped, and no sign-off ran on it.
