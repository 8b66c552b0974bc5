.. ===========================================================================
.. 16_routed_repair_and_clean6.rst    routed repair rounds and run clean6
.. ===========================================================================

Routed repair rounds and run clean6
===================================

Run clean6 is the first clean run with the global-route wire values of record
14. This record covers its stage slacks, two faults of the routed repair that
it and the development run ecom showed, their fixes, and its sign-off.

Run clean6
----------

Run clean6 is a clean clone of commit cc3170a, built by ``make signoff`` on 8
threads. Synthesis, placement and the tree came out as on clean5, to the
picosecond. Global routing with the fitted wire values ended at +0.242 ns, and
the first extraction of the routed database read +0.037 ns, where clean5 read
-1.311 ns. The routed repair therefore started within a few hundredths of a
nanosecond of the global-route figure less its margin, and its rounds mostly
sized cells and added hold buffers.

The run was stopped twice at the start of its fill stage, which holds the
routed repair, and the clone was brought to the commits below before the
stage ran again from the routed database. No earlier stage was run again.

=========== ========================================================================
Commit      Change to the routed repair
=========== ========================================================================
b5fae50     First round's setup margin 0.20 ns (was 0.05)
178e6c4     Rounds run until setup has 0.10 ns to spare and no fanout violation is left
81d5456     Fanout violations counted from the report (the count command crashed)
fdeebae     Nets over the fanout limit by their diodes split after the rounds
=========== ========================================================================

Rounds 1 to 3 ran with commit 81d5456. The split of commit fdeebae ran on the
result of round 3 (6_1_eco_3.odb) in a session of its own, which loaded that
database as the fill stage loads its input and sourced flow/eco.tcl with no
rounds, so that it did exactly what eco.tcl does after its rounds.

New nets sized without wires
----------------------------

Development run ecom repeated the routed repair of run rc1 (record 14) from
rc1's routed database, with a first-round margin of 0.20 ns. The round sized
for setup to +0.201 ns as repaired, and the extraction after its reroute read
+0.004 ns, the same as rc1 with a margin of 0.05. The worst path after the
round ran through a buffer that the round's repair_design had added:

::

    Fanout  Cap    Slew   Delay   Time
         3  0.172  0.561  0.742   3.453 ^ u_slot_control.frame_height[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         2  0.169  0.544  0.656   4.110 ^ fanout11621/X (sg13g2_buf_2)
         8  0.226  1.430  1.190   5.300 ^ fanout17018/X (sg13g2_buf_1)
         ...
                                  0.004   slack (MET)   u_stream_input.head_entry[15]

fanout17018 was not in the routed database. The repair had split a net of
nine loads (fanout limit 8) and sized the new buffer without its wire, since
the resizer judges a new net by wire-load models (EST-0027). The fix lets a
round run while setup is short of 0.10 ns, so that the next round sizes such
a buffer with its extracted wire, and gives the second round a margin of 0.20
ns as well. Development run ecom2, one more round on ecom's result, took setup
from +0.004 to +0.178 ns. On clean6 the same happened with fanout17016: round
1 read +0.201 ns as repaired and -0.054 ns extracted, and round 2 brought it to
+0.153 ns.

Antenna diodes over the fanout limit
------------------------------------

The nine-load nets came from the antenna repair. Before the routed repair,
clean6 had five fanout violations, each a net of eight loads that the
antenna repair of the routing stages had given a diode (sg13g2_antennanp):

::

    max fanout
    Pin                                   Limit Fanout  Slack
    clkbuf_4_7__f_core_clk/X                  8      9        (VIOLATED)
    fanout11527/X                             8      9        (VIOLATED)
    fanout11532/X                             8      9        (VIOLATED)
    fanout11621/X                             8      9        (VIOLATED)
    fanout11764/X                             8      9        (VIOLATED)

The sign-off command counts a diode as a load. Round 1 mended these five, but
the antenna pass of round 2 put eight diodes on u_cost_accumulator.hold[65], a
700 um net to two gates (and a scan input near its driver), which then had a
fanout of 11. Round 3's repair_design stopped on that net (RSZ-0074, a net
whose global route misses pins), so the rounds ended with the violation. The
first count of fanout violations, by sta::max_fanout_violation_count, stopped
OpenROAD with signal 11 in CheckFanouts::check; the flow now counts the
violation lines of report_check_types instead.

