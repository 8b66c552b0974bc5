# tikopia_suu

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. It takes rectified left (amplitude and phase)
and right (amplitude) streams from the warp engine, matches 5x5 census codes
over 64 disparities, turns each 4x4 block's disparity into a coarse depth, and
gives every pixel the 60 MHz wrap count whose depth lies nearest it. It is one
flat block in IHP SG13G2 with seven 512x64 SRAMs, built for 117.5 MHz at the
slow corner, with LANES = 8 Hamming lanes.

![Placed design](doc/placement.png)

The picture shows the placed design of commit ef22168: the census SRAM pair at
the north-west, the phase pair at the north-east, the cost SRAMs at the
south-west, and the search, block sums and winner between them.

## Status

The design is placed at full size and meets setup at the slow corner after
placement. It is **not signed off**. A first trial through the stock clock
tree, routing and GDS (runs/05) routed with no DRC marker and no antenna
violation, met hold, and missed setup by 2.84 ns because the stock tree skews
gated register groups; a designed clock tree, scan stitching and the full
`signoff run` are not done yet.

The targets are listed against the latest measured results below. Figures come
from commit c343ca4 unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup, slow corner, 8.51 ns | WNS no worse than -0.43 ns (5% of the period) | +0.075 ns, TNS 0, after the placement stage's setup repair (-0.597 ns before it); estimated parasitics, ideal clocks | runs/04, ef22168 |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | bench workload |
| Size | about 31,000 cells | 30,343 logic cells, 10,018 flops | runs/04 |
| Starting utilization | 46% | 45.8% | runs/04 |
| Outline | 1.5:1 | core 2,486.40 x 1,648.08 um, die 2,506.56 x 1,670.76 um | runs/04 |
| Bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench,mutants,coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | same |
| Coverage | 90% lines and branches | 99.80% lines, 98.66% branches | same |
| Setup after routing, slow corner | >= 0 | -2.84 ns, stock clock tree (flow's extraction) | runs/05 |
| Hold, fast corner | >= 0 | 0.00 ns after routing (flow's extraction) | runs/05 |
| Static IR drop | 3% per rail | not measured | open |
| Idle to load power | <= 15% | not measured | open |
| Flops behind clock gates | >= 90% | not measured on the netlist | open |
| Router DRC, antennas | clean | 0 markers, 0 antenna violations (router's own check) | runs/05 |
| DRC, LVS (kit decks) | clean | not run | open |

LANES was set from the first synthesis: 32,550 logic cells at LANES 8,
33,551 at 16 and 35,637 at 32 (runs/02); 8 lies nearest 31,000.

## Test command

    bash .ci/run

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database, and the floorplan check. It
takes about 15 minutes on 8 cores.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator 5, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK with its SRAM views in `$PDK_ROOT`. Nothing else is fetched.

## Contents

| Path | Contents |
|---|---|
| `doc/specification.rst` | Function (bit-exact), microarchitecture, budgets, floorplan |
| `doc/interface.rst` | Ports, registers, crossings and resets |
| `doc/design_review.rst` | Review findings and what covers each |
| `model/` | Bit-exact Python reference model |
| `tests/gen_cases.py`, `tests/cases/` | Vector generator and the vectors it writes |
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench, `run_bench.sh`, `run_lanes.sh` (LANES 8 and 32) |
| `constraints/` | SDC for modes func and shift |
| `flow/`, `Makefile` | Flow settings and hook scripts |
| `scripts/check_floorplan.tcl` | Holds the placed design to the floorplan targets |
| `signoff/` | Sign-off configuration and the specification's limits |
| `runs/` | Run records |

`make synth`, `make floorplan`, `make place`, `make checks`,
`make floorplan-check`, `make early` and `make picture` run the stages that
exist; each stage restarts from the one whose inputs changed. The build folder
is `build/`.

## Own checks

The sign-off command makes every check it names; the project's own scripts
cover the rest.

| Script | Checks | State |
|---|---|---|
| `flow/checks.tcl` (`make checks`) | Constraints, SRAMs, supplies of the placed design, both modes | runs in CI |
| `scripts/check_floorplan.tcl` | Utilization, aspect, keep-outs, pin sides, macro orientation, routing layers | runs in CI; chains not counted until stitched |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | run by hand |
| Scan shift simulation | Every chain on the final netlist | not written |
| Four-state simulation | No unknown control output after reset | not written |
| Power ratio and gated share | From the workload's load and idle windows | not written |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Open items

- Clock tree (SRAM clocks taken early, fanout 8 on clock nets), hold repair at
  the fast corner, scan stitching of eight chains, routing, antennas, fill and
  GDS.
- A full `signoff run signoff/tikopia_suu.toml` in both modes and every corner,
  and `signoff/pending` with each miss.
- The scan shift simulation, the four-state simulation and the power and
  gated-flop measurement.
- Three mutant survivors with no test yet: `block_winner.v:65` (pair_valid
  without reset, cleared at the first clock inside any reset),
  `phase_delay.v:35` (read-ahead two pixels later, which matters only for a
  frame that ends before its 24th pixel, whose output is all fill), and
  `subpixel_divider.v:55` (a shift at start that leaves the register before
  its result is used).
- The SRAM wrapper drives A_REN through an inverter and A_MEN through an AND
  with scan_mode, so two SRAM inputs are one gate from their flops.
- The bench's twelve runs take 31 to 35 s of CPU together, close to the 40 s
  allowed; handshake_resets is the longest at 10 to 13 s.
- The outline is not frozen yet; it freezes with the RTL.
