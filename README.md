# tikopia_suu

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. It takes rectified left (amplitude and phase)
and right (amplitude) streams from the warp engine, matches 5x5 census codes
over 64 disparities, turns each 4x4 block's disparity into a coarse depth, and
gives every pixel the 60 MHz wrap count whose depth lies nearest it. It is one
flat block in IHP SG13G2 with seven 512x64 SRAMs, built for 117.5 MHz
(8.51 ns) at the slow corner, with LANES = 8 Hamming lanes, an AHB-Lite
register port on its own clock and a core clock gate that stops the core
while no frame is in progress.

![Placed cells by unit, SRAMs and pins of run r4](doc/units.png)

The picture shows the placed cells of run r4 (record 23, commit b11ef03),
release 1.4's layout, by unit, with the seven SRAMs and the pins by edge,
drawn from its final database by `flow/unit_image.py` (`make cell-pictures`).
`doc/clock_tree.png` shows the same run's clock tree and `doc/layout.png` its
routed layout (`make routed-picture`).

## Status

**Release 1.4 is commit 66c6d69 (tag release-1.4), the latest release.**
It carries the FRAME_ERROR fix of interface specification 2.3 in the RTL
(specification 7.7), with the early end flag's snapshot bit behind the status
snapshot's gate and without a reset, so that a core reset inside a status
transfer can no longer leave FRAME_COUNT showing an early end that
FRAME_ERROR does not. Its layout is built in every layer by release 1.3's
flow, without the metal-only stages, and no spare cell is used.

Release 1.4's layout was first built by runs r4 and r5, which make resumed
at the detailed-route stage after a fault of the flow's diode prune (design
review E14, record 23). Runs r6 and r7, `make signoff` in clean clones of
commit f9425d2 from empty build folders, side by side at 8 threads each, built
it again (record 24): the two are the same at every stage and in every view
(`scripts/compare_runs.sh`), their LEF and Liberty views are byte for byte
release 1.4's under `handoff/`, their netlist has release 1.4's hash, and
both sign-off runs ended **SIGNOFF PASS** with 31 checks passed and their
figures equal to those recorded for release 1.4. The commits after 66c6d69
change documents and records, the gated-flop bar of
`scripts/clock_report.tcl` and the limits file's planned size, which the
specification now gives as 31,000 cells; no input of the flow's stages.
The release run of the head, `signoff run signoff/tikopia_suu.toml
--release` in a clean checkout of fc67dc3 on r6's results, ended **SIGNOFF PASS** with 32
checks passed, lock, rebuilt and record included (record 24).
The figures below come from that run (release_r6) unless another source is
named; they equal release 1.4's release run (release_r5). Figures that rest
on the kit's SRAM views (SRAM power, IR drop, SRAM path slack) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, 8.51 ns, func and shift | >= 0; this release >= +0.144 ns | +0.194 ns (func, slow); typical +1.948, fast +2.695 | release_r6 |
| Hold, slow, typical and fast | >= 0 | +0.051 ns (func and shift, fast) | release_r6 |
| Recovery, removal | >= 0 | +4.791 ns, +0.301 ns | release_r6 |
| Slew, capacitance, fanout | Liberty and kit limits, 5% margin | worst slew 0.450 of 0.595 ns (SRAM address pin, slow) and worst capacitance 54.2 of 64 fF (SRAM data output, slow), at least 15% under their limits at every corner; fanout 8 of 8 | release_r6 |
| Clock-pin slew, typical | <= 150 ps | 102.3 ps | release_r6 |
| Port skew, clk and hclk, slow | <= 0.5 ns, 0.6 ns | 0.330 ns, 0.038 ns | release_r6 |
| Antenna ratio | <= 200 | no net over | release_r6 |
| DRC (main rules), LVS | clean | both pass; extra rules left out at this size | release_r6 |
| Netlist against RTL (rtl, equiv) | proved | both pass; 9 of 32,818 rtl compare points rest on 20,000 random cycles | release_r6 |
| FRAME_ERROR (faults) | each case's test fails without the fix | both faults caught (error_wrap, error_first_capture) | release_r6 |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | release_r6 |
| Size | 31,000 cells planned; synthesized netlist at most 46,500 (1.5 times) | 30,626 cells (32,520 synthesized, buffers and ties included), 10,031 registers; 899 spare cells, none used | release_r6 (lock_size the same), r6 spare report |
| Outline | frozen, die 4,187,000 to 4,189,000 um2 | 4,187,860 um2 | release_r6 |
| Bench, coverage | all pass, 90% | 16 of 16 bench items, error_core_reset included; lines 99.8%, branches 98.7% | release_r6 |
| Mutants | 85% of all, 70% of control | 29 of 30, 18 of 20 | release_r6 |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | release_r6 |
| Static IR drop | 3% per rail | 0.077% (0.92 mV, VSS) | release_r6 |
| Workload power (typical) | recorded | 24.89 mW, of it SRAMs 5.43 mW (estimate: kit SRAM views); the clock network draws 10.01 of the 19.41 mW of standard-cell power in the load window | release_r6; clock split r4, make clock-power-split (record 23) |
| Scan chains | 8, clk chains within 5% | 10,031 flops; clk chains 1,398 to 1,399, hclk chain 240; shift and capture pass, and fail on the broken netlists | r6 and r7, make scan-shift |
| Flops behind clock gates | >= 90%, make clock-report fails under it | 99.44% (10,026 of 10,082, spare flops included) | r6 and r7, make clock-report |
| Idle to load standard-cell power | <= 15% | 2.61% (0.506 of 19.41 mW, typical) | r6 and r7, make power-ratio |
| Clock latency, slow | recorded | clk mean register arrival 2.609 ns, hclk 1.228 ns | release_r6 |

