.. ===========================================================================
.. 12_core_gate_tree.rst    clock tree for the core gate
.. ===========================================================================

Clock tree for the core gate
============================

Commit f40ec92 puts one clock gate, u_core_gate, at the root of clk. Its
output core_clk drives every clk flop but the wake branch (231 free-running
flops, 244 group gates and the seven SRAM clocks), and clk itself drives only
the core gate and the 21 flops of the wake branch (u_reset_sync,
u_wake_control and the clk side of the three handshake synchronizers). The
tree scripts of record 10 knew two roots, the clk and hclk ports. This record
changes them for the new structure and rebuilds the core trunk for timing.
Every run started from the placement of run g1 (the committed flow of
f40ec92, 8 threads) and ran the clock tree stage on 8 threads. Run t3 also
went through global routing. Figures are the flow's, at the slow corner
with placement parasitics unless stated, and the clock figures come from
scripts/clock_report.tcl on each run's 4_1_cts.odb.

Structure
---------

The tree now has two branches at its root. The core gate stands in the first
row above the clk pin, beside the clk port buffer, and drives an
sg13g2_buf_16 of its own (core_gate_buffer), which drives the long wire to the
tree builder's first buffer. The tree builder gets core_clk in place of clk
in its net list and builds the core trunk from the core gate to the 244
gates. The core branch's free-running flops are gathered into groups on the
core trunk and the SRAMs are tapped from it, as the clk flops and SRAMs were
before. The wake branch's flops are gathered into four groups in the same
way, each fed from the root net through a line of sg13g2_buf_4 feed buffers
at most CTS_BUF_DISTANCE (250 um) apart, five in all, since the root lies on
the south edge and the wake control sits near the centre of the die. The
group balancing then brings the wake groups up to the target of the core
branch, which they take no part in setting. Scan stitching needed no change
(9,789 clk and 239 hclk flops in 8 chains on run g1), because its clock
trace passes clock gates and so ends at clk for both branches.

The first run, t1, moved the core gate to the root before the tree and left
it PLACED. The tree builder then moved it towards its loads, as it moves
every clock gate (248 of the 249 gates moved by more than 20 um):

::

    [INFO FLW-0040] Clock tree: core gate at (1729.92, 11.34) um.
    u_core_gate.u_cell       sg13g2_slgcp_1   (1515, 869)     after the tree

The core gate is now made FIRM once it is legalized at the root, which the
tree builder and every later legalization respect. A scratch session on the
same placement showed the gate at (1729.92, 11.34) um before and after
clock_tree_synthesis with that status. Run t1 also showed that the port
buffers were resized with the trunk, since insert_buffer appends a number to
the name that the exclusion compared whole (hclk_input_buffer15436 became an
sg13g2_buf_4). The exclusion now matches the name's start.

Trunk
-----

Run t2 (commit 6180176) sized every trunk buffer down to TRUNK_SLEW_NS
(0.25 ns), as the low-power trunk of records 09 and 10 did. With the core
branch stopped in idle, only the wake feed and the hclk trunk still toggle
there. Run t3 (commit ac3079d) keeps the tree builder's sg13g2_buf_16 on the
core trunk and sizes only the wake feed and the hclk trunk, which met 0.25 ns
with sg13g2_buf_4 in the first round:

::

    [INFO FLW-0027] Trunk sizing round 1: 8 buffers, worst load slew 0.125 ns, 0 made larger.
    [INFO FLW-0028] Trunk buffers of the wake branch and hclk: sg13g2_buf_4 8.
    [INFO FLW-0041] Core trunk buffers: sg13g2_buf_16 84, worst load slew 0.272 ns.
    [INFO FLW-0024] Clock balance target for clk: 3.012 ns.

TRUNK_SLEW_NS keeps its value of 0.25 ns and now applies to the branches
that run in idle. The two trees compare as follows.

=========================================== ============= =============
Figure (slow corner)                        t2            t3
=========================================== ============= =============
Trunk buffers, core, wake feed and hclk     84 buf_4,     84 buf_16,
                                            6 buf_8,      8 buf_4
                                            2 buf_16
clk balance target                          3.669 ns      3.012 ns
clk insertion min, mean, max                3.517, 3.676, 2.828, 3.011,
                                            3.839 ns      3.186 ns
clk insertion spread                        0.322 ns      0.358 ns
Wake branch min, mean, max                  3.638, 3.679, 2.968, 2.993,
                                            3.726 ns      3.102 ns
awake, left_valid, right_valid              3.682, 3.678, 2.968, 2.984,
                                            3.678 ns      2.984 ns
Core gate CLK, GCLK                         0.151, 0.367  0.151, 0.367
SRAM clocks ahead of their I/O flops        0.43 to 0.51  0.48 to 0.56
Delay cells, core and hclk, wake            725, 23       818, 18
Hold buffers after the tree                 676           495
Setup after the tree's repair, slow         +0.010 ns     +0.031 ns
Hold after the tree's repair, slow, fast    +0.053,       +0.051,
                                            +0.025 ns     +0.041 ns