After the rounds, flow/eco.tcl now takes the diodes off each net that is over
the fanout limit by its diodes and puts an sg13g2_buf_4 halfway from its
driver to its loads, which drives the loads nearer to it than to the driver.
The antenna pass after the route then adds what each half still needs. On
clean6 it needed none:

::

    [INFO FLW-0039] ECO: u_cost_accumulator.hold\[65\] lost 8 diodes and drives 2 of 3 loads through a buffer.
    [INFO FLW-0037] ECO diode split: antenna pass 1, 0 nets over the antenna rule.
    [INFO FLW-0030] ECO result: setup 0.144 ns, hold 0.047 ns, shift hold 0.047 ns, 0 slew, 0 capacitance and 0 fanout violations, 0 clock nets with slow pins.

Stage slack
-----------

The slack after each stage of clean6 is listed below, in func with the flow's
parasitics at each stage and the routed repair's extraction after routing.

=============================== ======== ======== ======== ========= =========
Step (mode)                     Setup    Hold     Shift    Recovery  Removal
                                (ns)     (ns)     hold     (ns)      (ns)
=============================== ======== ======== ======== ========= =========
Placement before repair (func)  -0.755   -0.703   +0.100   +5.696    +0.386
Placement after repair (func)   +0.078   (ideal)           +5.710    +0.381
Tree before repair (func)       -0.178   -0.397   +0.034   +5.362    +0.311
Tree after repair (func)        +0.029   +0.050   +0.050   +5.359    +0.311
Global route before repair      -0.801   -0.087            +5.038    +0.266
Global route after repair       +0.242   +0.051   +0.051   +5.038    +0.266
Routed, before round 1          +0.037   +0.028   +0.035
Routed, before round 2          -0.054   -0.029   +0.040
Routed, before round 3          +0.153   +0.049   +0.049
After the diode split           +0.144   +0.047   +0.047
=============================== ======== ======== ======== ========= =========

Global routing took 8 minutes, detailed routing 41 and the three rounds 55,
against 93 minutes of routed repair on clean5.

The first start of the fill stage on commit 178e6c4 stopped with signal 11 at
the first fanout count and did no work; the rounds then ran from the routed
database again.

Bench
-----

fetch_resets had passed with the settings request's 16-cycle low time removed
(mutant 99), which core_reset catches through the start timing. The low time
matters at the ports only where ahb_registers raises an acknowledge for a
request that rst_n has just cleared: it takes the request at the hclk edge
before rst_n falls and answers two hclk edges later. With the low time
removed, the core's request rises on its third edge after the release and the
late acknowledge is taken on the fourth, so the snapshot loaded before the
reset is captured and the frame runs with the set that was replaced. The
window exists only for hclk periods above about 29.8 ns, and the run's sweep
of random rst_n offsets landed in it on about 30% of seeds. fetch_resets now
places three frames' rst_n 0.2 ns after an hclk edge and just before a chosen
clk edge, and fails on the mutant on every seed from 0 to 8:

::

    ERROR 2022993.4 ns: case smallest frame 0 beat 0 (x 0, y 0): expected data 0x039470 tuser 1 tlast 0, got data 0x03a349 tuser 1 tlast 0

The frames added about 0.2 s of CPU to the run.

Sign-off
--------

``make signoff`` in the clone wrote the views and ran the whole command, which
passed 29 checks and failed rebuilt, since the clone held clean5's committed
views. Every own check passed: the views were written and read without a
warning in fresh sessions, scan_shift passed (10,028 flops in 8 chains, clk
chains of 1,398 and 1,399, with awake shifted to 0 and a capture pulse through
the core gate) and found the broken chain, four_state passed, and the clock
report gave 9,976 of 10,028 flops behind a gate (99.5%) and the SRAM clocks
0.36 to 0.55 ns ahead of their I/O flops. A separate run of ``--broken-gate`` found the
broken core gate.

