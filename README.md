# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair after detailed routing (route-6); macros hatched, cells coloured by unit, fill left out](runs/layout.png)

The design is **not signed off**. The last whole run, `make signoff` from a clean checkout of commit 5f8d355 (route-6,
sign-off run signoff-r6), gave SIGNOFF FAIL. Four of its five failed checks fail only because the pending list still
held route-4's rows for slack, IR drop, DRC and the rtl check, which now pass, and the fifth (record) compares with
route-4's recorded figures. Setup and hold are met in both modes at SS, TT and FF, and the static IR drop, DRC, LVS,
routing and the other layout checks pass. What misses is the clock tree's end: one leaf net of cache A's store-buffer
row 0 reaches three flops 66 um from its buffer, which sets the clock slew at TT, the insertion delay and most of the
skew, and signal slew on two nets exceeds its limit. These stand in `signoff/pending`.

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`. Route-6 is recorded in
`runs/route_r6.rst` and its sign-off in `runs/signoff_r6.rst`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | signoff-r6 (bench in `make signoff`, commit 5f8d355) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met |
| Mismatch latency | 6 cycles | 5 | same | met |
| Mode change, idle fabric | 1,100 cycles | 1,090 with five store misses with dirty victims per cache outstanding | same | met in simulation of the RTL |
| Setup at SS, 5% OCV | 0 ps | +3.9 ps in `func` (+171.6 ps at TT, +227.6 ps at FF); `shift` +1,026.0 ps | signoff-r6 (route-6, commit 5f8d355, variant base) | met |
| Hold at SS and FF | 0 ps | +12.9 ps at SS, +8.3 ps at TT, +2.2 ps at FF, both modes | signoff-r6 | met |
| Clock skew, flops and macro clock pins | 80 ps | 106.6 ps at SS, 86.0 ps at FF on sign-off's extraction; without the three flops of one leaf net, 83.3 ps at SS (clock table in [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)) | route-6 clock table (`make own-checks` in `make signoff`, commit 5f8d355) | **missed**, open |
| Insertion delay | 350 ps | 353.2 ps at SS, 236.1 ps at FF; 329.9 ps at SS without the same three flops | same | **missed** at SS, open |
| Hold buffers | 10% of cell area | 1.41% (1,986 buffers, 144.8 um2) | route-6 final, commit 5f8d355 (`scripts/cell_shares.py`) | met |
| SLVT cells | 28% | 9.26% (6,341 cells) | same | met |
| Static IR drop per rail | 2.5% | 1.18% on VDD (8.3 mV), 1.31% on VSS (9.2 mV) | signoff-r6 | met |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 57.6% at the end of route-6 | synthesis at RTL freeze 7522606; route-6 (5f8d355) | met |
| Clock slew (sign-off clocks check) | 60 ps at TT | 111.3 ps on 9 of 12,205 clock pins, one leaf net | signoff-r6 (5f8d355) | **missed**, open |
| Signal slew (sign-off electrical check) | 320 ps | 338.6 ps on 5 pins at SS, 335.3 ps on 18 pins at FF, two nets | signoff-r6 (5f8d355) | **missed**, open |
| Scan shift through every chain | all chains | 17 of 17 chains pass (959 shift cycles) | `make signoff` on route-6 (5f8d355) | met |
| No control output unknown after reset (Icarus) | none | not run: Icarus does not compile the RTL since df73618 | `make signoff` on route-6 (5f8d355) | **failed**, open |
| Die area (bounding box of the L) | 59,164 um2 | 59,164 um2 (247.32 x 239.22 um) | outline at RTL freeze | met |
| Cells as placed | about 52,000 (an estimate) | 68,471 standard cells without fill, decap and tap cells (10,279 um2), 1,986 of them hold buffers, and 24 macros; 58,978 cells at synthesis | route-6 final (5f8d355); synthesis at RTL freeze 7522606 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) |

## Status

Done:

- The specification, interface, integration notes and design review table are in `doc/`. The review table holds the
  findings of the first whole sign-off run, of an independent review of region B's floorplan and clock plan, and the
  runs that cover each.
- The RTL is complete at full size, with `LINE_BUFFERS` = 2 set by the sizing rule of the specification. **RTL freeze:
  commit 7522606.** The outline was derived from that synthesis (58,978 cells) at 54% over the L and is fixed from then
  on (247.32 x 239.22 um, notch 136.03 x 119.61 um). Two changes followed, each with a run as its reason: the mode walk
  starts beside the drain in a buffer of its own (25f30a9, the bench's mode-change figure), and the D stage's row
  select is registered once per 16-bit slice (df73618, route-4's worst setup path).
- The testbench passes its 15 runs. Coverage is 99.41% of lines and 99.29% of branches, and the mutant check catches
  28 of 30 over all modules and 20 of 20 in control logic. All three run in CI, which took 22.7 minutes on a clean
  clone in ci-dry-9 (run table in `runs/README.rst`, causes in `runs/ci_time.rst`).
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- Route-6 is `make signoff` from a clean checkout: synthesis to GDS in 4 hours 5 minutes on eight threads with
  detailed routing on twelve (2 hours 43 minutes of it), no router violation, and the whole sign-off run.
- `make views` writes the hand-off views, and `make handoff` copies the abstract, both modes' SDC and the
  clock-arrival table into `doc/handoff/`, now from route-6.

Open (the misses stand in `signoff/pending`):

- The clock tree's end: clock slew at TT (111.3 ps against 60 ps on 9 pins), insertion and skew, all set by one leaf
  net with three far flops, and the macro clock pins' spread once the clock wires run on M2 to M4 (route-6 record).
- Signal slew over 320 ps on 5 pins at SS and 18 at FF, on two nets.
- The four-state simulation (`scripts/xcheck`) no longer runs: Icarus does not compile the D stage's slice select
  loop of df73618, so it failed in route-6's `make signoff` (it passed on RTL 7522606). The scan shift simulation
  passed on all 17 chains of route-6's netlist.
- The ECO stage repairs the extracted database (on route-6: +9.0 ps setup at SS and +10.0 ps hold at FF before
  routing), but its detailed route works over the whole die and was stopped; it has not yet written a routed
  database, and its stop on router violations has not been seen to fail on a bad input.
- Release 1.0 waits for the closure of these misses.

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