awake to u_core_gate GATE, setup slack      2.07 ns       2.78 ns
Worst register clock-pin slew               0.203 ns      0.203 ns
Flops behind a clock gate                   99.5%         99.5%
Trunk estimate, idle-running part           0.347 mW      0.321 mW
Trunk estimate, core branch                 3.60 mW       4.78 mW
Clock tree stage                            4 min 2 s     4 min 3 s
=========================================== ============= =============

The idle-running part is the wake branch, the core gate and hclk, by
scripts/trunk_power.tcl at the typical corner with the clocks' own activity.
The core branch's figure is drawn only while the core is awake. The gated
share counts every flop below a group gate or in the core branch (9,976 of
10,028).

The larger trunk takes 0.66 ns off the insertion delay, which removes up to
0.07 ns of derating (5% early and late) where two clock paths are not
shared. Hold repair put in 181 fewer buffers, and the enable of the core gate
gained 0.71 ns, since awake is clocked earlier by the same amount.

The delay cells did not fall. The target is set by the largest gated groups,
whose leaf trees are deep, and not by the trunk. Before balancing on run t3,
u_cost_accumulator.u_shift_gate (385 flops) had its leaves 1.07 ns below its
root pin, and the window gate (1,596 flops), the capture, data and middle
gates (192 each) and the final gate (584) came within 0.15 ns of it, while
the median gated group's leaves came at about 2.28 ns. 240 of the 244 gated
groups therefore got a chain, most of 0.3 to 1.2 ns.

Run t4, whose scripts were not committed, took those gates from an earlier
trunk net, as the SRAMs are. Each core gate whose mean came more than 0.30 ns
after the median group of the core branch got a buffer beside the driver of
an earlier trunk net, aimed at the latest of the other groups. Twelve gates
moved, seven of them to the root net, up to 1,347 um away:

::

    [INFO FLW-0042] Deep gate u_cost_accumulator.u_shift_gate.u_cell: mean 3.012 ns, tap core_clk, 1347 um away, 1.504 ns estimated against 1.553.
    [INFO FLW-0043] Deep gates: 12 over 2.679 ns, aimed at 2.675 ns.
    [INFO FLW-0024] Clock balance target for clk: 2.764 ns.

The target fell by 0.25 ns and the delay cells from 836 to 533, but the
spread rose from 0.358 to 0.404 ns and the hold buffers from 495 to 896,
because the moved groups now share only the root with the rest and their
clock paths take the full OCV. Run t3's tree is the committed one.

Global route
------------

Run t3 went on through global routing (do-5_1_grt, 8 threads, 8 min 59 s).
The route had no overflow, with 36% of Metal2 and 38% of Metal3 used. Its
repair put in 10 buffers on 11 nets over the slew or capacitance limit,
resized two cells for setup and inserted 212 hold buffers. The flow's report
after that repair, with global-route parasitics, gives the following.

===================================== =========================================
Figure                                Run t3 at global route
===================================== =========================================
Setup, worst corner (slow)            +0.049 ns, u_slot_control.slot_go to the
                                      enable of the phase-delay memory gate
Hold, worst corner (fast)             +0.002 ns
Setup and hold violations             0 and 0
Slew, capacitance, fanout violations  5, 2 and 4, all on data nets
Cell and SRAM area                    2.125 mm2
===================================== =========================================

The report's skew line pairs awake with the core gate, which shows the two
ends of the enable path:

::

    Clock clk
       2.99 source latency u_wake_control.awake$_DFF_PN0_/CLK ^
      -0.15 target latency u_core_gate.u_cell/CLK ^

The report gives the worst corner only. A scratch session that read the
route guides back into the placed database gave figures far from the
flow's (hold -0.35 ns at slow), so its per-corner figures were not used, and
the clock figures at global route rest on the tree stage's.

What was not run
----------------

No detailed route, repair of the routed database or sign-off was run, so
port skew, clock-pin slew at the typical corner and the idle power ratio of
this tree are not measured. The awake to GATE path runs 1,500 um from the
die's centre to the south edge through one sg13g2_or2_1 (0.258 pF, 1.59 ns of
slew at slow), which repair_design left as within its limits. Wake groups of
far-apart flops (the stage1 flops near the AHB-Lite pins with stage2 flops at
the centre) leave 0.203 ns of clock-pin slew at slow after their buffers
reached sg13g2_buf_16, which the routed-database repair is expected to mend.
The power split of scripts/power_ratio.tcl (the core gate and the wake
branch as kinds of their own) was checked on run t2's database for its
classification only, since it needs the final netlist's activity.
scripts/clock_report.tcl failed as it should on run g1's placement before the
tree (9,745 of 10,028 registers below a root). The net between the core gate
and its buffer was named core_clk_root on these runs, although insert_buffer
keeps the original name core_clk on the buffer's output, and it is named
core_gate_output from the commit after run t3, which changes nothing else.
