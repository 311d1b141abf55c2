# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair after detailed routing (route-4); macros hatched, cells coloured by unit, fill left out](runs/layout.png)

The design is **not signed off**. The only whole sign-off run so far, on route-4's routed GDS (RTL 7522606), gave
SIGNOFF FAIL: setup, hold, slew, clock slew, static IR drop and DRC missed, and the clock tree missed its insertion and
skew limits. Route-5 carries the fixes of that run's review (region B's pipeline at the joint, the grid's M7 straps,
repair margins from the timing correlation, the D stage's select copies, chains by clock gate) and is being routed; its
figures through global route are below, and its sign-off has not yet run.

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`, with records of route-4, its sign-off run
and route-5 in `runs/route_r4.rst`, `runs/signoff_r4.rst` and `runs/route_r5.rst`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | ci-dry-8 (bench in CI, commit a3a6acb) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met |
| Mismatch latency | 6 cycles | 5 | same | met |
| Mode change, idle fabric | 1,100 cycles | 1,090 with five store misses with dirty victims per cache outstanding | same | met in simulation of the RTL; its layout is route-5 |
| Setup at SS, 5% OCV | 0 ps | -61.5 ps, 329 endpoints, TNS -5.09 ns (signed off); +55.0 ps at route-5's global route, the flow's estimate against a repair margin of 70 ps | signoff-r4 (route-4, RTL 7522606); route-5 | **missed** in the last sign-off |
| Hold at SS and FF | 0 ps | -5.8 ps at SS, -19.1 ps at FF, all on scan inputs (signed off); +10.0 ps at route-5's global route | signoff-r4; route-5 | **missed** in the last sign-off |
| Clock skew, flops and macro clock pins | 80 ps | 138.8 ps at SS, 96.1 ps at FF on the sign-off extraction; 76.1 ps at SS and 53.8 ps at FF on route-5's tree, wires estimated on M5 (every macro clock pin and its flops in [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst), from route-4) | signoff-r4; route-5 | **missed** in the last sign-off |
| Insertion delay | 350 ps | 398.4 ps at SS, 272.4 ps at FF on the sign-off extraction; 333.1 ps at SS and 213.2 ps at FF on route-5's tree (M5 estimate) | signoff-r4; route-5 | **missed** at SS in the last sign-off |
| Hold buffers | 10% of cell area | 6.22% (8,486 buffers) at the end of route-4; 1.27% (1,787) at route-5's global route | route-4 final, route-5 (`scripts/cell_shares.py`) | met |
| SLVT cells | 28% | 8.20% at the end of route-4; 9.27% at route-5's global route | same | met |
| Static IR drop per rail | 2.5% | 13.2% on VDD, 31.3% on VSS (signed off, old grid); the flow's estimate on place-7 reads 9.6% and 11.3% for route-5's grid and 2.02% and 2.21% for the current grid, which no run has routed | signoff-r4; grid runs (`runs/grid_2.rst`, `runs/grid_3.rst`) | **missed** in the last sign-off |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 56.8% at the end of route-4; 55.6% at route-5's placement | synthesis at 7522606; route-4; route-5 | met |
| Die area (bounding box of the L) | 59,164 um2 | 59,164 um2 (247.32 x 239.22 um) | outline at RTL freeze | met |
| Cells as placed | about 52,000 (an estimate) | 69,983 standard cells without fill, decap and tap cells, 8,486 of them hold buffers, and 24 macros (route-4); 68,100 at route-5's global route; 58,978 cells at synthesis | route-4 final; route-5; synthesis at RTL freeze 7522606 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) |

## Status

Done:

- The specification, interface, integration notes and design review table are in `doc/`. The review table holds the
  findings of the first whole sign-off run and of an independent review of region B's new floorplan and clock plan.
- The RTL is complete at full size, with `LINE_BUFFERS` = 2 set by the sizing rule of the specification. **RTL freeze:
  commit 7522606.** The outline was derived from that synthesis (58,978 cells) at 54% over the L and is fixed from then
  on (247.32 x 239.22 um, notch 136.03 x 119.61 um). Two changes followed, each with a run as its reason: the mode walk
  starts beside the drain in a buffer of its own (25f30a9, the bench's mode-change figure), and the D stage's row
  select is registered once per 16-bit slice (df73618, route-4's worst setup path).
- The testbench passes its 15 runs. Coverage is 99.41% of lines and 99.29% of branches, and the mutant check catches
  28 of 30 over all modules and 20 of 20 in control logic (ci-dry-7 and ci-dry-8). All three run in CI, which takes
  25 to 33 minutes on a loaded machine since the testbench's tasks are no longer inlined (`runs/ci_time.rst`).
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- Route-4 is routed with no router violation and streamed to GDS, and the whole sign-off ran on it (signoff-r4).
- Route-5 reached global route with no overflow, setup +55.0 ps and hold +10.0 ps in the flow's estimate, and 1,787
  hold buffers where route-4 had 8,486 (`runs/route_r5.rst`).
- The ECO stage repairs a routed database by sizing and hold buffers (on route-4: setup +5.0 ps at SS and hold
  +10.0 ps at FF in its own session, before its incremental route).
- `make views` writes the hand-off views, and `make handoff` copies the abstract, both modes' SDC and the
  clock-arrival table into `doc/handoff/`, now from route-4.

Open (the misses stand in `signoff/pending`):

- Route-5's detailed route, its sign-off run and its own checks.
- The ECO stage's incremental detailed route has not run to the end; its router pass took over 15 GB on four threads
  (run record ECO-1). Its stop on router violations has not yet been seen to fail on a bad input.
- The clock tree meets its limits on route-5's estimate without the margin that the plan aimed at (65 ps and 320 ps at
  SS); the extracted figures decide.
- Static IR drop: the current grid meets the limit in the flow's estimate, but takes more signal tracks on M5 to M7 and
  has not been routed (`runs/grid_3.rst`).
- The rtl check on a layout of the renamed synthesis: route-5 carries it.

## Use

| Command | What it does |
|---|---|
| `make -j4 ci` | The CI test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global and detailed placement, then the placement check, `signoff run --early` on the placed database and the floorplan and scan target check (`FUNCTION_JOBS`, `FLOW_CORES`) |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, from `flow/flow.mk` (`FLOW_CORES`, `FLOW_VARIANT`) |
| `make own-checks` | Clock-arrival table at SS and FF, cell shares and utilization on the final database |
| `make signoff` | The flow to the final database, the ECO stage, the whole sign-off run and the own checks |
| `make views` | Hand-off views from the final database of the variant that `make signoff` judged (or `FLOW_VARIANT`) into `build/views` |
| `make handoff` | Copies the abstract, both SDCs and the clock-arrival table into `doc/handoff/` |
| `make eco` | The scripted timing ECO on a routed database (`ECO_SOURCE`, `FLOW_VARIANT`) |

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
