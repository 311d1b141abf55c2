Release 1.0 of l1c_pair
=======================

Release 1.0 is commit 01a284c on main. Its design state (RTL, constraints, flow, ECO stage, sign-off configuration
and own checks) is that of commit 24834e8; the commits from 24834e8 to 01a284c add records, documents and the
hand-off files written from the run below, and change no input of the flow, of sign-off or of CI. The runs
below name the commit each ran on.

The released run: route-10
--------------------------

Route-10 is one ``make signoff`` from a clean clone of main at 24834e8, with an empty build folder, ``PYTHON_EXE`` set
to the machine's Python with the ``klayout`` module, and the Makefile's thread counts (eight for the flow, twelve for
detailed routing and the ECO stage, twelve jobs for sign-off). It ran from 05:59:41 to 09:17:51 UTC on 2026-12-23
(3 h 18 min wall time, peak resident memory 34.3 GB) and ended with ``make signoff passed``.

=========================================== ============= ==================================================
Step                                        Time (wall)   Result
=========================================== ============= ==================================================
synthesis to detailed placement             14.5 min      63,169 cells at synthesis (24 of them macros)
clock tree stage                            6.2 min
global route with its repair                23.1 min      setup +30.0 ps, hold +1.0 ps on the flow's
                                                          estimate, no overflow
detailed route (twelve threads)             1 h 27.6 min  42,144 violations after the first pass, 0 at the
                                                          end (peak 34.1 GB)
fill, final report, GDS                     8.3 min       base variant
ECO stage (twelve threads)                  28.4 min      53 Vt swaps, 25 cells added and routed (one
                                                          DRT-1231 restart), 11 Vt swaps after routing
sign-off (``-j 12 --record``), own checks,  30 min        SIGNOFF PASS, 28 passed (the rtl check 1,389 s of
scan shift, four-state simulation, views                  it); every later step passed
=========================================== ============= ==================================================

Times are from the stage files' dates and the stage logs.

The base variant repeats route-9 (a clean checkout of b803882, whose flow inputs equal 24834e8's apart from comments
and the ECO stage's scripts): the placement and tree databases are byte for byte the same, global and detailed routing
print the same figures pass for pass (42,144 / 9,627 / 8,051 / 736 / 134 / 71 / 18 ...), and the final DEF and
netlist are the same files; the SPEF differs only in its date line. The OpenROAD database files differ in their bytes,
so the database checksum in the manifest is new. The ECO stage then wrote the same swap lists and edit list as
signoff-r9f's and the same final DEF and netlist (ECO-4 record): the ECO stage's refactor of 24834e8 (the swap
margins set once) changed nothing in its result. Its detailed route stopped once on DRT-1231 at
``u_cache_a.u_line_buf.fill_beat_data[23]$_DFF_P_/SE``, destroyed that net's wires, and routed again in passes of
397 / 38 / 14 / 1 / 1 / 0 violations (peak 33.5 GB).

Checks on the ECO stage's result (``eco_check``, sign-off's extraction method, before the last swaps were made):

.. code-block:: text

   eco_check: setup at slow 5.3 ps, -43.2 ps before the stage
   eco_check: hold at slow 21.7 ps, 20.9 ps before the stage
   eco_check: setup at fast 245.7 ps, 246.7 ps before the stage
   eco_check: hold at fast 1.2 ps, -2.0 ps before the stage
   eco_final: 11 Vt swaps

Sign-off of the released database (signoff-r10)
-----------------------------------------------

``signoff run signoff/l1c_pair.toml -D variant=eco -j 12 --record`` inside that ``make signoff``:

.. code-block:: text

   SIGNOFF PASS l1c_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  func SS +5.3 ps (u_cache_a.g_way[2].u_data.u_macro/rd_out[125] to u_cache_a.u_pipe.g_row[0].data_q[80]),
          TT +189.2 ps, FF +245.2 ps; shift SS +1,018.6 ps, TT +1,095.4 ps, FF +1,137.0 ps
   hold   func and shift SS +21.8 ps, TT +12.5 ps, FF +1.2 ps (u_cache_a.u_pipe.t_wdata[38] to d_wdata[38])
   clocks clock slew at TT 38.6 ps, 0 of 12,205 pins over 60 ps; sign-off's clock_skew figure 61.0 ps
   signal slew 270.5 ps at SS, 257.2 ps at TT, 257.7 ps at FF, 0 pins over 320 ps
   ir     VDD 1.18% (8.27 mV), VSS 1.31% (9.17 mV), both at u_cache_a.g_way[1].u_tag.u_macro
   drc    0 beyond the stock rule classes; lvs, routing, crossings, gatesim, equiv, rtl, goals pass
   power  125.4 mW at TT on the workload run (108.1 mW of it in the macros); wire 812,600 um
   cells  69,992 placed standard cells (10,497.1 um2), 63,145 at synthesis, 12,205 registers

The figures equal signoff-r9f's, so ``--record`` left ``runs/signoff.csv`` unchanged.

The own checks in the same ``make signoff``:

