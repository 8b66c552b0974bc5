.. ===========================================================================
.. 18_release_1_2.rst    held cells, diode splits, runs s6 and s7, release 1.2
.. ===========================================================================

Release 1.2
===========

Record 17 left two faults in the flow of runs s4 and s5: three spare flops
that the global-route stage left PLACED instead of LOCKED, and a net that the
antenna pass after the diode split put nine diodes on (fanout 12). This record
finds the first, mends both, and gives the two clean runs of one commit from
which release 1.2 is made.

=============== ========== ======================================================
Run             Commit     What it is
=============== ========== ======================================================
s6, s7          2910d77    ``make signoff`` in clean clones, side by side, 8
                           threads each; stopped in scripts/signoff.sh once the
                           views were written
record_s6       d215189    ``signoff run --record`` on s6's results and views
s7 (second)     d215189    ``make signoff`` again in s7's checkout, with s6's
                           views and record committed
s8              d215189    Copy of s7's checkout through detailed routing;
                           fill stage stopped in round 1, taken up by make
release_s7      d215189    ``signoff run --release`` on s7's results and views
=============== ========== ======================================================

Commit d215189 adds to 2910d77 only the views and runs/signoff.csv of s6, the
pictures and the compare script; no flow input changed.

Spare flops left PLACED
-----------------------

repair_antennas sets every gate of a net that it repairs to PLACED once it has
placed its diodes, whatever the gate's status was before (setInstsPlacementStatus
in grt's RepairAntennas). The global-route stage runs it ahead of the stage's
POST hook, and the three spare flops had clock pins on nets that it repaired.
flow/placement_hold.tcl now takes the status of every FIRM or LOCKED cell
before each antenna repair and sets it back after: in the global-route stage
(route_layers.tcl before, route_repair.tcl after), in the detailed-route stage
(new PRE and POST hooks) and around each antenna pass of the routed repair.
On run s6 the global-route stage's antenna repair had freed the same three
flops and the core clock gate, which clock_tree.tcl makes FIRM:

::

    [INFO FLW-0060] Placement hold: 907 FIRM or LOCKED cells recorded.
    [INFO FLW-0061] Placement hold, global-route antenna repair: 4 cells set back to FIRM or LOCKED: spare_44_dff_clk_0 spare_39_dff_clk_0 spare_37_dff_clk_0 u_core_gate.u_cell
    [INFO FLW-0061] Placement hold, detailed-route antenna repair: 0 cells set back to FIRM or LOCKED:

Diode splits
------------

A net that the antenna passes put over the fanout limit of 8 by its diodes is
now split after each round of the routed repair, and again while the split's
own route puts a half over the limit, up to ECO_DIODE_SPLIT_PASSES (3) passes.
A net without a data driver (a clock net) is left to the next round's
clock-net split and counted in the state that follows (FLW-0045). On s6 the
split ran in both rounds:

::

    [INFO FLW-0039] ECO: reset_tree_core_4_2_net lost 4 diodes and drives 3 of 7 loads through a buffer.
    [INFO FLW-0039] ECO: eco_wire_net_118627 lost 9 diodes and drives 3 of 3 loads through a buffer.
    [WARNING FLW-0045] ECO: group_33_free_clk is over the fanout limit by its diodes and has no data driver; not split.
    ...
    [INFO FLW-0039] ECO: net18633 lost 8 diodes and drives 2 of 2 loads through a buffer.
    [INFO FLW-0046] ECO round 2: diode split pass 2, 0 nets over the fanout limit with diodes.

The second line is the fault of record 17: the antenna pass after the first
split put nine diodes on the new buffer's net, and the second pass split it
again. The clock net group_33_free_clk was split by the clock-net split of
round 2. When only such a net is left, a pass still routes and checks
antennas once with nothing changed (pass 3 of round 1: 0 nets to route
again), which costs time and nothing else.

The rounds of s6 (flow extraction at the slow and fast corners, func setup,
hold at the worst corner):

============= ======================== ==========================================
Round         Before (setup, hold)     After repair, new nets by wire-load models
============= ======================== ==========================================
1             -0.240, -0.020 ns        +0.231, +0.050 ns; 5 fanout violations
                                       before, 3 clock nets with slow pins
2             +0.210, +0.021 ns        +0.272, +0.050 ns; 1 fanout violation
                                       before (group_33_free_clk)
3             +0.271, +0.040 ns        not run: nothing left to repair
============= ======================== ==========================================

Each round's extraction landed 0.021 ns (round 1) and 0.001 ns (round 2)
below its repaired figure, and the repair ended after two rounds:

::

    [INFO FLW-0030] ECO result: setup 0.271 ns, hold 0.040 ns, shift hold 0.040 ns, 0 slew, 0 capacitance and 0 fanout violations, 0 clock nets with slow pins.
    [INFO FLW-0038] ECO result: 0 nets over the antenna rule.

