.. ===========================================================================
.. 09_idle_power_tree_and_clean_signoff.rst    low-power trunk, ECO, clean run
.. ===========================================================================

Low-power clock trunk, routed-database repair, clean sign-off run
=================================================================

Record 07 left the idle power at 46.6% of the workload's, against at most 15%.
Its split of the idle window (specification, section 8.3) put 4.38 mW in the
trunk's sg13g2_buf_16 cells and 2.92 mW in the balancing delay cells ahead of
the clock gates, of 9.88 mW. Record 08 left 9 slew and 13 capacitance pins and
2 clock pins over their limits. This record changes the clock tree above the
gates and the repair of the routed database, and runs `make signoff` from a
clean clone.

Clock tree
----------

Two new trees were judged against record 08's at the tree stage, each on the
placement of run full2 (record 08, commit 001d714), with
scripts/trunk_power.tcl. The script adds up the power of every instance from
the clock ports down to the gates, the free-running registers and the SRAMs,
with placement parasitics and the clocks' own activity at the typical corner.
It is an estimate for comparing trees; the measured figure is power_ratio.sh's
on the routed design.

============================== ========= ========= =========
Tree stage                     full2     cts9      cts10
============================== ========= ========= =========
Commit of the tree scripts     001d714   1056952   0e3d89c
Trunk buffers                  186       186       91
  of them sg13g2_buf_16        186       8         12
Free-running groups            89        89        37
Delay cells ahead of a group   1,028     387       151
Estimated idle clock power     9.29 mW   4.66 mW   3.45 mW
Setup after the tree's repair  +0.017 ns +0.016 ns +0.008 ns
Hold buffers                   522       679       822
clk balance target (slow)      2.551 ns  3.257 ns  3.178 ns
============================== ========= ========= =========

Run cts9 makes every trunk buffer an sg13g2_buf_4 and enlarges only those
whose loads see more than 0.25 ns at the slow corner (172 stayed at buf_4),
moves the balancing chains of the gated groups behind their gates, and turns
off the tree builder's dummy loads, which toggled in idle. The target moved
0.7 ns later, since the smaller buffers are slower. Run cts10 also takes the
273 free-running registers out of the tree builder's nets: they were sinks of
the trunk, spread over 89 trunk nets, each of which then needed a group buffer
and a chain of delay cells. Gathered by place into 37 groups of at most 8, the
trunk needs 91 buffers in place of 186 and 151 delay cells ahead of groups in
place of 387. A few trunk nets are long enough that even an sg13g2_buf_16
leaves 0.39 ns of slew at their farthest load, over the 0.25 ns asked.

The tree of run cts10 is the committed one (commit 0e3d89c on).

Repair of the routed database
-----------------------------

Run cts9 went on through routing (6 threads) with the repair of commit c449b1b: rounds
continue while slew, capacitance or clock-pin slew violations are left, with a
20% margin so that the typical corner's SRAM output limit is met through the
fast corner, and clock pins over 0.15 ns at slow get a buffer beside them.

===== ============ ============ ======== ======== ======== ===========
Round Setup before Hold before  Slew     Cap      Clock    Nets routed
      (ns)         (ns)         pins     pins     nets     again
===== ============ ============ ======== ======== ======== ===========
1     -1.452       -0.145       76       21       6        1,162
2     -0.316       -0.050       8        5        0        311
3     +0.085       +0.048       8        2        0        56
4     +0.319       +0.050       8        2        0        stopped
===== ============ ============ ======== ======== ======== ===========

Slack is the flow's, at the worst of slow and fast, from its own extraction.
Two kinds of miss stayed from round 2 on, which repair_design did not mend:

- Port buffers that the placer pulled towards their logic, up to 600 um from
  their pins: output10811, an sg13g2_buf_1 at (2,337, 854) um driving
  m_depth_tdata[13] at (2,506, 1,287) um, carried 0.42 pF into the 0.3 pF
  limit.
- Nets routed round a detour: u_census_left.neighbour[21] from an
  sg13g2_a221oi_1 at (597, 1,366) um to its flop at (594, 1,034) um, 0.15 pF
  and 2.9 ns of slew, which repair_design left as it was in every round.

The fourth round stopped the stage:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10860/X' and net 'net10849' at grid (1429200, 442800): found route to 2 pins, expected 8

Three changes followed. Port buffers over 100 um from their pins are moved
beside them (commit c6017fc; 51 on run cts9, 52 on the clean run). Each net
that repair_design leaves over a limit by the extracted parasitics gets an
sg13g2_buf_4 halfway to its loads, a fifth of the way from an SRAM output
(commit cd7c3d0). A round in which the resizer stops routes what it changed
and ends the rounds (commit 8b6e805).

Run cts9x took the result of cts9's third round through one round of commit
8b6e805: 51 port buffers moved, 6 nets split and
205 nets routed again. It ended at setup +0.169 ns and hold +0.050 ns, with 4
slew and 9 capacitance pins over: the output FIFO's flops now drove the long
wires to their moved port buffers (0.42 pF at output_data[3]), which a
following round would split. Its power ratio is in the table below.

Clean run
---------

`make signoff` ran in a clean clone of commit c449b1b on 8 threads. Its stages
up to routing took 45 minutes (synthesis to detailed routing; the tree of run
cts10, 879 hold buffers after the tree, setup +0.046 ns and 268 more hold
buffers at global routing, no overflow, detailed routing clean in 31 minutes).
The clone was stopped twice in its first repair round, for commits c6017fc and
8b6e805, and brought to 8b6e805, which changes no input of the stages before
the repair; `make signoff` then restarted at the repair stage. That run is
named clean_8b6e805 here.

