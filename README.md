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

**Release 1.1, in progress: not signed off.** Release 1.1 reports failed WriteBacks (`bresp` SLVERR or DECERR) in
per-cache records read over the ring and on `mismatch` (interface document, Write responses). It is an ECO on
release 1.0's routed database: the RTL and bench changes are patches in `eco/`, the changed cones are copied into
the database with every release cell kept in place, and the ECO has its own sign-off configuration,
`signoff/l1c_pair_wberr.toml`, with release 1.0's database as its frozen start. Its first whole run (feco-3, made
step by step on route-10's database, not yet one `make signoff` from a clean checkout) read **SIGNOFF FAIL** with 27
checks passed, equivalence, the frozen checks, timing, DRC and LVS among them (signoff-w1, `runs/eco_5.rst`). Two
items failed, the port buffers of five ports that the new cones read and a bench precondition under gate-level
simulation; both are fixed in the scripts and the bench patch and stand in `signoff/pending` until a run confirms
them. The hand-off files are still release 1.0's.

![Layout of the release 1.1 ECO (feco-3): the ECO's cells in black, around the register ring and along the way to cache A's line buffers](runs/release_1_1.png)

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`. The released run, route-10, and its
sign-off run signoff-r10 are recorded in `runs/release_1_0.rst`, the ECO stage with routing in `runs/eco_4.rst`, the
earlier runs in their own records. Route-10 is `make signoff` from a clean checkout of 24834e8 (RTL ffe513e); its
own checks, scan-shift and four-state simulations ran inside that `make signoff`. Route-11 (`make signoff` from a
clean clone of 498171b, stopped after its release 1.0 sign-off) and its sign-off signoff-r11 repeated every release
1.0 figure of the table below except mutants (29 of 30); their own checks did not run (`runs/route_r11.rst`). The
release 1.1 column is open: its ECO has not been signed off.

| Target | Limit | Measured, release 1.0 | Run | Status | Release 1.1 ECO: feco-3 (edit at 786168f, timing rounds at bbe376f) and signoff-w1 (at b62f876); not signed off, 2 items pending |
|---|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | signoff-r10 at 24834e8 (bench on RTL ffe513e) | met | 4 (bench of the patched copy) |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met | 1.0 |
| Mismatch latency | 6 cycles | 5 | same | met | 5 |
| Mode change, idle fabric | 1,100 cycles | 1,090 with five store misses with dirty victims per cache outstanding | same | met in simulation of the RTL | 1,090; 1,040 with every walk WriteBack failed (`+test=wb_error`) |
| Setup at SS, 5% OCV | 0 ps | +5.3 ps in `func` (+189.2 ps at TT, +245.2 ps at FF); `shift` +1,018.6 ps | signoff-r10 at 24834e8 | met | +5.5 ps (+187.5 at TT, +243.6 at FF); `shift` +1,020.3 ps |
| Hold at SS, TT and FF | 0 ps | +21.8 ps at SS, +12.5 ps at TT, +1.2 ps at FF, both modes | signoff-r10 at 24834e8 | met | +21.6, +11.2, +4.3 ps |
| Clock skew, flops and macro clock pins | 80 ps | 71.6 ps at SS, 60.7 ps at FF on sign-off's extraction (own clock table; the hand-off copy is [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)); sign-off's own clock_skew figure 61.0 ps | route-10 at 24834e8 (`make own-checks` in `make signoff`); signoff-r10 | met | 69.1 ps at SS, 60.4 ps at FF (own clock table); sign-off 61.2 ps |
| Insertion delay | 350 ps | 297.5 ps at SS, 213.8 ps at FF | route-10 at 24834e8 | met | 302.2 ps at SS, 217.3 ps at FF |
| Hold buffers | 10% of cell area | 1.51% (2,176 buffers, 158.6 um2, the ECO stage's 17 among them) | route-10 at 24834e8 (`make own-checks`) | met | 1.51% (2,187 buffers) |
| SLVT cells | 28% | 12.17% (8,517 cells) | route-10 at 24834e8 (`make own-checks`) | met | 12.37% (8,763 cells) |
| Static IR drop per rail | 2.5% | 1.18% on VDD (8.3 mV), 1.31% on VSS (9.2 mV), with ideal supplies at the block's M9 pins | signoff-r10 at 24834e8 | met | 1.18% on VDD, 1.31% on VSS |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 58.1% in the released layout | synthesis at RTL freeze 7522606; route-10 at 24834e8 (`make own-checks`, `scripts/utilization.py`) | met | 58.3% in the ECO layout |
| Clock slew (sign-off clocks check) | 60 ps at TT | 38.6 ps, 0 of 12,205 clock pins over | signoff-r10 at 24834e8 | met | 40.7 ps, 0 of 12,306 clock pins over |
| Signal slew (sign-off electrical check) | 320 ps | 270.5 ps at SS, 257.2 ps at TT, 257.7 ps at FF, 0 pins over | signoff-r10 at 24834e8 | met | 271.8 ps at SS, 252.3 ps at TT, 252.7 ps at FF; port buffers failed (pending) |
| Scan shift through every chain | all chains | 17 of 17 chains pass | `make scan-shift` in route-10's `make signoff` at 24834e8 | met | 17 of 17 chains pass (chains 2% longer at most) |
| No control output unknown after reset (Icarus) | none | no unknown control output | `make xcheck` in route-10's `make signoff` at 24834e8 (RTL ffe513e) | met | no unknown control output (patched RTL) |
| Die area (bounding box of the L) | 59,164 um2 | 59,164 um2 (247.32 x 239.22 um) | outline at RTL freeze 7522606; signoff-r10 goals at 24834e8 | met | 59,164 um2 (frozen outline) |
| Cells as placed | about 52,000 (an estimate) | 69,992 standard cells without fill, decap and tap cells (10,497.1 um2), 2,176 of them hold buffers, and 24 macros; 63,145 cells at synthesis in sign-off's count | route-10 and signoff-r10 at 24834e8 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) | 70,834 (1,017 added, 175 removed by the ECO) |
| CI time | about 20 minutes | 10.0 minutes (600 s) on a clean clone with an empty HOME, idle machine; 11.2 minutes (669 s) in the landing CI run of 24834e8 | ci-dry-14 at f7f2ef7; ci-land-16 at 24834e8 | met | 9.5 minutes (571 s), ci-dry-15 at bbe376f; 10.9 minutes (651 s) at 2e97a8d; both with the patched bench |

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
  decode so that Icarus compiles it (ffe513e), with the same logic.
- The testbench passes its 15 runs. Coverage is 99.41% of lines and 99.29% of branches, and the mutant check catches
  28 of 30 over all modules and 20 of 20 in control logic (signoff-r10). All three run in CI, which took 11.2 minutes
  (669 s) in the landing CI run of 24834e8 (run table in `runs/README.rst`, causes in `runs/ci_time.rst`).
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

Open for release 1.1 (`runs/eco_5.rst`):

- One `make signoff` from a clean checkout, which rebuilds release 1.0 and then the ECO and signs off both, has not
  run to its end. Route-11 (a clean clone of 498171b) repeated route-10's release 1.0 flow figure for figure on a
  machine that ran it at about half the speed (detailed route 3 h 8 min against 1 h 28 min), so both halves would
  take about 12 hours, longer than a working session. Its release 1.0 sign-off (signoff-r11, signoff 1.6d) read
  **SIGNOFF PASS** with 28 passed and signoff-r10's figures; the run was stopped in the own checks that follow,
  before the release 1.1 half, when this work landed (`runs/route_r11.rst`).
  `make signoff-eco` now runs the second half alone on a kept release 1.0 database. The ECO part has not run with the
  two fixes of `signoff/pending` (port buffers, the bench's core reset case).
- The views and hand-off files of the ECO database were not taken into `doc/handoff`, since the ECO is not signed
  off; the integration notes still describe release 1.0.
- A snoop or a core access that waited for a failed WriteBack's response is answered as if memory held the line, and
  a failed walk WriteBack is recorded without its line (specification, Known gaps; design review W5 and W7).
- The ECO's timing repairs only what the change left short; setup at SS (+5.5 ps) and hold at FF (+4.3 ps) stay thin.
- The old `+test=ring` writes 0x0C as an unknown address; in the patched copy that is WB_ERROR_A, and the write is
  ignored only because it does not carry the count.
- Mutant 26 (a constant bit in cache A's victim-dirty select) cannot be caught in Verilator, which cuts the index of
  the part-select to its low bits (specification, Verification). Review draws with seeds 1 and 3 stopped before
  drawing, with `+test=reset_core` failing on the RTL as Yosys reads it. The cause is the draw's switch on an
  asynchronous reset pin of the core reset synchronizer: with that one switch joined straight to `rst_n` (what it
  gives when off) the baseline passes, as does the bench on the RTL itself; Verilator's exact event order behind it
  was not found (`runs/mutant_draws.rst`, runs mut-s1 and mut-s3 at 498171b).

Open at release 1.0 (the specification's Known gaps and `runs/eco_4.rst` give the details):

- `bresp` is not checked, so a failed WriteBack goes unreported (closed by release 1.1).
- Hold at FF passes by 1.2 ps and setup at SS by 5.3 ps, both set by the ECO stage's edits; a change to the layout may
  need them chosen again.
- The ECO's detailed route stops on DRT-1231 on a pin of an untouched net (route-9 and route-10:
  `fill_beat_data[23]/SE`), and starts again with that net's wires destroyed, which costs about seven minutes. The pins
  cannot be found before routing: the router's pin access gave every signal pin an access point.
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
- The mode-change bound is met with about 10 cycles to spare, in simulation of the RTL; the mode change is not
  model-checked. Two of 30 mutants survived at signoff-r10; a case of `+test=cases` now catches mutant 4, and 29 of 30
  are caught on the frozen bench and on the patched copy's (signoff-w1).

## Use

| Command | What it does |
|---|---|
| `make -j4 ci` | The CI test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global and detailed placement, then the placement check, `signoff run --early` on the placed database and the floorplan and scan target check (`FUNCTION_JOBS`, `FLOW_CORES`) |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench-sizes` | The testbench's runs on copies of the RTL with `LINE_BUFFERS` at 4 and 6 (`BENCH_SIZES`, `BENCH_SIZES_RUNS`); outside CI, about 4 minutes on two cores |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, from `flow/flow.mk` (`FLOW_CORES`, `FLOW_VARIANT`) |
| `make own-checks` | Clock-arrival table at SS and FF, cell shares and utilization on the final database |
| `make signoff` | Release 1.0: the flow to the final database, the ECO stage, the whole sign-off run and the own checks; then release 1.1: the functional ECO, its sign-off run, its own checks and the hand-off views |
| `make signoff-eco` | The release 1.1 half of `make signoff` alone, on the release 1.0 database that an earlier `make signoff` of the same commit left in `build/` (about 12 hours for both halves on the slower machine of route-11, `runs/route_r11.rst`) |
| `signoff run signoff/l1c_pair.toml --release -D variant=eco --out build/signoff/release` | The release bars on the database that `make signoff` judged (nothing may be open) |
| `make views` | Hand-off views from the final database of the variant that `make signoff` judged (or `FLOW_VARIANT`) into `build/views` |
| `make handoff` | Copies the abstract, both SDCs and the clock-arrival table into `doc/handoff/` |
| `make eco-sources` | Copies `rtl/`, `tb/` and `tests/` to `build/eco/src` and applies the release 1.1 patches in `eco/` there |
| `make eco-function` | Release 1.1's functional ECO on release 1.0's routed database: synthesis of the patched copy (variant `wberr_rtl`), its changed cones copied in and routed (`wberr_edit`), then `make eco` on the result (`wberr`) |
| `signoff run signoff/l1c_pair_wberr.toml` | Sign-off of release 1.1 (the ECO's configuration, with the frozen checks against release 1.0's database) |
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
| `scripts/` | Own checks: floorplan and scan targets, clock table, cell shares, utilization, scan shift and four-state simulation |
| `signoff/` | Sign-off configuration with the specification's limits, and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records, layout picture and report excerpts |
