.. ===========================================================================
.. 13_core_gate_clean_run.rst    clean run after the core clock gate
.. ===========================================================================

Clean run after the core clock gate
===================================

This record covers the first ``make signoff`` from a clean clone after the
core clock gate (specification 8.4), the reset trees and repair by mode of
record 11 and the tree of record 12. Two clean runs stopped in global routing
and each stop was fixed at its cause. The third, clean4, reached GDS and ran
the sign-off command and every own check. All runs used 8 threads.

Stops before the run of record
------------------------------

Run clean3 (commit 7854a16) stopped in the global-route stage's antenna
repair. One thread sat in checkAntennaViolations for over 30 minutes, and the
placed database showed the cause:

::

    VDD 47949 POWER
    VSS 47942 GROUND
    scan_en 10277 SIGNAL

With flow.sdc reduced to the functional mode (record 11), scan_en is held
constant by case analysis at every step, so neither the flow's port buffering
nor any repair touched it. The old flow.sdc had timed scan_en, which had made
the resizer buffer it as a side effect. The placement hook now releases scan_en
from case analysis for one repair_design (commit 943c687). On run s1 (the
placement of clean3, that hook alone) this put 1,852 buffers on six nets, and
no signal net kept more than 12 loads.

Run clean4 (commit 943c687) then stopped in global routing with two gcells
over capacity (GRT-0116). Both lay above the gap between the south cost SRAMs,
where the cost accumulator's address and write-data wires turn up:

::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
        bbox = (777.6000, 223.2000) - (784.8000, 230.4000) on Layer -
    Metal5          825360        119908           14.53%             1 /  0 /  2

The horizontal room there is Metal3, at an adjustment of 0.50 for the pin
access of the SRAM channels, and Metal5 at 0.15, which only the SRAMs' macro
grid also uses. A pre-route hook (flow/route_layers.tcl, commit 836455a) sets
Metal5 to 0.05 for global routing only. The clone of clean4 was brought to
836455a and ``make signoff`` run again, which restarted at global routing,
since no earlier stage reads the new hook. Global routing then ended with no
overflow.

Slack by stage
--------------

The flow's own figures for run clean4 are listed below, at the slow corner for
setup and recovery and the worst corner for hold and removal, in the mode
named. Placement uses estimated parasitics and ideal clocks, the tree stage
placement parasitics with the built tree, global routing its own parasitics,
and the routed repair the extraction of eco_extract.tcl.

=============================== ======== ======== ======== ========= =========
Step (mode)                     Setup    Hold     Shift    Recovery  Removal
                                (ns)     (ns)     hold     (ns)      (ns)
=============================== ======== ======== ======== ========= =========
Placement before repair (func)  -0.755   -0.703   +0.100   +5.696    +0.386
Placement after repair (func)   +0.078   (ideal)           +5.710    +0.381
Tree before repair (func)       -0.178   -0.397   +0.034   +5.362    +0.311
Tree after repair (func)        +0.029   +0.050   +0.050   +5.359    +0.311
Global route before repair      +0.026   -0.204   +0.044   +5.470    +0.137
Global route after repair       +0.205   -0.012   +0.051   +5.470    +0.160
Routed, before ECO round 1      -1.484   -0.270   -0.094
Routed, before ECO round 2      -0.299   +0.033   +0.046
Routed, final (round 3 clean)   +0.072   +0.051   +0.051
Sign-off (func slow / fast)     +0.072   +0.051   +0.051    +5.105    +0.275
=============================== ======== ======== ======== ========= =========

The routed repair took two rounds, and the stage 44 minutes against 71 on run
clean_a777694. It did not start within a few tenths of a nanosecond, as
intended: the first extraction read 1.484 ns short of setup on 40 endpoints,
worst u_block_winner.pair_best_q[21], where global routing had read +0.205 ns.
The cause of that step was not found, and the repair mended it by sizing and
19 buffers in round 1. The stage times were synthesis and floorplan 1 minute,
placement 6, clock tree 5, global route 16, detailed route 38, routed repair
44 and the final report 4, 1 hour 54 minutes in all.

