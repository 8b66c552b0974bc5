# tikopia_suu

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. It takes rectified left (amplitude and phase)
and right (amplitude) streams from the warp engine, matches 5x5 census codes
over 64 disparities, turns each 4x4 block's disparity into a coarse depth, and
gives every pixel the 60 MHz wrap count whose depth lies nearest it. It is one
flat block in IHP SG13G2 with seven 512x64 SRAMs, built for 117.5 MHz at the
slow corner, with LANES = 8 Hamming lanes. A core clock gate stops the core
while no frame is in progress.

![Placed cells by unit, SRAMs and pins of run clean4](doc/units.png)

The picture shows the placed cells of run clean4 (runs/13, commit 836455a) by
unit, the seven SRAMs and the pins by edge, drawn from its final database by
`flow/unit_image.py` (`make cell-pictures`). `doc/clock_tree.png` shows the
same run's clock tree, and `doc/layout.png` the routed layout of run
clean_a777694.

## Status

The RTL is **frozen again** at commit 9423aab, after the core clock gate of
specification 8.4, with the outline of the first freeze (commit 001d714): core
2,486.40 x 1,648.08 um, die 2,506.56 x 1,670.76 um.

The design is **not signed off**. `make signoff` ran from a clean clone of
commit 943c687, which was brought to 836455a (a global-route hook, no earlier
stage's input) after global routing had stopped on two gcells of overflow, and
then reached GDS (run clean4, runs/13). The sign-off command passed 27 checks,
among them setup and hold in both modes at every corner, clocks (port skew
0.374 ns), electrical, antenna, DRC (the kit's main rules) and LVS. It failed
three:

- rtl: the final netlist is not proved equal to the RTL (2,341 of 10,016
  registers' next states differ, unproved points at the search lanes'
  lane_select and one SRAM's A_MEN). The gate-level bench passes on the same
  netlist and synthesis is proved equal to the RTL, but the cause was not
  found. It stands in `signoff/pending`.
- rebuilt: the clone held no committed views, since they are written from the
  run they describe. They were committed after it (commit 23ca44a).
- record: the csv held the figures of run clean_a777694 (workload power 21.67
  mW against 23.08). It was renewed from clean4's results with `--record`
  (run record_clean4). That whole run of the command, in the
  checkout with the committed views and the lock, gave 29 passes and failed
  only rtl (lock and rebuilt passed, record not compared while it writes).

The own checks all ran on the same database: scan_shift, four_state, clock_report (99.5% of flops behind gates), the views with their fresh-session read, and power_ratio (idle 2.87% of the workload's standard-cell power, 0.506 of 17.60 mW, against 15%) all passed. The kit's extra
DRC rules are left out because the command leaves them out at a release of a
block of over 10,000 cells. `signoff run --release` has not been run, so there
is no release 1.0 yet. Commits after 836455a change no flow input, only the
committed views, pictures, documents and runs/signoff.csv.

The targets are listed against the results of run clean4 below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, 8.51 ns, func and shift | >= 0 | +0.072 ns (func, slow) | clean4 |
| Hold, slow, typical and fast | >= 0 | +0.051 ns (func and shift, fast) | clean4 |
| Recovery, removal | >= 0 | +5.105 ns, +0.275 ns | clean4 |
| Slew, capacitance, fanout | Liberty and kit limits | met (worst 297.3 of 300 fF) | clean4 |
| Clock-pin slew, typical | <= 150 ps | 113.5 ps | clean4 |
| Port skew, clk and hclk, slow | <= 0.5 ns, 0.6 ns | 0.374 ns (awake), 0.051 ns | clean4 |
| Antenna ratio | <= 200 | no net over | clean4 |
| DRC (main rules), LVS | clean | both pass; extra rules left out at this size | clean4 |
| Netlist against RTL (rtl) | proved | fails, cause not found | clean4 |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | bench workload |
| Size | about 31,000 cells | 30,522 cells (sign-off count), 10,028 flops | clean4 |
| Outline | frozen, die 4,187,000 to 4,189,000 um2 | 4,187,860 um2 (goal passes) | clean4 |
| Bench, coverage | all pass, 90% | every bench item; lines 99.8%, branches 98.7% | clean4 |
| Mutants | 85% of all, 70% of control | 28 of 30, 14 of 20 | clean4 |
| Gate-level bench | every run | 24 of 24 on the final netlist | clean4 |
| Static IR drop | 3% per rail | 0.080% (0.955 mV) | clean4 |
| Scan chains | 8, clk chains within 5% | shift and capture through the core gate pass, and fail on the broken netlists | clean4 |
| SRAM clocks ahead of I/O flops | about 0.5 ns | 0.34 to 0.55 ns | clean4 |
| Flops behind clock gates | >= 90% | 99.5% (9,976 of 10,028) | clean4 |
| Idle to load standard-cell power | <= 15% | 2.87% (0.506 of 17.60 mW, typical) | clean4 |
| Workload power (sign-off) | recorded | 23.08 mW (typical) | clean4 |
| Clock latency | recorded | clk 2.474 to 3.140 ns, core branch mean 2.722 ns; hclk 1.153 to 1.239 ns (slow, flow extraction) | clean4 |

## Test command

    bash .ci/run

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the bench with the wake monitor bound in (`tb/run_bench.sh`), the flow through
placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), `signoff run --early` on the
placed database, and the floorplan and scan check. It took 945 s in a clean
clone of commit 836455a with an empty HOME.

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
| `constraints/` | SDC for modes func and shift, the flow's functional SDC and the views' SDC |
| `flow/`, `Makefile` | Flow settings and hook scripts: floorplan, pins, grid, scan stitching, reset trees, clock tree with the core gate, repair by mode, global-route repair, routed-database ECO |
| `handoff/` | LEF and Liberty views of run clean4, written by `make views` and held to the rebuilt ones by the sign-off command |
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
| `scripts/check_floorplan.tcl` | Frozen core, utilization, aspect, keep-outs, pin sides, macro orientation, routing layers, scan chains | passes, in CI |
| `tb/run_bench.sh` with `tb/wake_monitor.sv` | The bench runs with probes that the sign-off bench may not hold: every stream handshake on an edge that reaches the core, no sleep with work pending, status latency within 315.7 ns, the core gate closed through the idle window | passes, in CI; each probe failed once on a broken copy of the RTL |
| `scripts/scan_shift.sh` (`make scan-shift`) | A pattern through every chain of the final netlist in Icarus, then awake shifted to 0 and one capture pulse through the core gate; `--broken` and `--broken-gate` must fail | passes, and fails on both broken netlists (clean4) |
| `scripts/four_state.sh` (`make four-state`) | No unknown control output, awake and TREADY included, for 200 cycles after reset, RTL and final netlist | passes (clean4) |
| `scripts/clock_report.tcl` (`make clock-report`) | Insertion delay per branch and group, SRAM clock lead, gated-flop share | figures above (clean4) |
| `scripts/power_ratio.sh` (`make power-ratio`) | Idle-to-load standard-cell power from the workload's windows on the final netlist, split by kind of instance | passes: 2.87% (clean4); 30.8% (clean_a777694) and up to 46.6% for the trees before the core clock gate |
| `scripts/check_views.sh` (`make check-views`, run by `make views`) | Each Liberty view and the LEF read in a fresh OpenROAD session with the kit's technology LEF, failing on any warning | passes (clean4); failed on a cut Liberty and on a LEF with an unknown layer |
| `scripts/trunk_power.tcl` | Estimate of the clock power that runs in idle, with placement parasitics, to compare trees before routing | an estimate, not a check (runs/12) |
| `scripts/mutant_proofs.sh` (`make mutant-proofs`) | Equivalence of the three surviving mutants of the earlier draw at the level that reaches the ports, by k-induction | three proved on the RTL before the core clock gate (LANES 8, under the assumptions in Open items); not run again |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | not run after the core clock gate |

`scripts/signoff.sh` runs the power benches beside the sign-off command, then
the hand-off views and the other own checks, and fails unless all six wrote a
passing line (build/logs/signoff_summary.txt).

## Open items

- rtl: the sign-off command does not prove the final netlist of run clean4
  equal to the RTL (above, runs/13). The check passed on run clean_a777694
  before the core clock gate. The gate-level bench and the synthesis proof
  pass; the cause was not found.
- The routed repair started 1.484 ns short of setup on run clean4, where the
  global-route repair had left +0.205 ns, and took two rounds (44 minutes).
  The cause of that step was not found. The reset trees, repair by mode and
  the global-route repair of runs/11 are in the flow, so the flow's slack is
  the sign-off modes' slack.
- Mutant survivors of run clean4's draw without a test: u_wake_control.wake
  stuck at 1, the busy term of u_stream_input inverted (two draws), and the
  settings request's low-time compare stuck at 1. A wake cause stuck at 1
  keeps the core awake, which only the power figures show. The three earlier
  survivors (block_winner.v:65, phase_delay.v:35, subpixel_divider.v:55) were
  proved equivalent on the RTL before the change by `scripts/mutant_proofs.sh`,
  under written assumptions on the slot bus and block spacing, at LANES = 8,
  with ideal clock gates and the kit's behavioural SRAM model; the proof was
  not run again.
- No scan pattern tests the path from awake to the core gate's enable, since
  scan_mode holds the gate open in capture (design review V6). Every bench run
  needs the core to wake, so the functional bench covers it.
- FRAME_ERROR is not set by the 256th early end, where the count wraps to 0,
  nor by an early end between the end of hresetn and the first status capture
  after it (interface 2.3).
- The wake branch came out 0.35 ns after the core branch's mean on run clean4,
  as the routed repair's clock-slew fixes sit on it; port skew still passes
  (0.374 ns against 0.5).
- `signoff run --release` was not run, so there is no release 1.0.
- The SRAM wrapper drives A_REN through an inverter and A_MEN through an AND
  with scan_mode, so two SRAM inputs are one gate from their flops.
- The bench's twelve runs took 42 s of CPU inside the sign-off run of clean4,
  against the 40 s that the command allows before it slows gatesim and mutants.
- Verilator drops the clock's activity from its trace unless its gate and DFG
  passes are off, so the power bench builds without them (about 15 minutes).
