# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair, release 1.0: route-10 with the ECO stage, whose picture is byte for byte the one of signoff-r9e kept here; macros hatched, cells coloured by unit, fill left out](runs/route_r9e.png)

**Release 1.0, commit 01a284c: SIGNOFF PASS** (signoff-r10, 28 checks passed, none open), from one `make signoff` in a
clean checkout of 24834e8 (route-10: synthesis to GDS in 2 hours 20 minutes on eight threads with detailed routing on
twelve, the ECO stage in 28 minutes, then sign-off, the own checks, the scan-shift and four-state simulations and the
hand-off views, 3 hours 18 minutes in all). The release bars (`signoff run signoff/l1c_pair.toml --release`) read
**SIGNOFF PASS** (29 passed, the record check among them). The release is recorded in `runs/release_1_0.rst`; the
hand-off files are in [doc/handoff](doc/handoff) and the notes for chip integration in `doc/integration.rst`.

**Current RTL: laid out, not signed off.** The RTL on main differs from release 1.0's in three ways. It reports failed
WriteBacks (`bresp` SLVERR or DECERR) in per-cache records read over the ring and on `mismatch` (interface document,
Write responses), and it mends six defects that release 1.0's RTL has: a snoop that hung when its write-back entry was
freed and taken again in the cycle of its lookup result, a livelock of more store misses to one set than it has ways
with four or more line-buffer entries, a ring command performed at power-up when the core reset is released before the
ring clock's first edge, a parked store hit that made its line UD before writing it, a tag error counted twice when
another lookup met its scrub, and stores to different ways of one set that did not stream at one per cycle. Each mend
has a test in the bench that fails on the RTL without it, the livelock's at four and six line-buffer entries in `make
bench-sizes` (`runs/route_r12.rst`). It also mends two defects found after them: two caches that miss on the same
lines took each line from each other before the request that fetched it could use it (a snoop of a freshly filled
line now waits for the replays of the requests that fetched it), and stores alternating over two or three ways of one
set streamed below one per cycle (the store buffer has three rows, written back oldest first over two write paths,
with the check rows read beside the data rows). Each has a test in the bench that fails without it. The change is one
new layout rather than an ECO, so `make signoff` builds, repairs and signs off the current RTL, with region A turned
(tag and check macros next to the inner corner, data macros at the far end; `runs/trial_16.rst`).

Route-14 is that `make signoff`, from a clean clone (`runs/route_r14.rst`): the base flow at 3fe55bf, then the
clone brought to 0364694, whose changes since 3fe55bf are outside the base flow, and `make signoff` there, 5 hours 14
minutes in all. Its ECO stage routed to the end, and sign-off of the ECO variant reads **SIGNOFF FAIL** (signoff-r14,
26 passed, rtl failed): slack, clocks, electrical, crossings, drc, lvs, power, ir and the function checks pass (setup
+5.7 ps at SS, hold +6.2 ps at FF), but the comparison of the final netlist with the RTL pairs neither the state
registers that synthesis recoded (Yosys's FSM pass made a one-hot `step` of seven flops in each snoop unit, where the
RTL's is three bits) nor thousands of registers fed by them. The own checks fail on the clock table's skew at SS,
84.2 ps against 80, between line-buffer rows of cache A and of cache B. Both misses need a new layout: the first a
synthesis that keeps the RTL's encoding (the flow now synthesises with `-nofsm`, and the rtl check passes on that
synthesised netlist, rtl-p1), the second a tree or ECO step for the 18 early flops, which is not written yet. `signoff/pending` lists the
rtl miss. The hand-off files are still release 1.0's.

The functional ECO that first carried the write-response records onto release 1.0's routed database (`eco/`,
`flow/function_eco.mk`, `flow/eco_cones.py`, `flow/function_eco_lib.tcl`, `flow/function_eco_netlist.tcl` and
`signoff/l1c_pair_wberr.toml`) stays in the tree, outside the build and CI. It runs at commit f0f6298, whose RTL is
still release 1.0's (`make eco-function` there; `runs/eco_5.rst`). Its last sign-off run, signoff-w1, read SIGNOFF
FAIL with two items, which are no longer listed as pending since the current RTL replaces that ECO.

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`. The released run, route-10, and its
sign-off run signoff-r10 are recorded in `runs/release_1_0.rst`, the ECO stage with routing in `runs/eco_4.rst`, the
earlier runs in their own records. Route-10 is `make signoff` from a clean checkout of 24834e8 (RTL ffe513e); its
own checks, scan-shift and four-state simulations ran inside that `make signoff`. Route-11 (`make signoff` from a
clean clone of 498171b, stopped after its sign-off) repeated every release 1.0 figure of the table except mutants
(29 of 30; `runs/route_r11.rst`). The last column is the current RTL, from route-14's `make signoff` (ECO variant,
signoff-r14, its own checks and simulations; `runs/route_r14.rst`), which is not signed off; misses are in bold.