.. code-block:: text

   clock table SS: skew 71.6 ps (limit 80), insertion 297.5 ps (limit 350), 32 macro clock pins, 12137 flops
   clock table FF: skew 60.7 ps (limit 80), insertion 213.8 ps (limit 350), 32 macro clock pins, 12137 flops
   hold buffers         2176, 158.6 um2, 1.51% of standard-cell area, limit 10%
   SLVT cells           8517, 12.17% of standard cells, limit 28%
   utilization          58.1%
   scan_shift_sim: PASS, 17 chains
   XCHECK PASS

The release bars
----------------

``signoff run signoff/l1c_pair.toml --release -D variant=eco -j 12 --out build/signoff/release`` ran in route-10's
checkout after ``make signoff`` and ``make handoff``, with the checkout at 24834e8 and the hand-off files that
``make handoff`` wrote (the state committed after it, whose flow, constraints and sign-off inputs are 24834e8's). It
took 21.6 minutes and read:

.. code-block:: text

   SIGNOFF PASS l1c_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same command ran again, into ``build/signoff/release_v1``, in the same checkout moved to 02521b1, the commit
that first carried this record (23.7 minutes): ``SIGNOFF PASS l1c_pair: 29 passed`` with the same checks passed and
not applicable. The commits after 02521b1 change only the integration notes (a sentence on the Liberty view's
clock-tree range), this record, the run table and the README, and remove a second copy of the layout picture.

Every check passed at the release bars, among them the record check, which a ``--record`` run does not judge: 19 of 19
main figures equal those in ``runs/signoff.csv`` within 2%. Not applicable, with the command's reasons: frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed for
comparison), levels (no macro is a hardened block with its own layout), faults (no project fault is listed).

What the command says it left out or estimated, in its notes on this run:

* rtl and equiv compare with ``scan_en`` at 0 and do not compare the scan outputs; in rtl, 2,150 of 40,569 compare
  points rest on 20,000 random cycles rather than a proof, and outputs that are always unknown in the RTL's random
  cycles are not compared there.
* drc ran the kit's deck on 120 of the die's 600 windows; 129,518 markers lie in 16 rule classes that stock blocks
  break too, and are not judged. The SRAMs are black boxes taken as their LEF pins in drc and lvs, and ASAP7 has no
  LVS deck, so lvs traced the GDS's metal and vias to the cells' pins without extracting devices.
* Timing of paths through the SRAMs, their power and the drop are estimates (typical-only models); one set of RC
  rules serves the slow and the fast corner; glitch power is left out.
* Mutants: 12 set aside by rule without proof; survivors 4 (the scrub decoder's uncorrectable flag of cache B stuck
  at 0) and 26 (a constant bit in the victim-dirty select of cache A).

Views
-----

``make views`` in the same ``make signoff`` wrote every view from the released database
(``build/flow/results/asap7/l1c_pair/eco/6_final.odb``, sha256 76f2b70fc38b148d...), with sign-off's extraction of
each corner; ``make handoff`` copied the abstract, both SDCs, the manifest and the clock-arrival table into
``doc/handoff``. The abstract, both netlists and both Liberty files have the same checksums as signoff-r9f's. The two
SDC files hold the same lines as signoff-r9f's in another order: ``write_sdc`` lists the macros' derates in an order
that changed between the two runs. The GDS and SPEF files differ in their date stamps.

``scripts/layout_image.py`` on the released database wrote a picture that is byte for byte ``runs/route_r9e.png``
(signoff-r9e's), since the picture colours cells by unit and the swaps after signoff-r9e move no cell; that file is
the README's picture of the release, and no second copy is kept.

CI
--

The CI path (function checks, flow to placement, placement check, early sign-off, floorplan check) is the same at the
release as at 24834e8, whose landing CI run took 669 s (ci-land-16 in the run table); the aim is 20 minutes.
A clean clone of f7f2ef7, the first commit of the release records, ran ``.ci/run`` with an empty HOME on the idle machine in
600 s, exit 0 (ci-dry-14); the commits after it change records and documents only.

Open at the release
-------------------

Nothing stands in the sign-off pending list. These are open, each listed in the specification's Known gaps or in the
ECO-4 record:

* ``bresp`` is not checked, so a failed WriteBack goes unreported (a listed gap for 1.0).
* Thin timing margins: setup at SS +5.3 ps and hold at FF +1.2 ps, both set by the ECO stage's edits.
* The ECO stage's detailed route restarts on DRT-1231 at a pin of an untouched net (about seven minutes each time),
  takes the tree's non-default rule off the root nets for its route, and cannot see in its analysis what its new cells
  do to the wires they load.
* The flow's wire estimate reads long wires short (+30.0 ps at global route against -43.2 ps at sign-off before the
  ECO stage).
* The SRAM models are typical only, so the clock arrival at the macro pins, the macro paths, power and drop are
  estimates.
* The mode-change bound has about 10 cycles to spare in the bench's worst case at two line-buffer entries, and is met
  in simulation of the RTL, not model-checked.
* Two of 30 mutants over all modules survive (bar met: 28 of 30; 20 of 20 in control logic).
* The committed SDC files change line order between runs of ``make views`` on the same layout (the macros' derates,
  as ``write_sdc`` lists them), so their diff shows moves that are not changes.