Two clean runs
--------------

Runs s6 and s7 were started one second apart in clean clones of 2910d77. They
matched through detailed routing, where every iteration gave the same
violation count as s4 and s5, and through the fill stage (setup +0.231,
+0.210, +0.272, +0.271 ns at the same points). The fill stage took 92
minutes (5,509 s) on s6. Both runs were
stopped in scripts/signoff.sh once the views were written, since the views
and the record of the first had to be committed before the second run's
sign-off command could hold it to them. scripts/compare_runs.sh on their
results and views:

::

    same    3_3_place_gp: DEF
    same    3_4_place_resized: DEF
    same    3_5_place_dp: DEF
    same    3_place: DEF
    same    4_cts: DEF
    same    5_1_grt: DEF
    same    5_2_route: DEF
    same    5_3_fillcell: DEF
    same    5_route: DEF
    same    6_1_fill: DEF
    same    6_final: DEF
    same    6_final.v
    same    6_final.gds
    same    tikopia_suu.gds, shape by shape (not byte for byte: header dates)
    same    tikopia_suu.lef
    same    tikopia_suu.v
    same    tikopia_suu_fast.lib
    same    tikopia_suu_fast.spef, but for the date of extraction
    same    tikopia_suu_func.sdc
    same    tikopia_suu_shift.sdc
    same    tikopia_suu_slow.lib
    same    tikopia_suu_slow.spef, but for the date of extraction
    same    tikopia_suu_typ.lib
    same    tikopia_suu_typ.spef, but for the date of extraction
    COMPARE PASS: the two runs are the same

The cell and net order of every stage database was the same too (the script
names any that differs). The two GDS files are the same on every layer, shape
by shape (strmcmp), but not byte for byte: they differ in 414 bytes, which
are the dates that the GDS writer puts in the library header and in each
cell's header. Runs s4 and s5 had GDS files with the same SHA-1; the script
first compared the GDS view byte for byte and failed on s6 and s7 for that
reason alone, and now compares it shape by shape. It failed on a copy of s7's
views whose GDS had lost one Metal1 shape:

::

    same    6_final.gds
    differs tikopia_suu.gds: 5 lines of strmcmp output
    COMPARE FAIL: the two runs differ

When ``make signoff`` ran again in s7's checkout, make wrote 6_1_merged.gds
and 6_final.gds again, since the flow's Makefile makes 6_final.def depend on
the final report's log, which the report writes after the DEF; no other
stage ran. That GDS, too, was the same as s6's
shape by shape (strmcmp).

Run s8 is a copy of s7's checkout and build with the results of the fill
stage and after removed. ``make gds`` ran the fill stage, and was stopped by
a signal to its process group in the first round's detailed route, 10
minutes in. No 6_1_fill.odb was left, and ``make gds`` run again started the
stage from 5_route.odb and ended with the same rounds and result
(``ECO result: setup 0.271 ns, hold 0.040 ns``). Against s6:

::

    strmcmp 6_final.gds (s6, s8): no difference (exit 0)
    same 6_final.v
    same 6_1_fill DEF
    same 6_final DEF

Record, second run and release run
----------------------------------

The views of s6 were committed with the record run's runs/signoff.csv
(commit d215189). The record run, ``signoff run --record`` on s6's results in a
clean checkout, ended SIGNOFF PASS with 30 checks passed and record not
applicable (19 figures written). s7's checkout then took d215189 and ran
``make signoff`` again; make built nothing but the GDS merge, as above, and
scripts/signoff.sh gave:

::

    PASS views PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS signoff SIGNOFF PASS tikopia_suu: 30 passed; not applicable: lock, frozen, levels, faults
    PASS scan_shift SCAN PASS: the broken chain was found
    PASS four_state FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS clock_report gated flops 10025 of 10081 (99.4%), registers in the design 10081
    PASS spare_report Spare report: 899 spares, 0 broken, 0 failures.
    PASS power_ratio POWER PASS: idle 0.5175 mW, load 19.6452 mW, idle-to-load 2.63% (limit 15%)

Its sign-off command passed rebuilt (4 of 4) and record (21 of 21) against
s6's views and record; lock was not applicable, since s7's checkout had no
lock to compare with. The release run, ``signoff run --release`` in a
clean checkout of d215189 on s7's results and views, ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