Sign-off
--------

The sign-off command on clean4's results gave 27 passes and three fails:

::

    FAIL  rtl          4 of 6 items passed, 1306 s
        fail registers: 2341 of 10016 registers' next states differ from the RTL:
          u_disparity_search.g_lane[0].lane_select, ...
        fail macros: 1 of 1988 macro inputs differ from the RTL: u_census_left.u_row_buffer.u_macro/A_MEN
    FAIL  record       19 of 21 items passed, 0 s
        fail excepted_endpoints: 360, recorded as 358 (within 0.02)
        fail power_mw: 23.081, recorded as 21.668 (within 0.433)
    SIGNOFF FAIL tikopia_suu (not signed off): 27 passed; failed: rtl, rebuilt, record

rebuilt failed because the clone held no committed views, which are written
from this run and were committed after it (commit 23ca44a). record held the
figures of run clean_a777694 and was renewed from clean4's results with
``--record`` (run record_clean4). rtl is open: the points that it could not
prove are the lane_select registers of the eight search lanes, whose names
match between the RTL and the netlist, and A_MEN of u_census_left's SRAM, with
95 RTL and 69 netlist registers left without a partner. The same check passed
on run clean_a777694. On the same netlist the gate-level bench passed all 24
items, and synthesis was proved equal to the RTL (equiv). The cause was not
found in this session, and the item stands in signoff/pending.

Run record_clean4 then ran the whole command on clean4's results from this
checkout, with the committed views and the lock, and ``--record``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    FAIL  rtl          4 of 6 items passed, 1134 s
    SIGNOFF FAIL tikopia_suu (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record

runs/signoff.csv holds the figures of that run.

The main figures of the passing checks are listed below.

================================ ===============================================
Check                            Run clean4
================================ ===============================================
Setup, func, slow / typ / fast   +0.072 / +1.687 / +2.599 ns
Hold, func, slow / typ / fast    +0.078 / +0.075 / +0.051 ns
Shift, setup / hold worst        +25.81 / +0.051 ns
Recovery / removal, func         +5.105 / +0.275 ns
Port skew, clk / hclk (slow)     0.374 ns (u_wake_control.awake) / 0.051 ns
Clock-pin slew, typical          113.5 ps
Electrical                       no pin over; worst capacitance 297.3 of 300 fF
Antenna                          no net
DRC (main rules), LVS            pass, pass
Power, workload (typical)        23.08 mW, of it clock 8.63 mW, SRAMs 5.43 mW
Static IR drop                   0.080% VDD, 0.069% VSS
Coverage, lines / branches       99.81% / 98.74%
Mutants, all / control           28 of 30 / 14 of 20
Gate-level bench                 24 of 24
================================ ===============================================

The port-skew figure covers finding C3 of the design review: awake arrives
0.374 ns after the mean of the clk port registers, against 0.5 ns. The wake
branch came out at 3.021 to 3.140 ns, 0.35 ns after the core branch's mean,
because the routed repair's clock-slew fixes sit on it.

The own checks on the same database: scan_shift passed (with awake shifted to
0 and a capture pulse through the core gate), four_state passed, the clock
report gave 9,976 of 10,028 flops behind a gate (99.5%) and clk insertion
2.474 to 3.140 ns (core branch mean 2.722 ns), the views were written and read
without a warning in fresh sessions, and power_ratio is given in the
specification, section 8.3.

Mutant survivors
----------------

The mutant draw of this run left four survivors in the new logic that no test
catches: u_wake_control.wake stuck at 1, the busy term of u_stream_input
inverted (two draws), and the settings request's low-time compare stuck at 1.
A wake cause stuck at 1 keeps the core awake, which only the power figures
show. These survivors need a better test and are listed as open.

What was not run
----------------

The kit's extra DRC rules were left out, as the command leaves them out at a
release of a block of over 10,000 cells. ``signoff run --release`` was not run
in this session.