::

    POWER load standard_cell_mw 17.6143 total_mw 23.0362 sram_mw 5.4219
    POWER idle standard_cell_mw 0.5090 total_mw 0.5168 sram_mw 0.0078
    POWER PASS: idle 0.5090 mW, load 17.6143 mW, idle-to-load 2.89% (limit 15%)

The views of clean6 were committed (commit 8664377). Run record_clean6, the
whole command with ``--record`` in a clean checkout of that commit on clean6's
results, gave SIGNOFF PASS with 30 checks in 19 minutes and wrote
runs/signoff.csv, committed as 54575ac, the commit of release 1.1. The release
run release_clean6 in a checkout of 54575ac then gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 977 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1003 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

It took 18 minutes.

The main figures of the release run are listed below, with those of release
1.0 for comparison.

================================ ========================= =========================
Check                            Run clean6 (release 1.1)  Run clean5 (release 1.0)
================================ ========================= =========================
Setup, func, slow / typ / fast   +0.144 / +1.872 / +2.657  +0.249 / +1.834 / +2.673
Hold, func, slow / typ / fast    +0.093 / +0.083 / +0.047  +0.083 / +0.077 / +0.050
Shift, setup / hold worst        +26.19 / +0.047           +26.12 / +0.050
Recovery / removal, func         +5.061 / +0.278           +5.107 / +0.276
Port skew, clk / hclk (slow)     0.422 / 0.048 ns          0.368 / 0.050 ns
Clock-pin slew, typical          103.0 ps                  92.7 ps
Fanout, worst                    8 of 8                    8 of 8
Antenna                          no net                    no net
DRC (main rules), LVS            pass, pass                pass, pass
rtl, equiv                       pass, pass                pass, pass
Cell area with SRAMs             2.128 mm2                 2.130 mm2
Power, workload (typical)        23.09 mW                  23.09 mW
Static IR drop, VDD / VSS        0.078% / 0.067%           0.080% / 0.069%
Idle to load                     2.89%                     2.87%
Bench CPU                        30.7 s                    37.3 s
================================ ========================= =========================

Fill stage in one session
-------------------------

Run fill7 ran the fill stage of commit 932e2cd, whose flow files equal
fdeebae's, in one session on 8 threads from clean6's routed database, as
``make`` does. The three rounds gave the same lines as on clean6, to the
picosecond, and the split took the same net. The route after the split then
differed:

::

    clean6  [INFO FLW-0037] ECO diode split: antenna pass 1, 0 nets over the antenna rule.
    fill7   [INFO FLW-0037] ECO diode split: antenna pass 1, 1 nets over the antenna rule.
    fill7   [INFO GRT-0015] Inserted 1 diodes.
    fill7   [INFO FLW-0037] ECO diode split: antenna pass 2, 0 nets over the antenna rule.
    fill7   [INFO FLW-0030] ECO result: setup 0.151 ns, hold 0.049 ns, shift hold 0.049 ns, 0 slew, 0 capacitance and 0 fanout violations, 0 clock nets with slow pins.

The likely cause is that the detailed router keeps state from the routes it
has made in the session, which a fresh session that reads the database does
not have. This was not checked further. ``make`` at the head of main therefore builds a layout
that differs from release 1.1 in its last route. That layout was not taken
through the sign-off command.

What was not run
----------------

``make`` from scratch at commit fdeebae or later was not run; run fill7
repeated its fill stage only. Run clean6 took its routed repair in two
sessions. The GDS was written a second time from the
same database, when the power bench's make call found the merge step out of
date. strmcmp found no difference between the two layouts (the first is the
one listed in handoff/views.txt), and the record and release runs read the
second. The cause of the diode fanout violations, nets filled to eight loads
before routing, was not changed. The kit's extra DRC rules were left out, as
the command leaves them out at a release of a block of over 10,000 cells.
