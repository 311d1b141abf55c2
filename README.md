# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair after detailed routing (route-4); macros hatched, cells coloured by unit, fill left out](runs/layout.png)

The design is **not signed off**. The first whole sign-off run, on route-4's routed GDS (RTL 7522606), gave SIGNOFF
FAIL: setup, hold, slew, clock slew, static IR drop and DRC miss, and the clock tree misses its insertion and skew
limits (see Status). The RTL has changed once since its freeze, for the mode-change bound, and that RTL has been placed
but not yet routed.

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`; route-4 and its sign-off run are recorded
in `runs/route_r4.rst` and `runs/signoff_r4.rst`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | ci-dry-4 (bench in CI, commit 8e4191a) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met |
| Mismatch latency | 6 cycles | 5 | same | met |
| Mode change, idle fabric | 1,100 cycles | 1,090 with five store misses with dirty victims per cache outstanding (1,135 at RTL 7522606, signoff-r4) | same | met by the RTL of 25f30a9; not yet in a layout |
| Setup at SS, 5% OCV | 0 ps | -61.5 ps, 329 endpoints, TNS -5.09 ns | signoff-r4 (route-4, RTL 7522606) | **missed** |
| Hold at SS and FF | 0 ps | -5.8 ps at SS, -19.1 ps at FF, all on scan inputs | signoff-r4 | **missed** |
| Clock skew, flops and macro clock pins | 80 ps | 138.8 ps at SS, 96.1 ps at FF (clock table on the sign-off extraction; every macro clock pin and its flops in [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)) | signoff-r4 | **missed** |
| Insertion delay | 350 ps | 398.4 ps at SS, 272.4 ps at FF (same table) | signoff-r4 | **missed** at SS |
| Hold buffers | 10% of cell area | 6.22% (8,486 buffers, 618.6 um2) | route-4 final (`scripts/cell_shares.py`) | met |
| SLVT cells | 28% | 8.20% | route-4 final (`scripts/cell_shares.py`) | met |
| Static IR drop per rail | 2.5% | 13.2% on VDD, 31.3% on VSS, at cache A's tag macros | signoff-r4 | **missed** |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 56.8% at the end of route-4; 55.6% at placement of the current RTL (place-6) | synthesis at 7522606; route-4; place-6 | met |
| Cells as placed | about 52,000 (an estimate) | 69,983 standard cells without fill, decap and tap cells, 8,486 of them hold buffers, and 24 macros; 58,978 cells at synthesis | route-4 final (`scripts/cell_shares.py`); synthesis at RTL freeze 7522606 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) |

## Status

Done:

- The specification, interface, integration notes and design review table are in `doc/`.
- The RTL is complete at full size, with `LINE_BUFFERS` = 2 set by the sizing rule of the specification. **RTL freeze:
  commit 7522606.** The outline was derived from that synthesis (58,978 cells) at 54% over the L and is fixed from then
  on (247.32 x 239.22 um, notch 136.03 x 119.61 um). One change followed, with the bench's mode-change figure as its
  reason: the mode walk starts beside the drain in a buffer of its own (25f30a9, 1,024 more flops).
- The testbench passes its 15 runs. Coverage is 99.41% of lines and 99.29% of branches, and the mutant check catches
  27 of 30 over all modules and 19 of 20 in control logic, in ci-dry-4. Both run in CI.
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- Route-4 is routed with no router violation and streamed to GDS. The whole sign-off ran on it in both modes
  (signoff-r4): placement, structure, equiv, lvs, crossings, power, bench, gatesim (both netlists), routing, macros,
  grid, parasitics, corners, sdc, constrained, exceptions, coverage and mutants pass.
- The own checks ran on route-4's final database: the scan shift simulation passed on all 17 chains, the four-state
  simulation passed, the hold-buffer and SLVT shares and the utilization over the L are within their limits, and the
  clock table misses (above).
- `make views` writes the hand-off views (GDS, abstract LEF, netlists, SPEF, Liberty per corner, SDC per mode); it
  wrote all nine from route-4's final database.
- `make signoff` builds the base variant, runs the ECO stage into variant `eco`, the whole sign-off and the own checks
  (on the base variant when the ECO stage fails, as it does now).

Open (the misses stand in `signoff/pending`):

- Setup -61.5 ps at SS on the D-stage syndrome paths, with 35 ps of skew against them, and hold misses on scan inputs.
  The ECO stage repairs route-4's routed database by sizing and hold buffers (setup +5.0 ps at SS and hold +10.0 ps
  at FF in its own session, 361 hold buffers), but its detailed route has not yet run to the end, because the
  router's first pass over the die passed 15 GB on four threads (run record ECO-1).
- The clock tree. The five B pipeline gates drive flops both at the joint and in the top band of region B, so their
  subtrees span about 300 um, and the builder pads the rest of the tree to them. Four structures were tried and none
  beat the builder's tree (specification, Clock tree); the next step is a gate for each group of a bank.
- Static IR drop. The drop was split by layer and the grid rebuilt where it lay (`runs/grid_3.rst`). The flow's
  estimate reads 1.80% on VDD and 2.15% on VSS on place-6, and 2.02% and 2.21% on place-7, but the grid takes more
  signal tracks and has not been routed or signed off.
- The rtl check: the synthesis fix for the names of widened register arrays (bc3d4e6) came after route-4.
- Route-4's detailed routing took three hours. Most of its 8,486 hold buffers sat on shift hops between clock gates;
  the chains now follow one gate at a time (3a6b17b), from the next full run on.

## Use

| Command | What it does |
|---|---|
| `make -j4 ci` | The CI test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global and detailed placement, then the placement check, `signoff run --early` on the placed database and the floorplan and scan target check (`FUNCTION_JOBS`, `FLOW_CORES`) |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, from `flow/flow.mk` (`FLOW_CORES`, `FLOW_VARIANT`) |
| `make own-checks` | Clock-arrival table at SS and FF, cell shares and utilization on the final database |
| `make signoff` | The flow to the final database, the ECO stage, the whole sign-off run and the own checks |
| `make views` | Hand-off views from the final database of `FLOW_VARIANT` into `build/views` |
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
