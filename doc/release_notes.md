# tikopia_suu release notes

Each release's commit, what it holds, its release run and its figures, newest
first, then the own checks' results over the runs and the open items as they
stood at release 1.3. The README gives the latest release and what is open at
the head. Figures that rest on the kit's SRAM views (SRAM power, IR drop, SRAM
path slack) are estimates.

## Release 1.4

Release 1.4 is commit 66c6d69 (tag release-1.4). It carries the FRAME_ERROR
fix in the RTL, with the early end flag's snapshot bit behind the status
snapshot's gate and without a reset (specification 7.7, interface 2.3), the
bench run error_core_reset, the flow of release 1.3 without its metal-only
stages and with the diode prune of commit b11ef03, the LEF and Liberty views
of run r4 under `handoff/` and runs/signoff.csv with r4's figures. Runs r4 and
r5 built the same layout at every stage and in every view; both were clean
clones of 40fdc86 through global routing, stopped in detailed routing on
DRT-0222 and were resumed by make at b11ef03 (runs/23).
Runs r6 and r7, `make signoff` in clean clones of f9425d2 from empty build
folders, built the same layout again: the same as each other at every stage,
LEF and Liberty byte for byte release 1.4's, the same netlist hash, and
figures equal to release 1.4's recorded ones (runs/24).

The release run, `signoff run signoff/tikopia_suu.toml --release` in a clean
checkout of 66c6d69 (under the project folder, so that lock applies) whose
build folder held run r5's results, ended (runs/23):

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  rtl          7 of 7 items passed, 1209 s
    PASS  gatesim      24 of 24 items passed, 1252 s
    PASS  faults       2 of 2 items passed, 68 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 32 passed; not applicable: frozen, levels

Against release 1.3 (release_r2_eco): setup +0.194 against +0.375 ns, hold
+0.051 against +0.048 ns, clk port skew 0.330 against 0.157 ns, workload power
24.89 against 25.03 mW, 30,626 against 30,662 cells, no spare used against
ten. 89 of the 172 signal pins lie elsewhere on their edges (integration
notes, section 2.2).

## Release 1.3

Release 1.3 is commit 43a8350 (tag release-1.3). It holds the base RTL
frozen at 7fbb9dd with the FRAME_ERROR fix's patch (`eco/rtl.patch`,
specification 7.7), the flow of commit b409776, which built runs r1 and r2,
the fixed layout's LEF and Liberty views of r1 under `handoff/` and the base
layout's under `handoff/base/` (each listed with their hashes in its
`views.txt`), and runs/signoff.csv with r1's figures of both layouts. The
chip takes the fixed layout's views; its LEF is the same file as the base
layout's, so nothing changes at the ports (doc/integration.rst, section
10.1).

The release runs, in a clean checkout of 43a8350 whose build folder held run
r2's results, ended (runs/22):

    signoff run signoff/tikopia_suu.toml --release
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1663 s
    PASS  rtl          7 of 7 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/tikopia_suu_eco.toml --release
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 462 s
    PASS  lvs          10 of 10 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2147 s
    PASS  rtl          7 of 7 items passed, 2182 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 136 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu_eco: 33 passed; not applicable: levels

On the base layout: setup +0.377 ns (func, slow), hold +0.049 ns (fast),
recovery +4.863 ns, removal +0.326 ns, clk port skew 0.156 ns, clock-pin
slew 105.0 ps, IR drop 0.077%, workload power 25.03 mW. On the fixed layout:
setup +0.375 ns, hold +0.048 ns, recovery +4.861 ns, removal +0.327 ns, clk
port skew 0.157 ns, the same slew, IR drop and power, no cell added, removed,
moved or resized and 573 nets rerouted. On both, the worst slew is 0.455 of
0.595 ns and the worst capacitance 51.6 of 64 fF (slow), and release 1.2's
census flop output at 300 of 300 fF is gone (runs/20). Against release 1.2,
setup is 0.104 ns better and hold 0.008 ns better, the clk port skew 0.033
ns more, workload power 0.09 mW less. Figures that rest on the kit's SRAM
views (SRAM power, IR drop, SRAM path slack) are estimates.

