# tikopia_suu

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. It takes rectified left (amplitude and phase)
and right (amplitude) streams from the warp engine, matches 5x5 census codes
over 64 disparities, turns each 4x4 block's disparity into a coarse depth, and
gives every pixel the 60 MHz wrap count whose depth lies nearest it. It is one
flat block in IHP SG13G2 with seven 512x64 SRAMs, built for 117.5 MHz at the
slow corner, with LANES = 8 Hamming lanes.

![Routed design, Metal2 to TopMetal1](doc/layout.png)

The picture shows the routed design of run clean_a777694 (runs/10), drawn
from its GDS by `flow/gds_image.py`: the census SRAM pair at the north-west,
the phase pair at the north-east, the cost SRAMs at the south-west, and the
search, block sums and winner between them. `doc/placement.png` shows the
placed cells of an earlier run.

## Status

The RTL is **frozen** at commit 001d714, and the outline with it: core
2,486.40 x 1,648.08 um, die 2,506.56 x 1,670.76 um (run full2, runs/08).

The design is **not signed off**: the idle-to-load power ratio misses its
target (30.8% against 15%), and DRC was judged on the kit's main rules only.
`make signoff` ran from a clean clone (run clean_a777694, runs/10: commit
a777694, brought to 4e71aec before the sign-off step, which changes no input
of the flow) and reached GDS with a verdict on every check. Later commits
change no flow input either, only documents, comments and the proof script.
The sign-off command passed 28 checks, among them setup and hold in both modes
at every corner, clocks (port skew 0.232 ns), electrical, antenna (no net),
DRC (the kit's main rules) and LVS. It failed only record, whose csv still
held the previous run's setup slack (0.354 ns against 0.114). The csv was then
written from the same results (run record_a777694, `--record`), and that run
of the whole command gave SIGNOFF PASS (29 checks passed, record not compared
while it writes). The power miss stands in `signoff/pending`.

The targets are listed against the latest measured results below. All figures
are of run clean_a777694 unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 8.51 ns, func and shift | >= 0 | +0.114 ns (func, slow) | clean_a777694 |
| Hold, slow, typical and fast | >= 0 | +0.046 ns | clean_a777694 |
| Slew, capacitance, fanout | Liberty and kit limits | met (worst 298.4 of 300 fF) | clean_a777694 |
| Clock-pin slew, typical | <= 150 ps | 95.2 ps | clean_a777694 |
| Port skew, clk and hclk, slow | <= 0.5 ns, 0.6 ns | 0.232 ns, 0.030 ns | clean_a777694 |
| Antenna ratio | <= 200 | no net over | clean_a777694 |
| DRC (main rules), LVS | clean | both pass; the kit's extra rules not run | clean_a777694 |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | bench workload |
| Size | about 31,000 cells | 30,541 cells (sign-off count), 10,018 flops | clean_a777694 |
| Starting utilization | 46% | 45.81% | clean_a777694 |
| Outline | 1.5:1 | 1.5003:1 | clean_a777694 |
| Bench, coverage | all pass, 90% | every bench item; lines 99.8%, branches 98.7% | clean_a777694 |
| Mutants | 85% of all, 70% of control | 29 of 30, 18 of 20; the three survivors proved equivalent by `scripts/mutant_proofs.sh` | clean_a777694 |
| Gate-level bench | every run | passes on the synthesized and final netlists | clean_a777694 |
| Static IR drop | 3% per rail | 0.071% (0.85 mV) | clean_a777694 |
| Scan chains | 8, clk chains within 5% | 7 x 1,396-1,397 clk flops, 241 hclk flops; shift simulation passes, and fails on the broken netlist | clean_a777694 |
| SRAM clocks ahead of I/O flops | about 0.5 ns | 0.31 to 0.70 ns | clean_a777694 |
| Flops behind clock gates | >= 90% | 97.3% (9,745 of 10,018) | clean_a777694 |
| Idle to load standard-cell power | <= 15% | 30.8% (4.99 of 16.19 mW, typical) | clean_a777694 |
| Workload power (sign-off) | recorded | 21.67 mW (typical) | clean_a777694 |
| Clock latency, skew | recorded | clk insertion 2.65 to 3.23 ns, mean 2.88 ns; hclk 1.22 to 1.28 ns, mean 1.25 ns (slow, flow extraction) | clean_a777694 |

## Test command

    bash .ci/run

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database, and the floorplan and scan check.
It took 758 s in a clean clone of commit af6fe52 with an empty HOME.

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
views (`make views`: GDS, netlist, LEF, SPEF, SDC, and Liberty at slow,
typical and fast in `build/handoff`). Each Liberty view is written in an
OpenROAD session of its own with only its corner loaded, from the functional
constraints without driving cells (`constraints/views.sdc`) and that corner's
own extraction. The build folder is `build/`.

## Own checks

The sign-off command makes every check it names; the project's own scripts
cover the rest. Flat timing across a hierarchy does not apply: the block is one
flat level.

| Script | Checks | Last result |
|---|---|---|
| `flow/checks.tcl` (`make checks`) | Constraints, SRAMs, supplies of the placed design, both modes | passes, in CI |
| `scripts/check_floorplan.tcl` | Utilization, aspect, keep-outs, pin sides, macro orientation, routing layers, scan chains | passes, in CI |
| `scripts/scan_shift.sh` (`make scan-shift`) | A pattern through every chain of the final netlist in Icarus, chain lengths and balance; with `--broken` it must fail | passes, and fails on the broken netlist (clean_a777694) |
| `scripts/four_state.sh` (`make four-state`) | No unknown control output for 200 cycles after reset, RTL and final netlist | passes (clean_a777694); failed once on the RTL before TUSER and TLAST were reset |
| `scripts/clock_report.tcl` (`make clock-report`) | Insertion delay and skew per register group, SRAM clock lead, gated-flop share | figures above (clean_a777694) |
| `scripts/power_ratio.sh` (`make power-ratio`) | Idle-to-load standard-cell power from the workload's windows on the final netlist, split by kind of instance | fails: 30.8% (clean_a777694); 30.7% (clean_8b6e805), 34.7% (cts9x) and 46.6% (runs/07) for the earlier trees |
| `scripts/trunk_power.tcl` | Estimate of the clock power that switches in idle, with placement parasitics, to compare trees before routing | an estimate, not a check (runs/09) |
| `scripts/mutant_proofs.sh` (`make mutant-proofs`) | Equivalence of the three surviving mutants at the level that reaches the ports, by k-induction | three proved (LANES 8, under the assumptions in Open items); `--check-fails` reports the caught mutant as differing |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | run by hand |

`scripts/signoff.sh` runs the power benches beside the sign-off command, then
the other own checks and the hand-off views, and fails unless all six wrote a
passing line (build/logs/signoff_summary.txt).

## Open items

- Idle power: 30.8% (4.99 of 16.19 mW, typical) against 15%. Three trees were measured
  (specification, section 8.3; runs/09); the floor is set by what the
  frozen RTL runs free in idle: 273 free-running flops, the 250 gates' clock
  pins, and the trunk and balancing cells that reach them. The larger
  free-running group buffers of runs/10 switch in idle too.
- The routed-database repair judges the nets of cells it resizes by wire-load
  models (EST-0027), since a resized cell's output net loses its extracted
  parasitics. On development run r10 (runs/10) this left -1.23 ns of recovery
  slack after the last round, and two further rounds (run r10b) estimated
  +0.13 and +0.05 ns and routed to -1.54 ns. The clean run ended clean after
  round 3 (+0.114 ns at sign-off), but a run on other inputs can end so. Two
  attempts to estimate those nets otherwise (global-route and placement
  parasitics beside the extracted ones, runs r10c and r10d) were refused by
  the resizer (RSZ-0074, EST-0104); the flow is unchanged.
- The flow's own slack counts scan_en timed at the functional period (so that
  shift paths get hold repair), which is not a sign-off mode. After the port
  buffers moved, those paths were the flow's worst on run clean_8b6e805 (-1.59 ns
  before round 2)
  while func setup at slow stayed above +0.35 ns, so the repair spent rounds
  on them.