===== ====== ======== ======== ===== ===== ====== ===== ====== ======
Round Margin Setup    Hold     Slew  Cap   Clock  Port  Nets   Nets
      (ns)   before   before   pins  pins  nets   moved split  routed
===== ====== ======== ======== ===== ===== ====== ===== ====== ======
1     0.05   -0.667   -0.241   110   21    29     52    25     2,088
2     0.05   -1.589   -0.088   0     6     0      0     4      763
3     0.40   -0.921   +0.037   0     1     0      0     1      258
4     0      -0.535   +0.040   0     0     0      0     0      138
end          +0.354   +0.050   0     0     0
===== ====== ======== ======== ===== ===== ====== ===== ====== ======

The flow's slack counts scan_en timed at the functional period (flow.sdc), so
that shift paths get hold repair. Moving scan_en's port buffer to its pin made
those paths the flow's worst in rounds 2 to 4 (scan_en to the SCE pins of the
store's gate and of the phase-delay lane gates, -1.53 ns). With func.sdc on the
start of round 4, the worst clk path was +0.35 ns
(u_block_winner.left_cost[6]). The repair stage took 91 minutes.

The sign-off command then ran on the result (all checks, both modes, every
corner; 21 minutes):

============ ======= ===============================================================
Check        Verdict Finding
============ ======= ===============================================================
slack        PASS    setup +0.354 ns (func, slow), hold +0.050 ns, 42 items
electrical   FAIL    every slew, capacitance and fanout item passes; the check
                     fails only on its pending row, which is now removed
clocks       OPEN    clock-pin slew 100.5 ps at typical (passes); port skew 0.538 ns
                     against 0.5 on 2 of 83 clk port registers (u_unwrap.c_valid at
                     3.345 ns, mean 2.807), free-running group 30
antenna      FAIL    net10823 on Metal2 into output10826/A, ratio 300.75 against 200
drc          PASS    3 items; the kit's main rules, extra rules not run
lvs          PASS    10 items
record       ERROR   runs/signoff.csv had no row for the block
power        PASS    21.64 mW at typical, of it 7.20 mW clock and 5.43 mW SRAM
ir           PASS    0.071% (0.85 mV) on VSS, 0.063% on VDD
others       PASS    design, size, structure, bench, equiv, crossings, placement,
                     parasitics, grid, corners, coverage (lines 99.8%, branches
                     98.7%), macros, constrained, exceptions, sdc, routing,
                     mutants, gatesim (24 items), rtl, goals
============ ======= ===============================================================

The workload power fell from 27.6 mW (record 08) to 21.6 mW, of it the clock
from 13.2 to 7.2 mW. The own scripts on the same netlist:

=================================== ==========================================
Check or figure                     Result
=================================== ==========================================
scan_shift.sh                       pass: 10,018 flops in 8 chains, clk chains
                                    1,396 to 1,397; --broken fails (chain 5
                                    mismatched from cycle 1,146)
four_state.sh                       pass, RTL and final netlist
clk insertion, slow                 2.60 to 3.44 ns, mean 2.86 ns
hclk insertion, slow                1.22 to 1.46 ns, mean 1.25 ns
SRAM clocks ahead of I/O flops      0.35 to 0.63 ns
Flops behind clock gates            9,745 of 10,018 (97.3%)
Hand-off views (make views)         written: GDS, netlist, SPEF, LEF, Liberty
                                    at slow and fast, SDC
power_ratio.sh                      fail: idle 4.95 mW, load 16.16 mW, 30.7%
=================================== ==========================================

Idle power
----------

power_ratio.sh measured each tree on its own routed database (standard cells
at typical, SRAMs left out):

=============================== =========== ========== ==============
Tree                            First       Sized      Free flops
                                (record 07)  trunk      grouped
=============================== =========== ========== ==============
Run                             first       cts9x      clean_8b6e805
                                routed
Idle window (mW)                9.88        5.94       4.95
Load window (mW)                21.20       17.12      16.16
Idle to load                    46.6%       34.7%      30.7%
Idle: clock buffers (mW)        5.37        2.97       2.73
Idle: balancing delay cells     2.92        1.21       0.47
Idle: clock gates               0.44        0.42       0.42
Idle: flops                     1.14        1.32       1.32
Idle: other logic               0.02        0.02       0.02
=============================== =========== ========== ==============

The first column is record 07's database, its split read again from that
run's activity with the split of commit 7a07ed5. Each change of tree lowered
the idle power, and the load power with it, so that the ratio fell less than
the idle power: 46.6%, 34.7%, 30.7%. The free-running flops and the gates'
clock pins alone draw 1.74 mW in idle, 10.8% of the third tree's load (the
specification, section 8.3). The target of 15% stays missed, with its cause.

The antenna miss is on the input net of m_depth_tlast's port buffer, which the
first round moved to its pin. Each round runs repair_antennas once after its
route (29, 7, 2 and 2 violations found, 76, 8, 2 and 2 diodes) and does not
look again after the route that connects the diodes. In a scratch session on
the final database, repair_antennas put a diode on net10823, and the
detailed_route that followed left the violation; the cause was not found.

A trial of `.ci/run` in a clean clone of commit 143fc65 passed in 865 s
(sign-off subset 267 s, flow to placement 482 s, checks 75 s, early 30 s,
floorplan 11 s).

The record check's figures were written to runs/signoff.csv by a second run of
the sign-off command on the same results with --record (run record_8b6e805).

