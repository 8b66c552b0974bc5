# tikopia_suu

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. It takes rectified left (amplitude and phase)
and right (amplitude) streams from the warp engine, matches 5x5 census codes
over 64 disparities, turns each 4x4 block's disparity into a coarse depth, and
gives every pixel the 60 MHz wrap count whose depth lies nearest it. It is one
flat block in IHP SG13G2 with seven 512x64 SRAMs, built for 117.5 MHz at the
slow corner, with LANES = 8 Hamming lanes.

![Routed design, Metal2 to TopMetal1](doc/layout.png)

The picture shows the routed design of run eco3 (commit 001d714, runs/08),
drawn from its GDS by `flow/gds_image.py`: the census SRAM pair at the
north-west, the phase pair at the north-east, the cost SRAMs at the south-west,
and the search, block sums and winner between them. `doc/placement.png` shows
the placed cells of an earlier run.

## Status

The RTL is **frozen** at commit 001d714, and the outline with it: core
2,486.40 x 1,648.08 um, die 2,506.56 x 1,670.76 um (run full2, runs/08).

The design is routed to GDS with a designed clock tree, eight stitched scan
chains and a repair stage on the routed database. It is **not signed off**.
On the latest database (run eco3) the sign-off command passes setup and hold in
both modes at every corner, and fails electrical (9 slew and 13 capacitance
pins) and clocks (2 clock pins over the slew limit). The idle-to-load power
ratio misses its target by a wide margin (46.6% against 15%). The decks (DRC,
LVS) have not yet given a verdict on any database. Each miss stands in
`signoff/pending`.

The targets are listed against the latest measured results below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 8.51 ns, func and shift | >= 0 | +0.355 ns (func, sign-off); flow's extraction +0.290 ns | runs/08, signoff_eco3, 001d714 |
| Hold, slow, typical and fast | >= 0 | +0.048 ns (fast, sign-off) | runs/08, signoff_eco3 |
| Slew, capacitance, fanout | Liberty and kit limits | 9 slew and 13 capacitance pins over, fanout met | runs/08, eco3 |
| Clock-pin slew, typical | <= 150 ps | 222 ps on 2 of 10,018 pins | runs/08, eco3 |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | bench workload |
| Size | about 31,000 cells | 30,541 cells (sign-off count), 10,018 flops | runs/08, eco3 |
| Starting utilization | 46% | 45.81% | runs/08, full2 |
| Outline | 1.5:1 | 1.5003:1 | runs/08, full2 |
| Bench, coverage | all pass, 90% | 16 of 16 bench items, coverage passes | runs/08, signoff_eco3 |
| Mutants | 26 of 30, 14 of 20 control | passes | runs/08, signoff_eco3 |
| Gate-level bench | every run | 24 of 24 items pass (synthesized and final netlists) | runs/08, signoff_eco3 |
| Static IR drop | 3% per rail | 0.07% (0.86 mV) | runs/08, signoff_eco3 |
| Scan chains | 8, clk chains within 5% | 7 x 1,396-1,397 clk flops, 241 hclk flops; shift simulation passes | runs/08, eco3 |
| SRAM clocks ahead of I/O flops | about 0.5 ns | 0.38 to 0.50 ns | runs/08, eco3 |
| Flops behind clock gates | >= 90% | 97.3% (9,745 of 10,018) | runs/08, eco3 |
| Idle to load standard-cell power | <= 15% | 46.6% (9.88 of 21.20 mW, typical) | runs/07 |
| Workload power (sign-off) | recorded | 27.6 mW, of it 13.2 mW clock and 5.4 mW SRAM (typical) | runs/08, signoff_eco3 |
| Clock latency, skew (sign-off) | recorded | 2.20 ns, 0.58 ns | runs/08, signoff_eco3 |
| DRC, LVS (kit decks) | clean | no verdict yet | open |

## Test command

    bash .ci/run

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database, and the floorplan and scan check.
It takes about 17 minutes on 8 cores.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and
the IHP SG13G2 PDK with its SRAM views in `$PDK_ROOT`. Nothing else is fetched.

## Contents

