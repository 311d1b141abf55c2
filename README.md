# Madikeri-L1C

Madikeri-L1C is the split-lock L1 data cache pair of an automotive safety processor. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the load/store ports of a lockstep-capable core pair, each with its own
AXI4 128-bit port and ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode
cache B runs two cycles behind cache A on copies of its inputs, and a comparator flags any difference in fill and
eviction beats on `mismatch`. A mode change writes back every dirty line and is bounded by the line count. The block is
`l1c_pair`, one flat level with 24 SRAM macros, implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts.

![Placement of l1c_pair after the clock tree and global route (route-4); macros hatched, cells coloured by unit](runs/placement.png)

The design is **not signed off**. The RTL is frozen at commit 7522606. The flow builds the full design through clock
tree and global routing with no overflow and timing nearly met; the clock tree misses its insertion and skew limits,
and the mode change misses its bound with store misses outstanding (see Status).

## Targets and results

Figures name the run that gave them. Runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Load hit latency | 5 cycles | 4 | ci-dry-3 (bench in CI, commit 282ff51) | met |
| Hits per cycle (workload) | 1.0 | 1.0 | same | met |
| Mismatch latency | 6 cycles | 5 | same | met |
| Mode change, idle fabric | 1,100 cycles | 1,135 with five store misses with dirty victims per cache outstanding; 1,093 with six store misses accepted before the request | same | **missed** |
| Setup at SS, 5% OCV | 0 ps | -16.4 ps at global route (flow's estimate) | route-4 (RTL 7522606, flow 3e0c8bd) | open |
| Hold at SS and FF | 0 ps | -3.2 ps on one scan input at global route (flow's estimate) | route-4 (RTL 7522606, flow 3e0c8bd) | open |
| Clock skew, flops and macro clock pins | 80 ps | 125.9 ps at SS, 119.9 ps at FF (clock table, wires estimated from placement); about 86 ps at SS with clock wires estimated on M5 | route-4 global route (RTL 7522606, flow 3e0c8bd) | **missed** in the estimates |
| Insertion delay | 350 ps | 464.7 ps at SS, 339.2 ps at FF (clock table, same estimate); about 372 ps at SS on M5 | route-4 global route (RTL 7522606, flow 3e0c8bd) | **missed** in the estimates |
| Hold buffers | 10% of cell area | 6.22% (8,486 buffers, 618.6 um2) after global route | route-4 global route, RTL 7522606, flow 3e0c8bd (`scripts/cell_shares.py`) | met at global route |
| SLVT cells | 28% | 8.20% after global route | route-4 global route, RTL 7522606, flow 3e0c8bd (`scripts/cell_shares.py`) | met at global route |
| Static IR drop per rail | 2.5% | not measured (needs the routed database) | none yet | open |
| Starting utilization over the L | 54% | 54.0% at floorplan (outline 247.32 x 239.22 um) | synthesis at 7522606 | met |

## Status

Done:

- The specification, interface, integration notes and design review table are in `doc/`.
- The RTL is complete at full size, with `LINE_BUFFERS` = 2 set by the sizing rule of the specification (58,978
  cells at synthesis). **RTL freeze: commit 7522606.** The outline was derived from that synthesis at 54% over the L
  and is fixed from then on (247.32 x 239.22 um, notch 136.03 x 119.61 um). Later RTL changes need a reason from a
  report, a review row or a failing test.
- The testbench passes its eleven runs. Coverage is 99.4% of lines and 99.3% of branches, and the mutant check catches
  26 of 30 over all modules (bar 26) and 20 of 20 in control logic (bar 14), in the sign-off run of the bench of
  3c6a321 and again in ci-dry-3. Both run in CI.
- The two Murphi models pass (`make model`, about 5 minutes). Their findings are in the specification.
- The flow reaches placement with scan inserted and stitched (16 core chains and one ring chain), placed WNS -64.5 ps
  with ideal clocks (place-3), then clock tree and global route with no overflow (route-4, `runs/route_r4.rst`).
- On route-4's global-route database the sign-off command's placement, macros, gatesim (both netlists), structure,
  equiv and crossings checks pass (`runs/route_r4.rst`). Its timing, routing and deck checks need the routed database.
- `make views` writes the hand-off views (GDS, abstract LEF, netlists, SPEF, Liberty per corner, SDC per mode).
- `make signoff` builds the base variant, runs the ECO stage into variant `eco`, the whole sign-off and the own checks
  (clock-arrival table at SS and FF, hold-buffer and SLVT shares, utilization over the L, scan shift simulation on the
  final netlist, four-state simulation in Icarus).

Open:

- Detailed routing, GDS and the whole sign-off run in both modes on the routed database. Route-4's detailed routing
  was at 4,281 violations after its third pass, about 35 minutes a pass, when the runs stopped.
- The sign-off command's rtl check pairs registers wrongly, because synthesis names some flops after an alias of their
  output net. The final netlist is proved equal to the synthesized one, not yet to the RTL.
- The clock tree. The builder's tree branches two ways per level, so ungated flops sit ten buffers from the port. With a
  port buffer, ICGx4 gates and BUFx16f the estimate is about 372 ps of insertion and 86 ps of skew at SS, over the
  limits of 350 and 80 ps. Meeting them needs wider branching near the root than the builder gives.
- The mode change takes 1,135 cycles with five store misses with dirty victims per cache outstanding at the request.
  Overlapping the walk with the drain would close it and is not made.
- The mutant draw meets its bar with no margin. Four survivors change nothing that the ports see (see the
  specification's Verification section).

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test command: `signoff run --only lock,design,bench`, the flow through global and detailed placement with its placement check, `signoff run --early` on the placed database, and the floorplan and scan target check |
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