r1's `make signoff` ran the sign-off command on the base configuration with
`--record` (SIGNOFF OPEN: 28 passed, rebuilt open against release 1.2's
views, which were committed then) and every own check on both layouts, all
passing: scan shift, four-state (the fixed layout with the patched RTL),
clock report with 99.4% of flops gated, spare report (10 spares used on the
fixed layout), power ratio 2.65% on both. Its sign-off run of the fix's
configuration was stopped to free the machine, and a record run on r1's
results ended SIGNOFF PASS with 31 checks passed. With r1's views
committed, rebuilt passed 4 of 4 items on both configurations against r2's
views. r1's script then failed on its count of lines (16 where it runs 14
checks); with the count at 14, run r3, `make signoff` in a clean clone of
commit 1348368 (release 1.3 with the power benches' compile jobs limited),
passed as a whole: both sign-off runs SIGNOFF PASS (30 and 32 checks, lock
not applicable in that clone) and all 14 lines PASS, and
`scripts/compare_runs.sh` found r3's layouts and views the same as r1's
(runs/22).

### Status at release 1.3

The RTL is **frozen** at commit 7fbb9dd, with the outline of the first freeze
(commit 001d714): core 2,486.40 x 1,648.08 um, die 2,506.56 x 1,670.76 um.
That commit took the right census unit's strobe out of core_busy (a term equal
to the left one's) after the core clock gate of specification 8.4, so that the
final netlist could be proved equal to the RTL (runs/15).

The FRAME_ERROR fix of specification 7.7 is a patch of that RTL
(`eco/rtl.patch`), which make applies to a copy under build/eco, and a
metal-only change of the base layout on its spare cells (runs/21).

**Release 1.3 (commit 43a8350, tag release-1.3) is the latest release.** It
hands off the fixed layout: the base layout of runs r1 and r2 with the
FRAME_ERROR fix made on its spare cells in the metal and via layers alone.
`make signoff` in clean clones of commit b409776, side by side at 8 threads
each, built the base layout with the slew and capacitance margins of runs/20
and the diode prune of runs/19, then the fix in the flow variant eco.
`scripts/compare_runs.sh` found the two runs the same at every stage of the
base (DEF, and the order of cells and nets), in the final netlists and GDS,
shape by shape, of both layouts, and in every view of both (LEF, Liberty, SDC
and netlist file by file, SPEF but for the date of extraction, GDS shape by
shape); r1's base layout is also the same as run m1's (runs/22). Commit
43a8350 differs from b409776 in r1's views and record, the hand-off folders
(`make handoff` and the [[rebuilt]] entries of both configurations, with the
base layout's views under `handoff/base/`), the emptied pending list, the
pictures, the documents and the count of lines in scripts/signoff.sh; none
of these changes what the flow builds.

The release runs, `signoff run --release` on both configurations in a clean
checkout of 43a8350 with r2's results, both ended SIGNOFF PASS: the base
configuration with 31 checks passed, the fix's with 33 (section Release 1.3
below). The hand-off views under `handoff/` are the fixed layout's, and
those under `handoff/base/` the base layout's, its record. In release 1.2
and earlier, FRAME_ERROR is not set in the two cases that interface 2.3
names; release 1.3 sets it in both.

The head differs from release 1.3 in the power benches' compile jobs
(POWER_JOBS, commit 1348368) and in documents. Run r3, `make signoff` in a
clean clone of commit 1348368, built the same layouts and views as r1 and
passed scripts/signoff.sh as a whole (runs/22).

Release 1.2 (commit d215189, tag release-1.2) holds the layout of runs s6 and
s7, with the spare cells, and its flow (commit 2910d77) builds that layout
again exactly (runs/18).

Release 1.1 (commit 54575ac, run clean6) passed its release run, but its
commit does not build that layout again: clean6's fill stage ran in two
sessions over four commits, and a clean run of the same flow,
rebuild_714faab, routed differently and failed rebuilt on the committed
Liberty views (runs/17 gives the cause). The release sections below give what
each release run showed.

The kit's extra DRC rules are left out because the command leaves them out at a
release of a block of over 10,000 cells.

The targets are listed below against the fixed layout of release 1.3, from
its release run release_r2_eco (`signoff run signoff/tikopia_suu_eco.toml
--release` on run r2's results) unless another source is named; the base
layout's release run release_r2_base gave the same figures within 3 ps of
slack and port skew and 0.01 mW of power (Release 1.3). The own checks ran in run r1's `make
signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, 8.51 ns, func and shift | >= 0 | +0.375 ns (func, slow); typical +1.928, fast +2.691 | release_r2_eco |
| Hold, slow, typical and fast | >= 0 | +0.048 ns (func and shift, fast) | release_r2_eco |
| Recovery, removal | >= 0 | +4.861 ns, +0.327 ns | release_r2_eco |
| Slew, capacitance, fanout | Liberty and kit limits | met; worst slew 0.455 of 0.595 ns and worst capacitance 51.6 of 64 fF at SRAM pins (slow), both over 19% under their limits at every corner; fanout 8 of 8 | release_r2_eco |
| Clock-pin slew, typical | <= 150 ps | 105.0 ps | release_r2_eco |
| Port skew, clk and hclk, slow | <= 0.5 ns, 0.6 ns | 0.157 ns, 0.029 ns | release_r2_eco |
| Antenna ratio | <= 200 | no net over | release_r2_eco |
| DRC (main rules), LVS | clean | both pass; extra rules left out at this size | release_r2_eco |
| Netlist against RTL (rtl, equiv) | proved | both pass against the patched RTL and its synthesis; 9 of 32,818 rtl compare points rest on 20,000 random cycles | release_r2_eco |
| Frozen to the base layout | no cell added, removed, moved or resized | 0, 0, 0, 0; 573 nets rerouted; ports, pins, outline, clock tree, placement, base layers, contacts, TopMetal1 and TopMetal2 unchanged | release_r2_eco |
| FRAME_ERROR cases (faults) | each case's test fails without the fix | both faults caught (error_wrap, error_first_capture) | release_r2_eco |
| Throughput, workload run | >= 9.2 Mpixel/s | 12.966 Mpixel/s | release_r2_eco |
| Size | about 31,000 cells | 30,662 cells (sign-off count; 30,522 in the base), 10,031 registers; 899 spares with 10 used by the fix | release_r2_eco, r1 spare report |
| Outline | frozen, die 4,187,000 to 4,189,000 um2 | 4,187,860 um2 (goal passes) | release_r2_eco |
| Bench, coverage | all pass, 90% | every bench item with the fix's runs; lines 99.8%, branches 98.8% | release_r2_eco |
| Mutants | 85% of all, 70% of control | 29 of 30, 18 of 20 | release_r2_eco |
| Gate-level bench | every run | 24 of 24 on the synthesized and final netlists | release_r2_eco |
| Static IR drop | 3% per rail | 0.077% (0.92 mV, VDD) | release_r2_eco |
| Workload power (typical) | recorded | 25.03 mW, of it clock 10.22 mW and SRAMs 5.43 mW (estimate: kit SRAM views) | release_r2_eco |
| Scan chains | 8, clk chains within 5% | 10,028 flops in 8 chains, clk chains 1,398 to 1,399; shift and capture through the core gate pass, and fail on the broken netlists; the fix's 3 spare flops are in no chain | r1, make scan-shift |
| Flops behind clock gates | >= 90% | 99.4% (10,025 of 10,081, spare flops included) | r1, make clock-report |
| Idle to load standard-cell power | <= 15% | 2.65% (0.518 of 19.56 mW, typical) | r1, make power-ratio |
| Clock latency, slow | recorded | clk mean register arrival 2.680 ns, hclk 1.143 ns | release_r2_eco |

## Release 1.2

Release 1.2 is commit d215189 (tag release-1.2). It holds the RTL frozen at
7fbb9dd, the flow of commit 2910d77, which built runs s6 and s7, the
hand-off LEF and Liberty views of s6 under `handoff/` (listed with their
hashes in `handoff/views.txt`) and runs/signoff.csv written from s6's results
by the record run. Commit d215189 differs from 2910d77 only in those views,
the record, the pictures and scripts/compare_runs.sh. Against release 1.1 it
adds 617 spare cells in 45 clusters with their 192 tie cells and 90 diodes,
the spare report, the placement hold through antenna repair and the repeated
diode split, and it builds the same layout again: runs s6 and s7 (clean
clones of 2910d77, 8 threads each) match at every stage and in every view,
and their GDS files are the same shape by shape, differing only in the dates
in their headers (runs/18).

The release run, `signoff run signoff/tikopia_suu.toml --release` in a clean
checkout of d215189 on s7's results and views, ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

s7's own `make signoff` (a second run of the command, in a checkout with no
lock to compare with, so lock was not applicable) passed rebuilt
and record against s6's committed views and record, and every own check
(build/logs/signoff_summary.txt, runs/18). Its main figures are setup +0.271
ns and hold +0.040 ns at the worst corners, port skew 0.124 ns on clk,
clock-pin slew 108.3 ps, IR drop 0.115%, workload power 25.12 mW (typical).
Against release 1.1, setup is 0.127 ns better, hold 0.007 ns less, the clk
port skew 0.298 ns less, and workload power 2.03 mW more, of it 1.70 mW of
clock power (runs/18). The standard-cell area grew by 38,630 um2 (3.6%), of which the
spare cells, their ties and diodes are 11,146 um2; release 1.1's final
database was not kept, so the rest is not split by kind (Open items). Figures
that rest on the kit's SRAM views (SRAM power, IR drop, SRAM path slack) are
estimates.

## Release 1.1

Release 1.1 is commit 54575ac. It holds the RTL frozen at 7fbb9dd, the flow
that built run clean6 (its routed repair that of commit fdeebae), the bench
with the fetch_resets frames of runs/16, the hand-off LEF and Liberty views
of clean6 under `handoff/` (listed with their hashes in `handoff/views.txt`)
and runs/signoff.csv written from clean6's results. Against release 1.0 its
routed repair starts near the global-route figure and adds less area, and it
ends with less setup slack (+0.144 against +0.249 ns) and more clk port skew
(0.422 against 0.368 ns), both within their limits. Its commit does not build
its layout and views again. Clean6's fill stage ran in two sessions over four
commits, and run rebuild_714faab, `make signoff` in a clean checkout of
714faab (whose flow inputs equal 54575ac's), routed differently from the
start of detailed routing (setup -0.007 ns at its first extraction against
+0.037 ns), ended at +0.198 ns, and failed rebuilt on the committed Liberty
views (up to 2% apart) while every other check passed. runs/17 gives the
cause.

The release run, `signoff run signoff/tikopia_suu.toml --release` in a clean
checkout of 54575ac on clean6's results, ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 977 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1003 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

Its main figures are setup +0.144 ns and hold +0.047 ns at the worst corners,
port skew 0.422 ns on clk, clock-pin slew 103.0 ps, IR drop 0.078%, workload
power 23.09 mW (typical). The own checks of clean6 gave idle 2.89% of the
workload's standard-cell power and 99.5% of flops behind gates. Its open
items are listed in runs/16. Figures
that rest on the kit's SRAM views (SRAM power, IR drop, SRAM path slack) are
estimates.

## Release 1.0

Release 1.0 is commit 5599b8d. It holds the RTL frozen at 7fbb9dd, the
flow that built run clean5, the hand-off LEF and Liberty views of clean5 under
`handoff/` (listed with their hashes in `handoff/views.txt`), the
specification, the interface specification, the integration notes and
runs/signoff.csv written from clean5's results. Run clean5 was `make signoff`
in a clean clone of that commit's flow, but no second run of the commit was
made, so it was never shown that the commit builds the same layout again. The
detailed-routing fault of record 17 (cells and nets of the core reset tree
placed in the database in an order that follows memory addresses) is in that
commit's flow too, so a second run would most likely have routed differently.

The release run, `signoff run signoff/tikopia_suu.toml --release` in a clean
checkout of 5599b8d on clean5's results, ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

Its main figures are setup +0.249 ns and hold +0.050 ns at the worst corners,
port skew 0.368 ns on clk, clock-pin slew 92.7 ps, IR drop 0.080%, workload
power 23.09 mW (typical), and idle 2.87% of the workload's
standard-cell power with 99.5% of flops behind gates. The open items are
listed in runs/15: the routed repair's first step, whose fix came after
that release, and the items of the design's behaviour that the documents state. Figures that
rest on the kit's SRAM views (SRAM power, IR drop, SRAM path slack) are
estimates.

## Own checks at release 1.3

The sign-off command makes every check it names; the project's own scripts
cover the rest. Flat timing across a hierarchy does not apply: the block is one
flat level.

| Script | Checks | Last result |
|---|---|---|
| `flow/checks.tcl` (`make checks`) | Constraints, SRAMs, supplies of the placed design, both modes | passes, in CI |
| `scripts/check_floorplan.tcl` | Frozen core, utilization, aspect, keep-outs, pin sides, macro orientation, routing layers, scan chains | passes, in CI |
| `tb/run_bench.sh` with `tb/wake_monitor.sv` | The bench runs with probes that the sign-off bench may not hold: every stream handshake on an edge that reaches the core, no sleep with work pending, status latency within 315.7 ns, the core gate closed through the idle window | passes, in CI; each probe failed once on a broken copy of the RTL |
| `scripts/scan_shift.sh` (`make scan-shift`) | A pattern through every chain of the final netlist in Icarus, then awake shifted to 0 and one capture pulse through the core gate; `--broken` and `--broken-gate` must fail | passes, and fails on both broken netlists (s7, m1; m1e and r1's base and fixed layouts with the broken chain) |
| `scripts/four_state.sh` (`make four-state`) | No unknown control output, awake and TREADY included, for 200 cycles after reset, RTL and final netlist | passes (s7, m1, r1's base; m1e and r1's fixed layout with the patched RTL) |
| `scripts/clock_report.tcl` (`make clock-report`) | Insertion delay per branch and group, SRAM clock lead, gated-flop share | figures above (s7); gated 99.4% on m1, m1e and r1's base and fixed layouts |
| `scripts/power_ratio.sh` (`make power-ratio`) | Idle-to-load standard-cell power from the workload's windows on the final netlist, split by kind of instance | passes: 2.65% on r1's base and fixed layouts, 2.63% (s7), 2.89% (clean6), 2.87% on clean4 and clean5; 30.8% (clean_a777694) and up to 46.6% for the trees before the core clock gate |
| `scripts/check_views.sh` (`make check-views`, run by `make views`) | Each Liberty view and the LEF read in a fresh OpenROAD session with the kit's technology LEF, failing on any warning | passes (r1 and r2, both layouts; s6, s7); failed on a cut Liberty and on a LEF with an unknown layer |
| `scripts/spare_report.tcl` (`make spare-report`) | Spare cells by kind, count within 60 um of the status logic, largest distance to the nearest spare of each kind, and their ties, open outputs, locked places and clock and reset nets; with `SPARE_USED=1`, on the fixed layout, the spares used are listed and the rest must still meet the need | passes on m1's and s7's final databases and in CI on the placed database; failed on run s5's final database (three spare flops left PLACED), on clean6, which has no spares, and with `SPARE_USED=1` on p3's base, where no spare is used; passes on the fixed layouts of m1e and r1 with 10 spares used, and on r1's base |
| `scripts/compare_runs.sh` | Two runs' stage databases (DEF, order of cells and nets), final netlist, GDS shape by shape and views | passes on runs r1 and r2 and on r1 and r3 (base and fixed layouts with views), m1 and r2 (base), s6 and s7, s4 and s5; failed on runs s2 and s3 (order of cells and nets from 3_5_place_dp) and on a copy of s7's views whose GDS lacked one Metal1 shape |
| `scripts/diode_report.tcl` | Antenna diodes on a routed database, by net, with the loads and the diodes that each net keeps when those it passes check_antennas without are taken off | a report, not a check (runs/19); stops on a database without detailed routes |
| `scripts/trunk_power.tcl` | Estimate of the clock power that runs in idle, with placement parasitics, to compare trees before routing | an estimate, not a check (runs/12) |
| `scripts/mutant_proofs.sh` (`make mutant-proofs`) | Equivalence of the three mutants that survive the draw (block_winner.v:66, phase_delay.v:35, subpixel_divider.v:55) at the level that reaches the ports, by k-induction | three proved on the RTL of commit 104b024 (LANES 8, under the assumptions in Open items); a caught mutant is reported as differing |
| `tb/run_lanes.sh` | Bench at LANES 8 and 32 with assertions on | passes on commit 7fbb9dd (12.966 and 36.263 Mpixel/s) |

`scripts/signoff.sh` runs the power benches of both layouts beside the
sign-off command, then the hand-off views and the other own checks of the
base layout and of the fixed one (scan shift, four-state with the patched RTL,
clock report, spare report with the used spares), and fails unless all 14
wrote a passing line (build/logs/signoff_summary.txt). Run m1's figures above
come from an earlier form of the script, which checked the base layout alone.

## Open items at release 1.3

- Antenna diodes count as loads at sign-off, and in release 1.2 the antenna
  repair still gives some nets many diodes: s6 and s7 started the routed
  repair with five nets over the fanout limit by their diodes, which the
  split of flow/eco.tcl then mended (runs/18). The cause is found (runs/19):
  the repair gives each gate of a violation diodes of its own, placed at the
  global-route stage for wires that the detailed route does not follow, and
  of the 138 diodes on s7's routed database 32 were needed. The flow at the
  head takes off the diodes that a routed net does not need
  (flow/diode_prune.tcl). Run p1 started the routed repair with no net over
  the limit, and runs m1, r1 and r2 with one, which their first round mended.
  It has been through the two clean runs r1 and r2 and release 1.3's release
  runs. Release 1.2's split pass that finds only a
  clock net still routes once with nothing changed; at the head such a pass
  ends without a route.
- In `make signoff` of release 1.3's flow, the two power benches built their
  Verilator models with 8 compile jobs each beside the sign-off command. With
  two runs side by side the load average reached about 70 on 15 cores, and
  r1's base sign-off run took over 80 minutes against 23 on m1 (runs/22).
  Since commit 1348368 they compile with 2 jobs each (POWER_JOBS). Run r3,
  alone on the machine, then took 46 minutes to compile each model (about 15
  at 8 jobs) and the load stayed near 19; two runs side by side have not
  been tried with the setting.
- Release 1.2's final database has gaps in its diode names (ANTENNA_93 is
  the first free name; 161 diodes numbered up to 174). repair_antennas in a
  new session on it would take a name that is in use and stop with signal 11
  (runs/19). A metal-only fix adds no diodes; a fix that did would first
  close the gaps as flow/diode_prune.tcl does (diode_names_compact).
- Each routed-repair round still judges the nets it makes or changes by
  wire-load models (EST-0027). Since the global-route stage does the bulk of
  the repair, the rounds change little: on s6 the extraction after each round
  read 0.021 ns (round 1) and 0.001 ns (round 2) below its repaired figure,
  and the repair ended after two rounds (runs/18). The placement estimate
  tried ahead of each extraction stopped the second round with EST-0104
  (runs/17).
- The standard-cell area of release 1.2 is 38,630 um2 (3.6%) above release 1.1's. The
  spare cells, their ties and diodes are 11,146 um2 of it; the rest comes from
  the flow changes of records 17 and 18 (repairs to seven loads, reset trees of
  seven loads, diode splits), but release 1.1's final database was not kept,
  so the rest is not split by kind.
- Workload power is 25.12 mW against 23.09 mW on release 1.1, of it clock
  power 10.32 against 8.62 mW. The power-ratio split (s7, load window, typical) puts 8.93 mW in clock
  buffers against 7.36 mW on clean6, 0.71 against 0.57 mW in balancing
  delay cells and 6.72 against 6.49 mW in flops. Of the clock buffers, the
  spare flops' six group buffers draw 0.21 mW and the 46 sg13g2_buf_16 of
  the routed repair's clock-net splits 0.40 mW; the tree builder's leaf
  buffers, mostly sg13g2_buf_16, draw most of the rest. Release 1.1's final
  database was not kept, so the rise is not traced further (runs/18).
- The GDS files of two runs differ in the dates in their library and cell
  headers (414 bytes on s6 and s7), so they are compared shape by shape, not
  byte for byte.
- The spare flops are free-running registers in groups of their own: the 49
  clk spares sit below the core gate and count as gated, and the 4 hclk
  spares and their group buffer run in idle. They are in no scan chain, so
  the three registers of the FRAME_ERROR fix (status_error_flag,
  status_snapshot_error_flag, error_flag) are not covered by scan (design
  review E3).
- Three mutants of the draw survive: u_block_winner.pair_valid never reset
  (block_winner.v:66), the prefetch lane compare inverted (phase_delay.v:35)
  and the divider's start stuck at 0 for magnitude (subpixel_divider.v:55).
  `scripts/mutant_proofs.sh` proves each equivalent at the level that reaches
  the ports, under written assumptions on the reset, the slot bus and block
  spacing, at LANES = 8, with ideal clock gates and the kit's behavioural SRAM
  model. block_winner's busy output is compared only outside reset there,
  since wake_control, its one reader, is held in reset by the same core reset.
- No scan pattern tests the path from awake to the core gate's enable, since
  scan_mode holds the gate open in capture (design review V6). Every bench run
  needs the core to wake, so the functional bench covers it.
- In release 1.2 and in the base layout, FRAME_ERROR is not set by the 256th
  early end, where the count wraps to 0, nor by an early end between the end
  of hresetn and the first status capture after it (interface 2.3). The fix
  (specification 7.7) sets it in both, and release 1.3 carries it.
- The fix's route of status_pulse needed a spare diode, which brings that net
  to the fanout limit of 8, and the detailed router rerouted nets that the fix
  did not touch (design review E2, E4). The script takes its spares nearest
  first, one at a time (E5), and met no DRT-1231, so its handling of it is
  untested.
- The SRAM wrapper drives A_REN through an inverter and A_MEN through an AND
  with scan_mode, so two SRAM inputs are one gate from their flops.
- The bench's twelve runs took 30.7 s of CPU in the release run of release
  1.1 and 37.3 s in that of release 1.0, under 40 s, but 43.6 s inside a
  combined bench and mutant run on a loaded machine. The patched bench of the
  fix adds 256 early-ended frames (error_wrap, 14 to 21 s) and took about 43 s,
  which the sign-off command notes as slow for gatesim and mutants.
- The settings request's 16-cycle low time changes what the ports see only
  where the hclk period exceeds 29.8 ns: ahb_registers can then raise an
  acknowledge for a request that rst_n has cleared, between the core's third
  and fourth samples after the release. fetch_resets places rst_n against
  both clocks to reach that case at an hclk period of 31 ns, and fails with
  the low time removed. Its three frames rest on the core's fetch at the
  fourth edge after the release; if that latency moves they still pass but may
  no longer reach the case.
- Verilator drops the clock's activity from its trace unless its gate and DFG
  passes are off, so the power bench builds without them (about 15 minutes).