Release 1.3 (commit 43a8350, tag release-1.3) made the same fix as a
metal-only change on spare cells; that commit keeps its script, make targets
and sign-off configuration. It has a known fault that release 1.4 mends: its
snapshot bit is reset by rst_n, so a core reset between the snapshot load and
the hclk capture leaves FRAME_COUNT[23:16] showing an early end, the first
after hresetn or the 256th, with FRAME_ERROR 0 (interface 2.3; the bench run
error_core_reset fails on its RTL). Earlier releases, the own checks' results
over the runs and the items open at release 1.3 are in
`doc/release_notes.md`.

## Closed and open

Closed at release 1.4: every check of the sign-off command and every own
check of `make signoff` on the layout (scan shift, four-state, clock report,
spare report, power ratio, views) and the floorplan and scan check; the
FRAME_ERROR cases of
interface 2.3 (bench runs error_wrap, error_first_capture, error_resets and
error_core_reset on the RTL and both netlists, and two faults that take the
fix out of the RTL caught); the fix's three registers in the scan chains;
two runs from empty build folders that build release 1.4's layout (r6
and r7), with their power benches side by side; the gated-flop bar of 90%
in make clock-report, seen to fail at a bar above the measured share.

Open:

- The pin placer follows the placement, so 89 of the 172 signal pins moved
  along their edges against release 1.3, by up to 84.5 um (design review E15,
  integration notes 2.2). Nothing else changed at the ports; holding the pins
  to a given LEF in the flow is not done.
- Setup slack is +0.194 ns, against +0.375 ns in release 1.3 and the bar of
  +0.144 ns: the routed repair stops once 0.10 ns are to spare, and ended
  after two rounds; the clk port skew is 0.330 ns against 0.157 ns (limit
  0.5 ns).
- The global-route stage's fanout repair counts diodes as loads and can give
  a group of diodes a buffer of their own; the prune now takes such a net
  off whole, but the grouping itself is not changed (design review E14).
- Three mutants of the draw survive (block_winner.v:66, phase_delay.v:35,
  subpixel_divider.v:55). `make mutant-proofs` proves each equivalent at the
  level that reaches the ports, but only under written assumptions on the
  reset, the slot bus and block spacing, at LANES = 8, with ideal clock gates
  and the kit's behavioural SRAM model (proved again on the RTL of 40fdc86,
  runs/23).
- No scan pattern tests the path from awake to the core gate's enable, since
  scan_mode holds the gate open in capture; every bench run needs the core to
  wake, so the functional bench covers it.
- The SRAM wrapper drives A_REN through an inverter and A_MEN through an AND
  with scan_mode, so two SRAM inputs are one gate from their flops.
- The kit's extra DRC rules are left out, because the command leaves them out
  at a release of a block of over 10,000 cells; the DRC verdict covers the
  main rules.
- The bench's twelve runs take 36 s of CPU in all on an idle machine and 45
  to 48 s on a loaded one (r4, r6, r7 and the release runs), over the sign-off
  command's guide of 40 s, which it notes as slow for gatesim and mutants;
  error_wrap's 256 frames take about 17 s of it.
- The spare flops are in no scan chain, so the register of a later metal fix
  would not be tested by scan. The metal-only fix's script, whose handling of
  DRT-1231 has never been exercised, is kept at commit 43a8350 and not at the
  head.
- Release 1.3 keeps its fault (Status); a chip that stays on release 1.3 keeps
  it.
- Each routed-repair round judges the nets it makes or changes by wire-load
  models (EST-0027); the global-route stage does the bulk of the repair, so
  the rounds change little.
- Workload power is 1.80 mW above release 1.1's (24.89 against 23.09 mW), mostly clock power.
  `make clock-power-split` now splits the load window by clock-tree level, by
  unit and by gate (runs/23); the power work that follows starts from it.
- fetch_resets reaches the case of a settings acknowledge raised for a request
  that rst_n has cleared only at an hclk period of 31 ns, and rests on the
  core's fetch at the fourth edge after the release; if that latency moves it
  still passes but may no longer reach the case.
- The GDS files of two runs differ in the dates in their headers, so runs are
  compared shape by shape, not byte for byte.

## Test command

    bash .ci/run

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the bench with the wake monitor bound in (`tb/run_bench.sh`), the flow
through placement with its checks, `signoff run --early` on the placed
database, the floorplan and scan check, and the spare report on the placed
database. A trial in a clean clone of fc67dc3 with an empty HOME passed in
1,434 s beside a release run and two power benches; one of 1306df5 passed in
1,103 s on an idle machine.