- The DRC verdict covers the kit's main rules, as a release run of a block of
  over 10,000 cells takes them. The extra rules ran for over 2.5 hours of CPU
  on one core in an earlier run without ending, and were not run.
- Three mutant survivors of the sign-off command's draw have no test, since
  none can show them at a port: `scripts/mutant_proofs.sh` (`make
  mutant-proofs`, about 9 minutes, not in CI) proves each equivalent by
  k-induction on a miter of the original and the mutant, from the end of a
  reset of 3 cycles. `block_winner.v:65` (pair_valid without reset) is proved
  at u_block_winner's outputs, assuming final_go low during reset, which the
  RTL gives. `subpixel_divider.v:55` differs at the divider's own outputs and
  is proved equal at u_block_winner's, under block_winner's own assertion that
  blocks come at least 32 cycles apart. `phase_delay.v:35` differs at
  phase_delay's outputs (a frame of 21 pixels) and is proved equal at
  u_unwrap's, under written rules on the slot bus (slot spacing, errors before
  the 32nd pixel in row 0, D and the frame size in range) that no proof of ours
  covers. Only LANES = 8 is proved, with ideal clock gates and the kit's
  behavioural SRAM model. With `--check-fails` the script takes a mutant that
  the bench catches (`depth_divider.v:99`) and reports it as differing.
- The SRAM wrapper drives A_REN through an inverter and A_MEN through an AND
  with scan_mode, so two SRAM inputs are one gate from their flops.
- The bench's twelve runs take 25 to 35 s of CPU together, close to the 40 s
  allowed; under the load of a full sign-off run they took 47 s.
- Verilator drops the clock's activity from its trace unless its gate and DFG
  passes are off, so the power bench builds without them (about 15 minutes).
