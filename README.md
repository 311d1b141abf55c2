# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair after detailed routing (route-9); macros hatched, cells coloured by unit, fill left out](runs/route_r9.png)

The design is **not signed off**. The last whole run is route-9: `make signoff` from a clean checkout of b803882
(synthesis to GDS in 2 hours 14 minutes on eight threads, detailed routing on twelve, 1 hour 29 minutes of it), whose ECO stage crashed, and then
`make signoff` again in the same checkout at 5feaefe, which changed only the ECO stage: make found the routed database
up to date, the new ECO stage repaired setup by 53 Vt swaps (variant eco), and sign-off judged it in signoff-r9 with
RTL ffe513e. Verdict: SIGNOFF FAIL, 25 checks passed; failed: slack (hold at FF, -3.6 ps on one scan-input hop);
open: clocks (clock slew at TT on 2 pins) and electrical (signal slew on one net). Setup is met at SS, TT and FF in
both modes, the own clock table is within the skew and insertion limits at SS and FF, and static IR drop, DRC, LVS,
routing, scan shift and the four-state simulation pass. The three misses stand in `signoff/pending`, which makes a
sign-off run of the same database read SIGNOFF OPEN in signoff-r9p (`runs/route_r9.rst`).

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`; route-9 and signoff-r9 are recorded in
`runs/route_r9.rst`, the earlier runs in their own records.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | signoff-r9 (bench on RTL ffe513e) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met |
| Mismatch latency | 6 cycles | 5 | same | met |
| Mode change, idle fabric | 1,100 cycles | 1,090 with five store misses with dirty victims per cache outstanding | same | met in simulation of the RTL |
| Setup at SS, 5% OCV | 0 ps | +5.3 ps in `func` (+190.2 ps at TT, +245.0 ps at FF); `shift` +1,018.6 ps | signoff-r9 (route-9 of b803882 with the ECO stage of 5feaefe, RTL ffe513e) | met |
| Hold at SS, TT and FF | 0 ps | +20.5 ps at SS, +11.4 ps at TT, **-3.6 ps at FF** on one endpoint (scan_in[8] to a cache B line-buffer flop's SI), both modes | signoff-r9 | **missed**, open |
| Clock skew, flops and macro clock pins | 80 ps | 71.0 ps at SS, 60.5 ps at FF on sign-off's extraction (clock table in [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)); sign-off's own clock_skew figure 60.1 ps | route-9 with the ECO stage of 5feaefe (`make own-checks` in `make signoff`, signoff-r9) | met |
| Insertion delay | 350 ps | 295.6 ps at SS, 212.4 ps at FF | same | met |
| Hold buffers | 10% of cell area | 1.50% (2,159 buffers, 157.4 um2) | route-9 with the ECO stage of 5feaefe (`scripts/cell_shares.py`) | met |
| SLVT cells | 28% | 12.16% (8,509 cells) | same | met |
| Static IR drop per rail | 2.5% | 1.18% on VDD (8.3 mV), 1.31% on VSS (9.2 mV) | signoff-r9 | met |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 58.1% at the end of route-9 | synthesis at RTL freeze 7522606; route-9 (`scripts/utilization.py`) | met |
| Clock slew (sign-off clocks check) | 60 ps at TT | 104.6 ps on 2 of 12,205 clock pins (u_cache_a.u_pipe.d_slice_select[31]) | signoff-r9 | **missed**, open |
| Signal slew (sign-off electrical check) | 320 ps | 343.5 ps on 2 pins at SS, 328.8 ps on 2 at TT, 321.9 ps on 1 at FF, one net (axi_a_rdata[45]'s port buffer) | signoff-r9 | **missed**, open |
| Scan shift through every chain | all chains | 17 of 17 chains pass | `make scan-shift` in `make signoff` on route-9 with the ECO stage of 5feaefe | met |
| No control output unknown after reset (Icarus) | none | no unknown control output | `make xcheck` in the same `make signoff` (RTL ffe513e) | met |
| Die area (bounding box of the L) | 59,164 um2 | 59,164 um2 (247.32 x 239.22 um) | outline at RTL freeze; signoff-r9 goals | met |
| Cells as placed | about 52,000 (an estimate) | 69,968 standard cells without fill, decap and tap cells (10,494.8 um2), 2,159 of them hold buffers, and 24 macros; 63,145 cells at synthesis in sign-off's count | route-9 final with the ECO stage of 5feaefe; signoff-r9 | above the estimate, with `LINE_BUFFERS` at 2, the low end of its range (specification, Size) |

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
  28 of 30 over all modules and 20 of 20 in control logic (signoff-r9). All three run in CI, which took 13.6 minutes
  (818 s) in the landing CI run of 2c776de (run table in `runs/README.rst`, causes in `runs/ci_time.rst`).
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- Route-9 is `make signoff` from a clean checkout: synthesis to GDS in 2 hours 14 minutes on eight threads with
  detailed routing on twelve (1 hour 29 minutes of it), no router violation. Its tree stage hangs leaf buffers that
  lie more than 60 um from their parent on the parent's input net, which took the clock table's skew from about 95 ps
  on route-8's global-route estimate to 71.0 ps at SS on sign-off's extraction.
- The ECO stage repairs a routed database by Vt swaps that it picks path by path and makes with `replace_cell`
  (`repair_timing` crashed at its first swap on the routed databases of route-7 and route-9). On route-9 it took setup
  at SS from -43.2 to +5.3 ps with 53 swaps, and its database passes sign-off's layout checks.
- `make views` writes the hand-off views, and `make handoff` copies the abstract, both modes' SDC and the
  clock-arrival table into `doc/handoff/`, now from route-9 with the ECO stage of 5feaefe (variant eco).

Open (the misses stand in `signoff/pending`; causes in `runs/route_r9.rst`):

- Hold at FF, -3.6 ps on one endpoint, the scan-input hop from `scan_in[8]` through two RVT buffers to a cache B
  line-buffer flop. RVT is the slowest Vt, so the ECO stage cannot slow it; it needs a hold buffer, that is an ECO
  with routing. The global-route stage ended at +1.0 ps of hold on its estimate, under its 10 ps margin, after the
  second repair_design that b803882 added there.
- Signal slew over 320 ps on 2 pins at SS (343.5 ps), 2 at TT and 1 at FF, all on the net from the port buffer of
  `axi_a_rdata[45]` to two flops 112 to 143 um away, which the global-route estimate read under the limit.
- Clock slew at TT, 104.6 ps on 2 of 12,205 clock pins, the worst a slice-select register 28.7 um from one of the two
  leaf buffers that the tree stage moved up a level, whose input now comes over 70 um of wire.
- The flow's estimate reads long wires short: setup at global route read +30.0 ps and sign-off -43.2 ps before the
  ECO stage, on an SRAM output wire of 48 fF (173.5 ps), the class of `runs/timing_correlation.rst`.
- The ECO stage can make no edit that needs routing: its detailed route on route-6's database failed in the first pass
  (1.2 million violations at 30%), for a cause not yet found. That run did not lock the unchanged cells around its
  detailed placement, which is the first thing to try.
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
| `make eco` | The scripted timing ECO on a routed database by Vt swaps (`ECO_SOURCE`, `FLOW_VARIANT`) |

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