`make signoff` builds the layout from a clean checkout (2 hours 33 minutes
to the final database at 8 threads, 4 hours 13 minutes with the checks, in
run r6 beside r7) and
runs `scripts/signoff.sh`: the hand-off views (`make views` into
`build/handoff`: GDS, netlist, LEF, SPEF, SDC and Liberty at slow, typical and
fast), the sign-off command on `signoff/tikopia_suu.toml`, and the own checks
of the layout. `make signoff SIGNOFF_FLAGS=--record` also writes the figures
into `runs/signoff.csv`. `make handoff` copies the LEF, Liberty and list for
commit.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator 5, Icarus Verilog, sby with Yices (mutant proofs),
KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK with its SRAM views in
`$PDK_ROOT`. Nothing else is fetched.

## Contents

| Path | Contents |
|---|---|
| `doc/specification.rst` | Function (bit-exact), microarchitecture, budgets, floorplan, clock tree, spares, power |
| `doc/interface.rst` | Ports, registers, crossings and resets |
| `doc/integration.rst` | Integration notes for the chip: outline, pins, supplies, clocks, port budgets, scan, power, views |
| `doc/design_review.rst` | Review findings and what covers each |
| `doc/release_notes.md` | Releases 1.0 to 1.4, own checks' history, items open at release 1.3 |
| `model/` | Bit-exact Python reference model |
| `tests/` | Vector generator and vectors, the fault patch of the sign-off configuration |
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench and its scripts, the scan, four-state and power benches |
| `constraints/` | SDC for modes func and shift, the flow's SDC and the views' SDC |
| `flow/`, `Makefile` | Flow settings and hook scripts: floorplan, pins, grid, spares, scan stitching, reset trees, clock tree with the core gate, repair by mode, routed-database repair |
| `handoff/` | The hand-off LEF and Liberty views and their list (`make handoff`), held to the rebuilt views by the sign-off command |
| `scripts/` | Own checks and reports |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `runs/` | Run records and the recorded figures |

## Own checks

The sign-off command makes every check it names; the project's own scripts
cover the rest. Results are of runs r6 and r7 (the same in both) unless
named; their history is in `doc/release_notes.md`.

| Script | Checks | Result on r6 and r7 |
|---|---|---|
| `flow/checks.tcl` (`make checks`) | Constraints, SRAMs, supplies of the placed design, both modes | passes, in CI |
| `scripts/check_floorplan.tcl` (`make floorplan-check`) | Frozen core, utilization, aspect, keep-outs, pin sides, macro orientation, routing layers, scan chains | passes (r7's placed database) |
| `tb/run_bench.sh` with `tb/wake_monitor.sv` | The bench runs with probes that the sign-off bench may not hold: stream handshakes, no sleep with work pending, status latency within 315.7 ns, the core gate closed through the idle window | passes, in CI |
| `scripts/scan_shift.sh` (`make scan-shift`) | A pattern through every chain of the final netlist, then one capture pulse through the core gate; `--broken` and `--broken-gate` must fail | passes, and fails on the broken netlists |
| `scripts/four_state.sh` (`make four-state`) | No unknown control output for 200 cycles after reset, RTL and final netlist | passes |
| `scripts/clock_report.tcl` (`make clock-report`) | Insertion delay per branch and group, SRAM clock lead, gated-flop share against a bar of 90% (CLOCK_GATED_MIN) | passes: 99.44% gated; SRAM clocks 0.26 to 0.58 ns early; fails with the bar at 99.5% (record 24) |
| `scripts/power_ratio.sh` (`make power-ratio`) | Idle-to-load standard-cell power from the workload's windows on the final netlist | passes: 2.61% (0.506 of 19.41 mW, typical) |
| `scripts/spare_report.tcl` (`make spare-report`) | Spare cells by kind, reach, ties and clocks, and the status area's count | passes: 861 spares, none used |
| `scripts/check_views.sh` (`make check-views`) | Each Liberty view and the LEF read in a fresh OpenROAD session, failing on any warning | passes |
| `scripts/compare_runs.sh` | Two runs' stage databases, final netlist, GDS shape by shape and views | r6 and r7 the same (r4 and r5 too) |
| `scripts/mutant_proofs.sh` (`make mutant-proofs`) | Equivalence of the three surviving mutants at the level that reaches the ports | three proved on the RTL of 40fdc86, under the assumptions in Open |
| `scripts/clock_power_split.sh` (`make clock-power-split`) | Load-window power by clock-tree level, unit and gate, with each gate's open fraction | a report, not a check (runs/23) |
| `scripts/diode_report.tcl`, `scripts/trunk_power.tcl` | Diodes by net on a routed database; idle clock power estimate before routing | reports, not checks |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | passes on the RTL of 40fdc86: 12.966 and 36.263 Mpixel/s |

`scripts/signoff.sh` runs the power bench beside the sign-off command, then
the views and the other own checks, and fails unless all seven wrote a
passing line (build/logs/signoff_summary.txt).
