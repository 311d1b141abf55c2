# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Layout of l1c_pair after detailed routing (route-6); macros hatched, cells coloured by unit, fill left out](runs/layout.png)

The design is **not signed off**. The last signed database is route-6, `make signoff` from a clean checkout of commit
5f8d355, repaired by the ECO stage of 5790c98 (variant eco6s, which moves the register tree of `clk` to SLVT) and judged
with RTL ffe513e: SIGNOFF OPEN in signoff-r6s. 26 checks pass, among them setup and hold in both modes at SS, TT and
FF, static IR drop, DRC, LVS and routing, and the own clock table is within the skew and insertion limits at SS and
FF. Two stay open on the pending list: the clock slew at TT on 9 register clock pins that lie 36 to 134 um from their
leaf buffers, and signal slew on two nets. Route-7, the first whole run of the tree stage's register moves and net
splits, missed setup at its global route (-9.1 ps); its ECO stage crashed and its sign-off on base read setup -15.5 ps
at SS, clock slew at TT 61.2 ps on one pin and signal slew on 28 to 32 pins (partial, from the log; `runs/route_r7.rst`).
The misses stand in `signoff/pending`.

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`. Route-6 is recorded in
`runs/route_r6.rst`, its first sign-off in `runs/signoff_r6.rst`, the ECO stage and signoff-r6e in `runs/eco_2.rst`,
the register tree in SLVT and signoff-r6s in `runs/eco_3.rst`, and route-7 in `runs/route_r7.rst`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | signoff-r6s (bench on RTL ffe513e) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met |
| Mismatch latency | 6 cycles | 5 | same | met |
| Mode change, idle fabric | 1,100 cycles | 1,090 with five store misses with dirty victims per cache outstanding | same | met in simulation of the RTL |
| Setup at SS, 5% OCV | 0 ps | +7.4 ps in `func` (+180.5 ps at TT, +237.9 ps at FF); `shift` +1,026.4 ps | signoff-r6s (route-6 of 5f8d355 with the ECO stage of 5790c98, RTL ffe513e) | met |
| Hold at SS and FF | 0 ps | +19.1 ps at SS, +12.0 ps at TT, +4.5 ps at FF, both modes | signoff-r6s | met |
| Clock skew, flops and macro clock pins | 80 ps | 77.1 ps at SS, 72.0 ps at FF on sign-off's extraction (clock table in [doc/handoff/clock_arrival.rst](doc/handoff/clock_arrival.rst)); sign-off's own clock_skew figure 72.1 ps | route-6 with the ECO stage of 5790c98 (`make own-checks FLOW_VARIANT=eco6s`, signoff-r6s) | met |
| Insertion delay | 350 ps | 305.7 ps at SS, 220.7 ps at FF | same | met |
| Hold buffers | 10% of cell area | 1.41% (1,986 buffers, 144.8 um2) | route-6 with the ECO stage of 5790c98 (`scripts/cell_shares.py`) | met |
| SLVT cells | 28% | 11.11% (7,606 cells) | route-6 with the ECO stage of 5790c98 (`scripts/cell_shares.py`) | met |
| Static IR drop per rail | 2.5% | 1.18% on VDD (8.3 mV), 1.31% on VSS (9.2 mV) | signoff-r6s | met |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um); 57.6% at the end of route-6 | synthesis at RTL freeze 7522606; route-6 (5f8d355) | met |
| Clock slew (sign-off clocks check) | 60 ps at TT | 110.0 ps on 9 of 12,205 clock pins, on three leaf nets | signoff-r6s | **missed**, open |
| Signal slew (sign-off electrical check) | 320 ps | 338.6 ps on 5 pins at SS, 335.3 ps on 18 pins at FF, two nets | signoff-r6s | **missed**, open |
| Scan shift through every chain | all chains | 17 of 17 chains pass (959 shift cycles) | `make scan-shift` on route-6 with the ECO stage of b24b382 | met |
| No control output unknown after reset (Icarus) | none | no unknown control output (2,282 core cycles) | `make xcheck` on RTL ffe513e | met |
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
  select is registered once per 16-bit slice (df73618, route-4's worst setup path). A third rewrote that select's
  decode so that Icarus compiles it (ffe513e), with the same logic.
- The testbench passes its 15 runs. Coverage is 99.41% of lines and 99.29% of branches, and the mutant check catches
  28 of 30 over all modules and 20 of 20 in control logic. All three run in CI, which took 18.1 minutes on a clean
  clone in ci-dry-11 (run table in `runs/README.rst`, causes in `runs/ci_time.rst`).
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- Route-6 is `make signoff` from a clean checkout: synthesis to GDS in 4 hours 5 minutes on eight threads with
  detailed routing on twelve (2 hours 43 minutes of it), no router violation, and the whole sign-off run.
- The ECO stage repairs a routed database by Vt swaps and writes a database that passes sign-off's layout checks. It
  moves the register tree of `clk` to SLVT and slows SRAM clock buffers that arrive early; on route-6 that brought the
  clock table within its limits (skew 77.1 ps at SS, insertion 305.7 ps, `runs/eco_3.rst`) with setup at SS +7.4 ps.
- `make views` writes the hand-off views, and `make handoff` copies the abstract, both modes' SDC and the
  clock-arrival table into `doc/handoff/`, now from route-6 with the ECO stage of 5790c98 (variant eco6s).

Open (the misses stand in `signoff/pending`):

- Clock slew at TT (110.0 ps against 60 ps on 9 pins), set by registers 36 to 134 um from their leaf buffers. The
  clock tree stage now moves them (`flow/clock_sinks.tcl`); route-7 is the first whole run with it.
- Signal slew over 320 ps on 5 pins at SS and 18 at FF, on two nets. The tree stage now splits buffer-driven nets of
  over 64 loads (route-7); the long port wire has no repair, since sizing its buffer after global route stopped that
  stage.
- Route-7 missed setup at global route (-9.1 ps): the tree stage's SRAM clock chains are planned on an M5 wire
  estimate and one arrived 73 ps late once routed (`runs/route_r7.rst`). On route-7 the SLVT register tree cost
  30 ps of setup, so that ECO step must be judged per layout.
- The tree stage of f1475a7 moves the register tree to SLVT before it plans the SRAM clock chains, gives the chains
  delay stages beside the macro instead of far taps, and moves port buffers to their pins. It is judged only at the
  tree stage and in global-route probes (`runs/route_r8.rst`); no whole run of it exists yet.
- The ECO stage can make no edit that needs routing: its detailed route on route-6's database failed in the first pass
  (1.2 million violations at 30%), for a cause not yet found.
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