| Target | Limit | Measured, release 1.0 | Run | Status | Current RTL: route-14 (base flow at 3fe55bf, `make signoff` at 0364694; ECO variant, signoff-r14 and its own checks); not signed off: open are the skew miss in bold and sign-off's rtl check (pending), the rest met |
|---|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | signoff-r10 at 24834e8 (bench on RTL ffe513e) | met | 4 (signoff-r14) |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met | 1.0 |
| Mismatch latency | 6 cycles | 5 | same | met | 5 |
| Mode change, idle fabric | 1,100 cycles | 1,092 with five store misses with dirty victims per cache outstanding (the run's bench, which marked the frame's end two cycles late, printed 1,090) | same | met in simulation of the RTL | 1,093 |
| Setup at SS, 5% OCV | 0 ps | +5.3 ps in `func` (+189.2 ps at TT, +245.2 ps at FF); `shift` +1,018.6 ps | signoff-r10 at 24834e8 | met | +5.7 ps in `func` (+187.1 ps at TT, +237.6 ps at FF); `shift` +971.8 ps |
| Hold at SS, TT and FF | 0 ps | +21.8 ps at SS, +12.5 ps at TT, +1.2 ps at FF, both modes | signoff-r10 at 24834e8 | met | +13.5 ps at SS, +15.4 ps at TT, +6.2 ps at FF, both modes |
| Clock skew, flops and macro clock pins | 80 ps | 71.6 ps at SS, 60.7 ps at FF on sign-off's extraction (own clock table; the hand-off copy is [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)); sign-off's own clock_skew figure 61.0 ps | route-10 at 24834e8 (`make own-checks` in `make signoff`); signoff-r10 | met | **missed at SS**: 84.2 ps at SS (cache A's line-buffer rows at 243.1 ps, cache B's at 327.4 ps), 65.7 ps at FF (own clock table); sign-off's own clock_skew figure 76.4 ps |
| Insertion delay | 350 ps | 297.5 ps at SS, 213.8 ps at FF | route-10 at 24834e8 | met | 327.4 ps at SS, 236.8 ps at FF |
| Hold buffers | 10% of cell area | 1.51% (2,176 buffers, 158.6 um2, the ECO stage's 17 among them) | route-10 at 24834e8 (`make own-checks`) | met | 1.45% (2,264 buffers, 165.0 um2, the ECO stage's 6 among them) |
| SLVT cells | 28% | 12.17% (8,517 cells) | route-10 at 24834e8 (`make own-checks`) | met | 13.49% (10,288 cells) |
| Static IR drop per rail | 2.5% | 1.18% on VDD (8.3 mV), 1.31% on VSS (9.2 mV), with ideal supplies at the block's M9 pins | signoff-r10 at 24834e8 | met | 1.24% on VDD (8.68 mV), 1.33% on VSS (9.29 mV) |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 58.1% in the released layout | synthesis at RTL freeze 7522606; route-10 at 24834e8 (`make own-checks`, `scripts/utilization.py`) | met | 57.6% at placement in the outline of RTL freeze (CI's floorplan check, ci-dry-28); 60.1% in route-14's layout |
| Clock slew (sign-off clocks check) | 60 ps at TT | 38.6 ps, 0 of 12,205 clock pins over | signoff-r10 at 24834e8 | met | 42.7 ps, 0 of 12,588 clock pins over |
| Signal slew (sign-off electrical check) | 320 ps | 270.5 ps at SS, 257.2 ps at TT, 257.7 ps at FF, 0 pins over | signoff-r10 at 24834e8 | met | 268 ps at SS, 235.2 ps at TT, 239.7 ps at FF, 0 pins over |
| Scan shift through every chain | all chains | 17 of 17 chains pass | `make scan-shift` in route-10's `make signoff` at 24834e8 | met | 17 of 17 chains pass (route-14) |
| No control output unknown after reset (Icarus) | none | no unknown control output | `make xcheck` in route-10's `make signoff` at 24834e8 (RTL ffe513e) | met | no unknown control output, in both reset orders (`make xcheck` in route-14) |
| Die area (bounding box of the L) | 59,164 um2 | 59,164 um2 (247.32 x 239.22 um) | outline at RTL freeze 7522606; signoff-r10 goals at 24834e8 | met | 59,164 um2 (outline unchanged) |
| Cells as placed | about 52,000 (an estimate) | 69,992 standard cells without fill, decap and tap cells (10,497.1 um2), 2,176 of them hold buffers, and 24 macros; 63,145 cells at synthesis in sign-off's count | route-10 and signoff-r10 at 24834e8 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) | 76,279 standard cells without fill, decap and tap cells (11,344.0 um2), 2,264 of them hold buffers; 69,899 at synthesis in sign-off's count (route-14) |
| CI time | about 20 minutes | 10.0 minutes (600 s) on a clean clone with an empty HOME, idle machine; 11.2 minutes (669 s) in the landing CI run of 24834e8 | ci-dry-14 at f7f2ef7; ci-land-16 at 24834e8 | met | 19.0 minutes (1,138 s) on a clean clone with an empty HOME at d87827e, the `-nofsm` synthesis, idle machine (ci-dry-29); 23.3 minutes (1,396 s) in the landing CI run of 3fe55bf, the base flow of route-14 |