============================ ============== ============== ==============
Figure                       clean6 (1.1)   s6, s7 (1.2)   Source
============================ ============== ============== ==============
Setup, func, slow            +0.144 ns      +0.271 ns      sign-off
Hold, fast                   +0.047 ns      +0.040 ns      sign-off
clk port skew, slow          0.422 ns       0.124 ns       sign-off
hclk port skew, slow         0.048 ns       0.064 ns       sign-off
Clock-pin slew, typical      103.0 ps       108.3 ps       sign-off
IR drop, VDD                 0.078%         0.115%         sign-off
Workload power, typical      23.09 mW       25.12 mW       sign-off
Clock power, typical         8.62 mW        10.32 mW       sign-off
Standard-cell area           1,077,060 um2  1,115,690 um2  sign-off
Wire length                  3,447,780 um   3,538,230 um   sign-off
Flops behind gates           99.5%          99.4%          clock-report
Idle to load                 2.89%          2.63%          power-ratio
============================ ============== ============== ==============

The final database of s6 holds 617 logic spares (564 gates and 53 flops,
11,146 um2 with the 90 spare diodes and 192 spare ties: 489.9 um2 of diodes,
1,393.5 um2 of ties, 5,896.8 um2 of gates, 3,365.7 um2 of flops). The rest of
the 38,630 um2 of added cell area comes from the flow changes of records 17
and 18; clean6's final database was not kept, so it is not split by kind.
The spare report on s7's final database:

::

    sg13g2_inv_2                  94      18      249.6
    sg13g2_nand2_1               106      30      248.8
    sg13g2_nor2_1                 90      14      245.7
    sg13g2_a21oi_1                49      11      244.3
    sg13g2_o21ai_1                45       7      245.8
    sg13g2_mux2_1                 45       7      246.0
    sg13g2_xor2_1                 45       7      248.6
    sg13g2_buf_2                  45       7      246.5
    sg13g2_buf_8                  45       7      247.8
    sg13g2_sdfrbpq_1              53      15      248.2
                       clk        49      11
                       hclk        4       4
    Spare report: 899 spares, 0 broken, 0 failures.

Workload power rose by 2.03 mW, of it 1.70 mW of clock power. make
power-ratio on s7 splits the load window (typical) by kind of instance, as
specification 8.3 gives it for clean6:

=================== ============== ==============
Kind (mW)           clean6 load    s7 load
=================== ============== ==============
Clock buffers       7.360          8.933
Balancing delays    0.573          0.713
Core gate           0.007          0.007
Group gates         0.476          0.476
Wake branch         0.208          0.195
Flops               6.491          6.720
Other logic         2.500          2.602
Standard cells      17.614         19.645
=================== ============== ==============

A scratch run of the same power report grouped by cell name on s7 (not a
committed script) put 0.21 mW in the six group buffers of the spare flops,
0.40 mW in the 46 sg13g2_buf_16 that the routed repair's clock-net split
added, and 6.60 mW in 1,577 of the tree builder's sg13g2_buf_16 leaf buffers
whose names it could look up (1,070 names with brackets were not). Without
clean6's final database the remaining rise of about 1 mW is not traced to a
step; the spare flops' 53 clock pins and their groups account for part of the
flops' and buffers' rise. In idle the block draws 0.518 mW of standard-cell
power (2.63% of the load window's 19.65 mW).

Causes of record 16
-------------------

Diode room. The repairs before routing keep one load of room (record 17),
and the split of flow/eco.tcl now runs after every round and repeats; s6
and s7 ended with no fanout violation, and the sign-off command's worst fanout
is 8 of 8 (a clock net). The antenna repair still puts up to nine diodes on a
long net, which the split then mends; that cause is left.

New buffers sized without wires. Each round still judges the nets it makes
or changes by wire-load models, but since the global-route stage does the
bulk of the repair, the rounds change little: the extraction after round 1
read 0.021 ns below its repaired figure (+0.210 against +0.231 ns), after
round 2 0.001 ns (+0.271 against +0.272 ns), and the repair ended after two
rounds. The two attempts of record 17 (margins, a placement estimate ahead
of each extraction) stand as they were; routing and extracting each new net
before it is sized was not tried, since the figures above are within the few
hundredths of a nanosecond that the rounds need.

Port skew. The wake branch, balanced 0.30 ns ahead of the core target
(record 17), arrives at 2.793 to 2.829 ns against a core-branch mean of
2.738 ns (s7, flow extraction, slow corner). The sign-off command's clk port
skew is 0.124 ns at the slow corner, set by u_stream_input.left_last of the
core branch, against 0.422 ns on clean6 and 0.368 ns on clean5, within the
0.5 ns allowed; at the fast corner awake sets it at 0.073 ns.

Picture. doc/layout.png is drawn from s6's GDS (Metal4, Metal5, TopMetal1 and
the SRAMs' outlines), and doc/units.png and doc/clock_tree.png from its final
database.

Not run
-------

* The kit's extra DRC rules, which the command leaves out at a release of
  over 10,000 cells.
* Routing and extracting new nets before they are sized, and runs at one
  thread or with address-space randomization off, which the figures above
  and in record 17 did not call for.
* A split of the added cell area and clock power by step against release
  1.1, whose final database was not kept.