| Path | Contents |
|---|---|
| `doc/specification.rst` | Function (bit-exact), microarchitecture, budgets, floorplan, clock tree, power |
| `doc/interface.rst` | Ports, registers, crossings and resets |
| `doc/design_review.rst` | Review findings and what covers each |
| `model/` | Bit-exact Python reference model |
| `tests/gen_cases.py`, `tests/cases/` | Vector generator and the vectors it writes |
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench and its scripts, the scan, four-state and power benches |
| `constraints/` | SDC for modes func and shift, and the flow's copy with scan_en timed |
| `flow/`, `Makefile` | Flow settings and hook scripts: floorplan, pins, grid, scan stitching, clock tree, repair, routed-database ECO |
| `scripts/` | Own checks (below) |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run records |

`make place`, `make cts`, `make route`, `make gds` run the flow stages, each
restarting from the one whose inputs changed. `make signoff` builds from a
clean checkout to GDS and runs `scripts/signoff.sh`: the whole
`signoff run signoff/tikopia_suu.toml`, then every own check and the hand-off
views (`make views`: GDS, netlist, LEF, Liberty at slow and fast, SPEF, SDC in
`build/handoff`). The build folder is `build/`.

## Own checks

The sign-off command makes every check it names; the project's own scripts
cover the rest. Flat timing across a hierarchy does not apply: the block is one
flat level.

| Script | Checks | Last result |
|---|---|---|
| `flow/checks.tcl` (`make checks`) | Constraints, SRAMs, supplies of the placed design, both modes | passes, in CI |
| `scripts/check_floorplan.tcl` | Utilization, aspect, keep-outs, pin sides, macro orientation, routing layers, scan chains | passes, in CI |
| `scripts/scan_shift.sh` (`make scan-shift`) | A pattern through every chain of the final netlist in Icarus, chain lengths and balance; with `--broken` it must fail | passes, and fails on the broken netlist (eco3) |
| `scripts/four_state.sh` (`make four-state`) | No unknown control output for 200 cycles after reset, RTL and final netlist | passes (eco3); failed once on the RTL before TUSER and TLAST were reset |
| `scripts/clock_report.tcl` (`make clock-report`) | Insertion delay and skew per register group, SRAM clock lead, gated-flop share | figures above (eco3) |
| `scripts/power_ratio.sh` (`make power-ratio`) | Idle-to-load standard-cell power from the workload's windows on the final netlist | fails: 46.6% (runs/07) |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | run by hand |

## Open items

- Idle power: 46.6% of the workload's against 15%. The balancing delay cells
  stand ahead of the clock gates and the trunk is built of sg13g2_buf_16, and
  both toggle in idle (specification, section 8.3). Moving the delay cells
  behind the gates and building a lighter trunk are the next changes.
- Electrical: 9 slew and 13 capacitance pins over after the routed-database
  repair, among them an SRAM A_DOUT pin at 73 fF against 64 at typical.
- Clock-pin slew of 222 ps on 2 pins at typical.
- DRC and LVS: the first full run's decks had not finished when this was
  written, and the decks were not run on the eco3 database.
- The committed flow runs the three repair rounds in one stage; run eco3 got
  them from three stages, two by hand. A clean `make signoff` has not been run
  yet, so its figures may differ from eco3's.
- Flow and sign-off differ after routing: the routed-database repair sees the
  nets it changes without parasitics and undershoots by 0.35 to 0.45 ns a
  round, so its last round repairs with a 0.4 ns margin.
- Three mutant survivors with no test yet: `block_winner.v:65` (pair_valid
  without reset, cleared at the first clock inside any reset),
  `phase_delay.v:35` (read-ahead two pixels later, which matters only for a
  frame that ends before its 24th pixel, whose output is all fill), and
  `subpixel_divider.v:55` (a shift at start that leaves the register before
  its result is used).
- The SRAM wrapper drives A_REN through an inverter and A_MEN through an AND
  with scan_mode, so two SRAM inputs are one gate from their flops.
- The bench's twelve runs take 25 to 35 s of CPU together, close to the 40 s
  allowed.
- Verilator drops the clock's activity from its trace unless its gate and DFG
  passes are off, so the power bench builds without them (about 15 minutes).