## Status

Done:

- The specification, interface, integration notes and design review table are in `doc/`. The review table holds the
  findings of the first whole sign-off run, of an independent review of region B's floorplan and clock plan, and the
  runs that cover each.
- The RTL is complete at full size, with `LINE_BUFFERS` = 2 set by the sizing rule of the specification. **RTL freeze:
  commit 7522606.** The outline was derived from that synthesis (58,978 cells) at 54% over the L and is fixed from then
  on (247.32 x 239.22 um, notch 136.03 x 119.61 um). Two changes followed, each with a run as its reason: the mode walk
  starts beside the drain in a buffer of its own (25f30a9, the bench's mode-change figure), and the D stage's row
  select is registered once per 16-bit slice (df73618, route-4's worst setup path). A third rewrote that select's
  decode so that Icarus compiles it (ffe513e), with the same logic. After release 1.0 the write-response records
  (679a175) and the six mends (merged at f8d2ac9) changed the RTL within the same outline.
- The testbench passes its 12 runs on the current RTL. Coverage is 99.45% of lines and 99.17% of branches (fn4), and
  the mutant check catches 28 of 30 over all modules and 20 of 20 in control logic (fn4). All three run in CI
  (18.4 minutes in the dry run ci-dry-24 at b06b50b, beside the end of a layout run; run table in `runs/README.rst`, causes in `runs/ci_time.rst`). At release 1.0 the figures were
  99.41%, 99.29% and 28 of 30 (signoff-r10).
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- Route-10, the released run, is one `make signoff` from a clean checkout of 24834e8: synthesis to GDS in 2 hours 20
  minutes on eight threads with detailed routing on twelve (1 hour 28 minutes of it), no router violation, the ECO
  stage in 28 minutes, and sign-off, own checks, simulations and views in 30 minutes. Its base layout is the same DEF
  and netlist as route-9's, and its ECO result the same as signoff-r9f's: the flow repeated itself at the same thread
  counts. The tree stage hangs leaf buffers that lie more than 60 um from their parent on the parent's input net,
  which took the clock table's skew from about 95 ps on route-8's global-route estimate to 71.0 ps at SS on sign-off's
  extraction (route-9).
- The ECO stage repairs the routed database in three steps (`runs/eco_4.rst`): Vt swaps that it picks path by path and
  makes with `replace_cell` (`repair_timing` crashed at its first swap on the routed databases of route-7 and route-9);
  new cells, chosen on the routed extraction (a copy of the leaf buffer beside each clock pin over the slew target, a
  repeater on each net over the signal slew target, an RVT buffer in front of each endpoint under 5 ps of hold at FF),
  placed with every other cell locked and routed by the incremental global router and detailed routing; and Vt swaps
  again on the routed result. On route-9 the routed edits took clock slew, signal slew and hold from misses to passes
  (signoff-r9e), and the swaps after routing took setup at SS from -1.25 to +5.3 ps (signoff-r9f); route-10 repeats
  both.
- `make views` writes the hand-off views, and `make handoff` copies the abstract, both modes' SDC and the
  clock-arrival table into `doc/handoff/`, from the released database (route-10, variant eco; its manifest names the
  database's checksum). The integration notes give the outline, orientations, pins, supply straps, the drop left to
  the chip's grid, the clock arrival and the port budgets from the same run.

Open for the current RTL (`runs/route_r14.rst`, `runs/trial_16.rst`, `runs/trial_14.rst`, `runs/route_r13.rst`,
`runs/route_r12.rst`):

- The current RTL has no signed-off layout. Route-14's sign-off (signoff-r14) fails one check, rtl: 7 of 986
  outputs (`ace_a_crresp` and `ace_b_crresp` bits), 4,829 of 12,535 registers' next states and 2,356 of 2,560 macro
  inputs are not matched, and 100 registers of the RTL and 56 of the netlist have no partner, among them the seven
  one-hot flops of each snoop unit's `step`, which the RTL encodes in three bits. The bench passes on the synthesised
  and the final netlist (gatesim) and the final netlist equals the synthesised one (equiv); what is unmatched is the
  comparison with the RTL. A synthesis without Yosys's FSM pass keeps `step` in three flops, and the rtl check
  passes on that synthesised netlist (rtl-p1, `runs/route_r14.rst`), so the flow's synthesis now runs with
  `-nofsm`; no layout of it has run. `signoff/pending` lists the miss with route-14's figures.
- The own clock table at SS reads 84.2 ps of skew against the limit of 80 ps (route-14): cache A's line-buffer rows
  at 243.1 ps, cache B's at 327.4 ps; sign-off's own clock_skew figure is 76.4 ps, and FF reads 65.7 ps. The ECO
  stage's skew step moves only SRAM clock pins. Not mended; it needs the tree stage or an ECO step for early flops.
- Setup at SS is +5.7 ps after the ECO stage's Vt swaps (+1.4 ps on the base variant), on an SRAM read path of cache
  A's D stage.
- The ECO stage's route, which stopped on DRT-1231 at scan-enable pins of untouched flops on route-9, route-10,
  route-13 and trial-16e, ran to the end on route-14: the stage now takes the wires off the 409 scan-enable nets
  before its first attempt, and the route ended with no violations after seven passes in 30.7 minutes (peak 35.5 GB).
  The cause: the scan-enable pin of SDFHx1 has a 1 um M2 shape, which the flow's route joins anywhere along it
  (4,367 of 12,616 such pins more than 0.8 um from their preferred access point, `scripts/access_joints.py` on
  trial-16e), and the router stops where a box that it routes holds such a joint but none of the pin's access points.
  On route-13's inputs the stage's route had stalled at 231 and 170 violations (eco-t1, eco-t2), mostly on the long
  port net whose load took a hold buffer; route-14's edits did not touch such a net, so that weakness stands.
- Hold on scan-input hops loses about 12 ps from the global-route estimate to sign-off (signoff-r13 `scan_in[0]`
  -2.1 ps, signoff-t16e `scan_in[4]` -2.6 ps on base variants); only the ECO stage mends it (route-14: two buffers).
- The review of the snoop hold (design review, Snoop hold for a filled line) found L1: a correctable error in the tag
  that the fill wrote ends the hold at the fetching request's first replay, so a snoop can take the line before the
  second one. Not mended; the interface document names it. The review of the three-row buffer found B2 (a fill waits
  behind rows of every way) and B7 (the pipeline model keeps the plan's two rows), both open.
- The refetch trials fail without the snoop hold because requests wait past their 2,000-cycle bound; with the current
  store buffer that traffic no longer hangs for good, and the seeds were chosen against this pipeline, so a later
  timing change can make them pass without the hold.
- The independent review of the six mends (design review, RTL mends after release 1.0, read from the RTL without
  simulation) found one minor fault, R1: a request that parked behind another request to the same line, not on the
  fill's entry, is not protected by the kept way, so with four or more entries another miss can evict the line before
  it replays and it fetches the line again. Not mended; the interface document states the narrower guarantee.
- The store rate's mend changes the plan's store buffer: three rows instead of two, written back oldest first over
  two paths, and the check rows read in T beside the data rows (specification, Store buffer). A synthesis of `l1c_pipe`
  alone grows from 13,604 to 15,659 cells and from 2,154 to 2,217 flops, and the flow's synthesis of the block
  (trial-14, at 4171edb) has 70,403 cells against route-13's 64,474. Its review (design review, Store buffer of three
  rows) found one serious fault, fixed, and minor ones, of which B2 (a fill waits behind rows of every way) and B7
  (the pipeline model keeps the plan's buffer) are open. The review saw the per-way form, not the two paths.
- `make bench-sizes` (the bench with four and six line-buffer entries, about 4 minutes, outside CI) fails in
  `+test=cases` on one case, a walk that meets an uncorrectable tag, whose stimulus needs both entries of a two-entry
  cache busy. Every other run and case passes at four and six entries, the snoop sweep and the replay cases among
  them. The livelock mend is tested only there, since two entries cannot reserve every way.
- The reset synchronizers carry no mutants in the sign-off check, because its instrumented simulation misses an
  asynchronous reset asserted between clock edges (specification, Known gaps). Mutant survivors: the victim-dirty
  part-select bit that Verilator cuts, and `is_fill[0]` in cache B's fill release, which appears redundant. In
  ci-dry-26 the draw also left control mutant 91 alive: the second write path's way compare stuck at 0, which no
  store stream of the bench or of a cycle model slows when it hits one way only; it has no test yet.
- A snoop or a core access that waited for a failed WriteBack's response is answered as if memory held the line, and
  a failed walk WriteBack is recorded without its line (specification, Known gaps; design review W5 and W7).
- The old `+test=ring` writes 0x0C as an unknown address; that is now WB_ERROR_A, and the write is ignored only
  because it does not carry the count.
- Review draws of mutants with seeds 1 and 3 stopped before drawing (`runs/mutant_draws.rst`); they were not run
  again on the current RTL.
- The Python model's self-test fails on three lines of `tests/cases/errors.txt` that use the `id` command, which the
  model does not know.

Open at release 1.0 (the specification's Known gaps and `runs/eco_4.rst` give the details):

- `bresp` is not checked, so a failed WriteBack goes unreported (checked in the current RTL).
- Hold at FF passes by 1.2 ps and setup at SS by 5.3 ps, both set by the ECO stage's edits; a change to the layout may
  need them chosen again.
- The ECO's detailed route stopped on DRT-1231 on a pin of an untouched net (route-9 and route-10:
  `fill_beat_data[23]/SE`) and started again with that net's wires destroyed, about seven minutes each time. Every
  such stop since has named a scan-enable pin too, and the ECO stage now routes all scan-enable nets again before its
  first attempt; route-14's ECO route then ran to the end (`runs/route_r14.rst`).
- The ECO route takes the tree's non-default rule (double spacing) off the root nets, since the routed wires read back
  against it broke it in 348 places. Wires that the ECO reroutes on those nets keep the default rules only.
- The analysis session cannot see what its new cells do to the wires they load (the D-stage clock copy cost 6.6 ps of
  setup); the swaps after routing mend that only where a Vt is left.
- The flow's estimate reads long wires short: setup at global route read +30.0 ps and sign-off -43.2 ps before the
  ECO stage, on an SRAM output wire of 48 fF (173.5 ps), the class of `runs/timing_correlation.rst`.
- The SRAM models are typical only, so the clock arrival at the macro pins, the macro paths, power and drop are
  estimates.
- Limits of what sign-off ran, from its notes on signoff-r10 and the release run: the DRC deck ran on 120 of the
  die's 600 windows; the RTL-to-netlist comparison holds 2,150 of 40,569 compare points on 20,000 random cycles
  rather than a proof, with `scan_en` at 0 and the scan outputs not compared; the SRAMs are black boxes in DRC and
  LVS, and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins (`runs/release_1_0.rst`).
- The committed SDC files change between runs of `make views` on the same layout: `write_sdc` lists the macros'
  derates in an order that differs from run to run (route-10 against signoff-r9f), so a diff of them shows moved lines
  that are not changes.
- The mode-change bound is met with about 8 cycles to spare, in simulation of the RTL; the mode change is not
  model-checked. Two of 30 mutants survived at signoff-r10.

## Use

| Command | What it does |
|---|---|
| `make -j4 ci` | The CI test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global and detailed placement, then the placement check, `signoff run --early` on the placed database and the floorplan and scan target check (`FUNCTION_JOBS`, `FLOW_CORES`) |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench-sizes` | The testbench's runs on copies of the RTL with `LINE_BUFFERS` at 4 and 6 (`BENCH_SIZES`, `BENCH_SIZES_RUNS`); outside CI, about 4 minutes on two cores |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, from `flow/flow.mk` (`FLOW_CORES`, `FLOW_VARIANT`) |
| `make own-checks` | Clock-arrival table at SS and FF, cell shares and utilization on the final database |
| `make signoff` | The flow to the final database, the ECO stage, the whole sign-off run, the own checks, the scan-shift and four-state simulations and the hand-off views (5 hours 14 minutes in route-14, the base flow and `make signoff` together; routing and the ECO stage on fifteen threads) |
| `make bench-sizes` | The bench on copies of the RTL with four and six line-buffer entries (`BENCH_SIZES`; outside CI) |
| `signoff run signoff/l1c_pair.toml --release -D variant=eco --out build/signoff/release` | The release bars on the database that `make signoff` judged (nothing may be open) |
| `make views` | Hand-off views from the final database of the variant that `make signoff` judged (or `FLOW_VARIANT`) into `build/views` |
| `make handoff` | Copies the abstract, both SDCs and the clock-arrival table into `doc/handoff/` |
| `make eco` | The scripted ECO on a routed database: Vt swaps, new cells for clock slew, signal slew and hold with their routing, and Vt swaps after routing (`ECO_SOURCE`, `FLOW_VARIANT`) |

Tools: the machine's `signoff` command (the project's sign-off, used as installed), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 with the `klayout` module (`$PYTHON_EXE`) and, for `make model`,
rumur. `.ci/run` checks for them and installs the Debian packages it needs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural SRAM models |
| `tb/`, `tests/cases/` | Self-checking testbench, directed case files and bad inputs for the project's own checks |
| `model/` | Python transaction model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: outline, pins, macros, power grid, scan, clock tree |
| `scripts/` | Own checks: floorplan and scan targets, clock table, cell shares, utilization, scan shift and four-state simulation; `access_joints.py`, a read-only count of pins that a routed wire joins far from their preferred access point |
| `signoff/` | Sign-off configuration with the specification's limits, and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records, layout picture and report excerpts |
