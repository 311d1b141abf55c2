# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair, route-15 with the ECO stage; macros hatched, cells coloured by unit, fill left out](runs/route_r15.png)

**Release 1.2, commit 64e65ff: SIGNOFF PASS** (signoff-r15, 27 checks passed, none open), from one `make signoff` in
a clean clone (route-15): the base flow at c267008, then the clone brought to d384175, whose changes are outside the
base flow (the ECO stage's early-register step and the pending list), and `make signoff` there, 6 hours 13 minutes in all. The
own checks, the scan-shift and four-state simulations and the hand-off views passed in the same `make signoff`, and
the release bars (`signoff run signoff/l1c_pair.toml --release`) read **SIGNOFF PASS** (28 passed, the record check among them; release-r15). The release is recorded in
`runs/route_r15.rst`, the hand-off files are in [doc/handoff](doc/handoff) and the notes for chip integration in
`doc/integration.rst`. Since the release the bench's ecc run sweeps every single and adjacent double tag error
(`runs/tag_code_sweep.rst`); the RTL and flow are unchanged. Route-16 rebuilt the layout from a clean clone of the
same flow inputs (d68339e) with the same router counts and figures as route-15, and sign-off run signoff-r16 from
the checkout at ae0f59e on its ECO variant reads **SIGNOFF PASS** (29 passed, every recorded figure equal to
signoff-r15's, the bench on both netlists included). The sweep was then folded into one loop with the same
stimulus (e508a20), and gatesim on route-16 passed 24 of 24 again with it. The release before it is release 1.0 (commit 01a284c, route-10 at 24834e8); release 1.1, the
functional ECO of the write-response records on release 1.0's layout, was not signed off.

Against release 1.0, the current RTL reports failed WriteBacks (`bresp` SLVERR
or DECERR) in per-cache records read over the ring and on `mismatch` (interface document, Write responses), has a
store buffer of three rows written back oldest first over two write paths (specification, Store buffer), and mends
seven defects of release 1.0's RTL: a snoop that hung when its write-back entry was freed and taken again before its
wait began; a livelock of more store misses to one set than it has ways with six line-buffer entries; a livelock of
two caches that miss on the same lines; a ring command performed at power-up when the core reset is released before
the ring clock's first edge; stores to two to four ways of one set that did not stream at one per cycle; a tag error
counted twice when another lookup met its scrub; and a parked store hit that made its line UD before writing it. Each
mend has a test in the bench that fails on the RTL without it; the livelock at six entries is tested in
`make bench-sizes`, since two entries cannot reserve every way.

The functional ECO that first carried the write-response records onto release 1.0's routed database (`eco/`,
`flow/function_eco.mk`, `flow/eco_cones.py`, `flow/function_eco_lib.tcl`, `flow/function_eco_netlist.tcl` and
`signoff/l1c_pair_wberr.toml`) is no longer needed, and stays in the tree outside the build and CI. It runs at commit
f0f6298, whose RTL is release 1.0's (`make eco-function` there; `runs/eco_5.rst`).

## Targets and results

Figures are route-15's, the layout of the current RTL (base flow at c267008, `make signoff` at d384175, released as
commit 64e65ff), unless the row names another run: `make signoff` from a clean clone, with its ECO variant judged by sign-off run signoff-r15 and by the own checks and simulations inside the same
`make signoff` (`runs/route_r15.rst`). Route-16 rebuilt the same layout from d68339e, and signoff-r16 (at ae0f59e,
with the bench's tag code sweep) read every recorded figure of signoff-r15 again. Runs are listed in `runs/README.rst`. Release 1.0's figures are in
`runs/release_1_0.rst`. Every target below is closed (met); what stays open is listed under Status, the thin
margins of setup, hold and insertion first.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | signoff-r15 (bench on the RTL) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | signoff-r15 | met |
| Mismatch latency | 6 cycles | 5 | signoff-r15 | met |
| Mode change, idle fabric | 1,100 cycles | 1,093, with five store misses with dirty victims per cache outstanding | signoff-r15 | met in simulation of the RTL |
| Setup at SS, 5% OCV | 0 ps | +13.3 ps in `func` (+154.3 ps at TT, +218.4 ps at FF); `shift` +1,025.6 ps | signoff-r15 | met |
| Hold at SS, TT and FF | 0 ps | +13.1 ps at SS, +15.6 ps at TT, +5.9 ps at FF, both modes | signoff-r15 | met |
| Clock skew, flops and macro clock pins | 80 ps | 69.8 ps at SS, 66.6 ps at FF (own clock table on sign-off's extraction; hand-off copy [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)); sign-off's own clock_skew figure 60.2 ps | route-15 (`make own-checks` in `make signoff`); signoff-r15 | met |
| Insertion delay | 350 ps | 347.5 ps at SS (cache B's data macro of way 0), 254.7 ps at FF | route-15 (`make own-checks`) | met |
| Hold buffers | 10% of cell area | 1.28% (1,986 buffers, 144.8 um2, the ECO stage's one among them) | route-15 (`make own-checks`) | met |
| SLVT cells | 28% | 13.80% (10,484 cells) | route-15 (`make own-checks`) | met |
| Static IR drop per rail | 2.5% | 1.24% on VDD (8.68 mV), 1.33% on VSS (9.29 mV), with ideal supplies at the block's M9 pins | signoff-r15 | met |
| Starting utilization over the L | 54% | 54.0% at floorplan (synthesis at RTL freeze 7522606); 60.0% in route-15's layout | outline at RTL freeze; route-15 (`scripts/utilization.py`) | met |
| Clock slew (sign-off clocks check) | 60 ps at TT | 30.3 ps, 0 of 12,576 clock pins over | signoff-r15 | met |
| Signal slew (sign-off electrical check) | 320 ps | 283.6 ps at SS, 271.0 ps at TT, 264.6 ps at FF, 0 pins over | signoff-r15 | met |
| Scan shift through every chain | all chains | 17 of 17 chains pass (982 shift cycles) | `make scan-shift` in route-15's `make signoff` | met |
| No control output unknown after reset (Icarus) | none | no unknown control output, in both reset orders | `make xcheck` in route-15's `make signoff` | met |
| Die area (bounding box of the L) | 59,164 um2 | 59,164 um2 (247.32 x 239.22 um) | outline at RTL freeze; signoff-r15 goals | met |
| Cells as placed | about 52,000 (an estimate) | 75,992 standard cells without fill, decap and tap cells (11,295.6 um2), 1,986 of them hold buffers, and 24 macros; 69,668 at synthesis in sign-off's count | route-15, signoff-r15 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) |
| CI time | about 20 minutes | 14.6 minutes (877 s) on a clean clone with an empty HOME, idle machine (this machine is faster than ci-dry-30's, which took 1,255 s); 15.1 minutes (905 s) beside route-16's flow | ci-dry-32 at 75d9b74; ci-dry-31 at e57c1d4 | met |

## Status

Done:

- The specification, interface, integration notes and design review table are in `doc/`.
- The RTL is complete at full size, with `LINE_BUFFERS` = 2 set by the sizing rule of the specification. The outline
  was derived at RTL freeze (commit 7522606, 58,978 cells at 54% over the L) and is fixed since then (247.32 x 239.22
  um, notch 136.03 x 119.61 um).
- The testbench passes the 16 items of sign-off's bench check on the current RTL (signoff-r16, with the tag code
  sweep), with 99.46% of lines and 99.34% of branches covered and 28 of 30 mutants caught (19 of 20 in control logic). The two Murphi
  models pass (`make model`, about 5 minutes).
- `make signoff` builds the layout from a clean checkout: synthesis without ABC's and Yosys's FSM passes (`-noabc
  -nofsm`, so the state registers keep the RTL's encoding), placement, the tree stage, global and detailed routing, and
  the ECO stage. The ECO stage works on the routed extraction: Vt swaps for the register tree, for early registers and
  for setup and hold, new cells for clock slew, signal slew and hold with their routing, and Vt swaps after routing
  (`flow/eco.tcl`, `flow/eco_apply.tcl`, `flow/eco_check.tcl`, `flow/eco_final.tcl`).
- `make views` writes the hand-off views, and `make handoff` copies the abstract, both modes' SDC, the manifest and the
  clock-arrival table into `doc/handoff/`. The integration notes give the outline, orientations, pins, supply straps,
  the drop left to the chip's grid, the clock arrival and the port budgets from the same run.

Open:

- Thin margins in route-15: setup at SS +13.3 ps (the D stage's registered slice select to a row data register of
  cache A), hold at FF +5.9 ps, insertion at SS 347.5 ps against 350. The latest sink is the clock pin of cache B's
  data macro of way 0, 23 ps after the latest flop that exchanges data with it; the tree stage plans the SRAM clock
  chains on its placement estimate.
- The SRAM clock pins are no longer clocked ahead of their flops as the tree stage plans them: against the mean of the
  flops that exchange data with each, they arrive 10.7 ps later on average at SS and 0.4 ps earlier at FF, cache B's
  data macros latest (integration notes, Clock). Hold passes all the same. The integration notes give the chip the
  flops' mean arrival from the own clock table (310.5 ps at SS), while sign-off's clock-arrival figure, from which the
  constraints pick the port budgets' reference register, reads 288.5 ps; the two are not reconciled.
- The tree stage's far-leaf step (a leaf buffer more than 60 um from its parent hangs on the parent's input net) makes
  its flops early once routed, because the routed wire is faster than the stage it skips. The ECO stage mends that on
  the routed extraction by moving such leaves to a slower Vt (three leaves of cache A's line-buffer rows in route-15).
  The tree stage itself still does it.
- Hold on scan-input hops loses about 12 ps from the global-route estimate to sign-off; only the ECO stage mends it
  (one hold buffer in route-15).
- The ECO stage routes the 410 scan-enable nets again before its detailed route, because the scan-enable pin of SDFHx1
  has a 1 um M2 shape that the flow's route joins far from the pin's access points and the router then stops on
  DRT-1231. Its first pass therefore carries about 8,500 violations. On long port nets its route stalled in earlier
  trials (route-13's inputs); route-15's edits touched none. It takes the tree's non-default rule off the root nets,
  so the wires that it reroutes there keep only the default rules, and its analysis session cannot see what new cells
  do to the wires they load.
- Design review items open: R1 (a request parked behind another request to the same line is not protected by the kept
  way), L1 (a correctable tag error in the line a fill wrote ends the snoop hold early), B2 (a fill waits behind
  buffered rows of every way) and B7 (the pipeline model keeps the plan's two-row store buffer).
- Mutants: 2, 27 and 91 survive. Mutant 91 (the second write path's way compare stuck at 0) has no test, since no store
  stream found so far slows when it hits one way only. The reset synchronizers carry no mutants, because the mutant
  check's instrumented simulation misses an asynchronous reset asserted between clock edges.
- The bench makes double data errors at a few bit pairs only, so a change in the data code's column table that keeps
  its columns distinct is seen only where one of those pairs meets it. Tag errors are swept over every single bit and
  every adjacent pair, which is all that INJECT_ARRAY can make (specification, Known gaps).
- `make bench-sizes` fails one case at four and six line-buffer entries, a walk that meets an uncorrectable tag, whose
  stimulus needs both entries of a two-entry cache busy. The livelock mend at six entries is tested only there.
- A snoop or a core access that waited for a failed WriteBack's response is answered as if memory held the line, and
  a failed walk WriteBack is recorded without its line (specification, Known gaps; design review W5 and W7).
- The refetch trials fail without the snoop hold because requests wait past their 2,000-cycle bound, and their seeds
  were chosen against this pipeline, so a later timing change can make them pass without the hold. The bench's sweeps
  rely on a fixed clock phase.
- The old `+test=ring` writes 0x0C as an unknown address; that is now WB_ERROR_A, and the write is ignored only
  because it does not carry the count. The Python model's self-test fails on three lines of `tests/cases/errors.txt`
  that use the `id` command, which the model does not know. Review draws of mutants with seeds 1 and 3 stopped before
  drawing (`runs/mutant_draws.rst`) and were not run again.
- The mode change takes 1,093 cycles against 1,100, in simulation of the RTL; it is not model-checked.
- The SRAM models are typical only, so clock arrivals at the macro pins, the macro paths, power and drop are estimates.
- Limits of what sign-off ran, from its notes: the DRC deck ran on 120 of the die's 600 windows; the RTL-to-netlist comparison
  rests on random cycles for 2,282 of 41,388 compare points rather than a proof; the SRAMs are black boxes in DRC and LVS, and
  ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
- The committed SDC files change between runs of `make views` on the same layout: `write_sdc` lists the macros'
  derates in an order that differs from run to run, so a diff of them shows moved lines that are not changes.

## Use

| Command | What it does |
|---|---|
| `make -j4 ci` | The CI test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global and detailed placement, then the placement check, `signoff run --early` on the placed database and the floorplan and scan target check (`FUNCTION_JOBS`, `FLOW_CORES`) |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench-sizes` | The testbench's runs on copies of the RTL with `LINE_BUFFERS` at 4 and 6 (`BENCH_SIZES`, `BENCH_SIZES_RUNS`); outside CI, about 4 minutes on two cores |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, from `flow/flow.mk` (`FLOW_CORES`, `FLOW_VARIANT`) |
| `make eco` | The ECO stage on a routed database (`ECO_SOURCE`, `FLOW_VARIANT`) |
| `make signoff` | The flow to the final database, the ECO stage, the whole sign-off run, the own checks, the scan-shift and four-state simulations and the hand-off views (6 hours 13 minutes in route-15, the base flow and `make signoff` together; routing and the ECO stage on fifteen threads) |
| `make own-checks` | Clock-arrival table at SS and FF, cell shares and utilization on the final database |
| `make scan-shift`, `make xcheck` | Scan shift through every chain of the final netlist; four-state simulation of the RTL in Icarus in both reset orders |
| `signoff run signoff/l1c_pair.toml --release -D variant=eco -j 12 --out build/signoff/release` | The release bars on the database that `make signoff` judged (nothing may be open) |
| `make views` | Hand-off views from the final database of the variant that `make signoff` judged (or `FLOW_VARIANT`) into `build/views` |
| `make handoff` | Copies the abstract, both SDCs, the manifest and the clock-arrival table into `doc/handoff/` |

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
| `flow/` | OpenROAD-flow-scripts configuration and hooks: outline, pins, macros, power grid, scan, clock tree, ECO stage |
| `scripts/` | Own checks: floorplan and scan targets, clock table, cell shares, utilization, scan shift and four-state simulation; `access_joints.py`, a read-only count of pins that a routed wire joins far from their preferred access point |
| `eco/` | The functional ECO of the write-response records on release 1.0's layout (runs at f0f6298) |
| `signoff/` | Sign-off configuration with the specification's limits, and the pending list |
| `doc/` | Specification, interface, integration notes, design review and the hand-off files |
| `runs/` | Run table, run records, layout pictures and report excerpts |
