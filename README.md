# tikopia_suu

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. It takes rectified left (amplitude and phase)
and right (amplitude) streams from the warp engine, matches 5x5 census codes
over 64 disparities, turns each 4x4 block's disparity into a coarse depth, and
gives every pixel the 60 MHz wrap count whose depth lies nearest it. It is one
flat block in IHP SG13G2 with seven 512x64 SRAMs, built for 117.5 MHz at the
slow corner, with LANES = 8 Hamming lanes.

![Routed design, Metal2 to TopMetal1](doc/layout.png)

The picture shows the routed design of run clean_8b6e805 (runs/09), drawn from
its GDS by `flow/gds_image.py`: the census SRAM pair at the north-west, the
phase pair at the north-east, the cost SRAMs at the south-west, and the search,
block sums and winner between them. `doc/placement.png` shows the placed cells
of an earlier run.

## Status

The RTL is **frozen** at commit 001d714, and the outline with it: core
2,486.40 x 1,648.08 um, die 2,506.56 x 1,670.76 um (run full2, runs/08).

The design is **not signed off**. `make signoff` ran from a clean clone (run
clean_8b6e805, runs/09: the stages up to routing at commit c449b1b, whose
inputs to them are those of 8b6e805, and from the routed-database repair on at
8b6e805) and reached GDS with a verdict on every check. The sign-off command
passed 25 checks, among them setup and hold in both modes at every corner,
DRC (the kit's main rules) and LVS. It failed electrical, antenna and record,
and left clocks open:

- electrical: every slew, capacitance and fanout item passed; the check failed
  only because its pending row had nothing left to cover, and the row is now
  removed;
- antenna: one net, m_depth_tlast's port buffer input, at a ratio of 300.75
  against 200;
- clocks: port skew 0.538 ns against 0.5 on 2 of 83 clk port registers;
- record: `runs/signoff.csv` had no row yet. It is now written from that
  run's results (run record_8b6e805, `--record`).

The idle-to-load power ratio misses its target (30.7% against 15%). The
antenna, clocks and power misses stand in `signoff/pending`.

The targets are listed against the latest measured results below. All figures
are of run clean_8b6e805 unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 8.51 ns, func and shift | >= 0 | +0.354 ns (func, slow) | clean_8b6e805 |
| Hold, slow, typical and fast | >= 0 | +0.050 ns | clean_8b6e805 |
| Slew, capacitance, fanout | Liberty and kit limits | met | clean_8b6e805 |
| Clock-pin slew, typical | <= 150 ps | 100.5 ps | clean_8b6e805 |
| Port skew, clk, slow | <= 0.5 ns | 0.538 ns on 2 of 83 port registers | clean_8b6e805 |
| Antenna ratio | <= 200 | 300.75 on 1 net | clean_8b6e805 |
| DRC (main rules), LVS | clean | both pass; the kit's extra rules not run | clean_8b6e805 |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | bench workload |
| Size | about 31,000 cells | 30,541 cells (sign-off count), 10,018 flops | clean_8b6e805 |
| Starting utilization | 46% | 45.81% | runs/08, full2 |
| Outline | 1.5:1 | 1.5003:1 | runs/08, full2 |
| Bench, coverage | all pass, 90% | 16 of 16 bench items; lines 99.8%, branches 98.7% | clean_8b6e805 |
| Mutants | 26 of 30, 14 of 20 control | passes | clean_8b6e805 |
| Gate-level bench | every run | 24 of 24 items pass (synthesized and final netlists) | clean_8b6e805 |
| Static IR drop | 3% per rail | 0.07% (0.85 mV) | clean_8b6e805 |
| Scan chains | 8, clk chains within 5% | 7 x 1,396-1,397 clk flops, 241 hclk flops; shift simulation passes, and fails on the broken netlist | clean_8b6e805 |
| SRAM clocks ahead of I/O flops | about 0.5 ns | 0.35 to 0.63 ns | clean_8b6e805 |
| Flops behind clock gates | >= 90% | 97.3% (9,745 of 10,018) | clean_8b6e805 |
| Idle to load standard-cell power | <= 15% | 30.7% (4.95 of 16.16 mW, typical) | clean_8b6e805 |
| Workload power (sign-off) | recorded | 21.6 mW, of it 7.2 mW clock and 5.4 mW SRAM (typical) | clean_8b6e805 |
| Clock latency, skew | recorded | clk insertion 2.60 to 3.44 ns, mean 2.86 ns; hclk 1.22 to 1.46 ns, mean 1.25 ns (slow, flow extraction) | clean_8b6e805 |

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
| `scripts/scan_shift.sh` (`make scan-shift`) | A pattern through every chain of the final netlist in Icarus, chain lengths and balance; with `--broken` it must fail | passes, and fails on the broken netlist (clean_8b6e805) |
| `scripts/four_state.sh` (`make four-state`) | No unknown control output for 200 cycles after reset, RTL and final netlist | passes (clean_8b6e805); failed once on the RTL before TUSER and TLAST were reset |
| `scripts/clock_report.tcl` (`make clock-report`) | Insertion delay and skew per register group, SRAM clock lead, gated-flop share | figures above (clean_8b6e805) |
| `scripts/power_ratio.sh` (`make power-ratio`) | Idle-to-load standard-cell power from the workload's windows on the final netlist, split by kind of instance | fails: 30.7% (clean_8b6e805); 34.7% (cts9x) and 46.6% (runs/07) for the earlier trees |
| `scripts/trunk_power.tcl` | Estimate of the clock power that switches in idle, with placement parasitics, to compare trees before routing | an estimate, not a check (runs/09) |
| `scripts/mutant_proofs.sh` (`make mutant-proofs`) | Equivalence of the three surviving mutants at the level that reaches the ports, by k-induction | three proved (LANES 8, under the assumptions in Open items); `--check-fails` reports the caught mutant as differing |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | run by hand |

`scripts/signoff.sh` runs the power benches beside the sign-off command, then
the other own checks and the hand-off views, and fails unless all six wrote a
passing line (build/logs/signoff_summary.txt).

## Open items

- Idle power: 30.7% (4.95 of 16.16 mW, typical) against 15%. Three trees were measured
  (specification, section 8.3; runs/09); the floor is set by what the
  frozen RTL runs free in idle: 273 free-running flops, the 250 gates' clock
  pins, and the trunk and balancing cells that reach them.
- Antenna: one net (net10823, into m_depth_tlast's port buffer) at a ratio of
  300.75 against 200, made long when the routed-database repair moved that
  buffer to its pin. Each repair round runs repair_antennas once after its
  route and does not look again after the route that connects the diodes. In
  a scratch session on the final database, repair_antennas inserted a diode on
  that net, but the detailed_route that followed left the violation in place;
  why was not found. Checking and repeating inside the repair, as the stock
  flow's detailed-routing step does, is the next change.
- Port skew: two clk port registers of free-running group 30 (u_unwrap.c_valid
  among them) are 0.538 ns from the port registers' mean, against 0.5.
- The flow's own slack counts scan_en timed at the functional period (so that
  shift paths get hold repair), which is not a sign-off mode. After the port
  buffers moved, those paths were the flow's worst (-1.59 ns before round 2)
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
