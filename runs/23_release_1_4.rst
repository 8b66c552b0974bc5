.. ===========================================================================
.. 23_release_1_4.rst    runs r4 and r5, release 1.4
.. ===========================================================================

Release 1.4
===========

Release 1.4 moves the FRAME_ERROR fix of record 21 from a metal-only change on
spare cells into the RTL, without the reset on the early end flag's snapshot
bit that release 1.3 carries, and builds the layout again in every layer with
release 1.3's base flow. This record gives the change, the bench that judges
it, the two clean runs of one commit from which the release is made, its
release run and the clock power split that the next change starts from.

=============== ========== ======================================================
Run             Commit     What it is
=============== ========== ======================================================
rtl_40fdc86     40fdc86    ``signoff run --only
                           lock,design,bench,mutants,coverage,faults`` on the
                           RTL, in the working checkout
r4, r5          40fdc86    ``make signoff`` in clean clones, side by side, 8
                           threads each; r4 with SIGNOFF_FLAGS=--record; both
                           stopped in detailed routing with DRT-0222
r4, r5          b11ef03    The same clones moved to b11ef03 (``git pull``) and
(resumed)                  ``make signoff`` started again, which resumed at the
                           detailed-route stage; r5 stopped once its views
                           were written
release_r5      66c6d69    ``signoff run --release`` in a clean checkout under
                           the project folder, on r5's results
=============== ========== ======================================================

Commit 40fdc86 differs from release 1.3's flow commit b409776 in the RTL, the
bench and its design description, the sign-off configuration (the crossing
entry and the faults), the metal-only stages and their configuration, which it
takes out, and the power bench's compile jobs (4). The flow's own files
(flow/, constraints/) are b409776's. Commit 8b30a1f adds the clock power
report script (section Clock power split) and a pending row for rebuilt (the
committed views were release 1.3's), so that r4's sign-off run would end OPEN
on rebuilt, as the row says, rather than FAIL, and write its figures with
--record. Commit b11ef03 changes the diode prune of the detailed-route and
fill stages (below) and adds flow/diode_prune.tcl to those stages' inputs.
No other flow input changed after 40fdc86.

Two clean runs and a stop in detailed routing
---------------------------------------------

r5 and r4 started at 21:39 and 21:52 UTC (r4 was started again after 12
minutes to add --record) and were the same at every stage through global
routing, which ended with no overflow and, after its repair, setup +0.299 ns
and hold +0.050 ns (func, global-route parasitics; run m1 of record 20:
+0.305 and +0.050 ns). Both then stopped in the detailed-route stage, after
the diode prune, 48 minutes into it:

::

    [INFO FLW-0048] Diode prune: net18546 keeps 0 of 4 diodes.
    [INFO FLW-0048] Diode prune: net18548 keeps 0 of 4 diodes.
    [INFO FLW-0050] Diode prune, detailed route: 99 diodes taken off 32 of 33 nets.
    [ERROR DRT-0222] Pin fanout18557/X is not visited by any guide
    [ERROR DRT-0222] Pin fanout18559/X is not visited by any guide

In the global-route stage's result (5_1_grt.odb), fanout18557 and
fanout18559, sg13g2_buf_1 cells of that stage's fanout repair, each drive
four diodes and nothing else (net18546 and net18548). The repair counts a
diode as a load, as the timing tools do, and gave a group of diodes a buffer
of its own. The prune then found that none of the four was needed, since the
net has no gate, took them all off with the net's wire, and left a net of one
pin, for which the router found no guide. No earlier run had such a net.

Commit b11ef03 takes such a net off whole in the prune: its diodes, the net
and its buffer, and the buffer's input net loses its wire, so that the next
detailed route connects what is left (design review E14). A driver that is
not a plain buffer would be left as it is, with a warning. On 5_1_grt.odb the
new procedure took off fanout18557 and fanout18559 with their nets and eight
diodes, left net11863 and net11860 with their other two pins, and found no
other net that drives only diodes. The fanout repair's grouping of diodes is
not changed.

Both clones were moved to b11ef03 and ``make signoff`` was started again in
each at 23:03. make found every stage result through 5_1_grt.odb up to date,
since no input of those stages had changed, and resumed at the detailed-route
stage:

::

    [INFO FLW-0056] Diode prune: net18546 drove only its 4 diodes; they, the net and its buffer fanout18557 (sg13g2_buf_1) are taken off, and net11863 is routed again.
    [INFO FLW-0056] Diode prune: net18548 drove only its 4 diodes; they, the net and its buffer fanout18559 (sg13g2_buf_1) are taken off, and net11860 is routed again.
    [INFO FLW-0050] Diode prune, detailed route: 99 diodes taken off 32 of 33 nets.
    [INFO FLW-0051] Diode prune, detailed route: 2 nets over the antenna rule after the route.
    [INFO FLW-0052] Diode prune, detailed route: 1 nets over the fanout limit with diodes.

The layout of release 1.4 is therefore built by two runs that were clean
through global routing and resumed by make from the detailed-route stage at
b11ef03, not by two runs of b11ef03 from an empty build folder. The stages
before detailed routing have the same inputs at both commits.

The change
----------

eco/rtl.patch and eco/tb.patch of release 1.3 were applied to rtl/ and tb/,
and the three ``+then=`` runs of the fix's design description were taken into
design.json, with these changes (specification 7.7, interface 2.3 and 3.4):

* status_snapshot_error_flag loads behind settings_sync's u_status_gate with
  the other status snapshot bits and has no reset. In release 1.3 it was a
  spare flop reset by rst_n, loaded through its scan select.
* error_flag loads behind ahb_registers' u_status_gate with the other
  captured status registers, whose enable (status_capture) is its own, and is
  reset by hresetn like them.
* status_error_flag stays on the core branch without a gate: it changes on a
  count step or a status pulse, which no gate of settings_sync covers, and a
  gate of its own would load the tree as much as the one flop.
* signoff/tikopia_suu.toml: u_ahb_registers.error_flag joins the targets of
  the status snapshot's qualified crossing entry. The fix's shift entry (spare
  flops in no chain) is not carried over. Two faults, flag_dropped_wrap and
  flag_dropped_first_capture, plant tests/faults/flag_dropped.patch, which
  takes the flag's term out of FRAME_ERROR's set in rtl/.
* The metal-only change (eco/, signoff/tikopia_suu_eco.toml, its make targets
  and CI step, and handoff/base/) left the head; commit 43a8350 keeps it.

The core reset in a transfer
----------------------------

The new bench test error_core_reset runs after core_reset in the same run
(``+test=core_reset +then=error_core_reset``). hresetn ends just before an
early end is counted, so that its status capture is the first after hresetn,
where only the flag can set FRAME_ERROR. rst_n then falls at its minimum
length (25.6 ns) 0 to 10 clk cycles after the count, 1 ns after a clk edge,
alone and with hresetn at its minimum length. Reads of FRAME_COUNT and STATUS
alternate in every hclk cycle from the end of the first hresetn, and
FRAME_ERROR must be set exactly when FRAME_COUNT has shown the early end; once
the core has sent its status after rst_n, FRAME_COUNT must read 0 and
FRAME_ERROR as before. With rst_n alone the sweep must find both outcomes,
the snapshot captured and not captured, so that it spans the transfer.

On the RTL of 40fdc86 (``tb/run_bench.sh core_reset``):

::

    error_core_reset: rst_n alone, early end captured 8 times and not captured 3 times
    error_core_reset: rst_n with hresetn, early end captured 0 times and not captured 11 times
    test=core_reset,then=error_core_reset PASS    2.42 s  cpu   2.40 s

On release 1.3's patched RTL, made by extracting rtl/ and eco/rtl.patch of
43a8350 and applying the patch (``git archive 43a8350 rtl eco/rtl.patch``,
``patch -p1``), with the head's bench (``tb/run_bench.sh --rtl
DIR core_reset``), the run fails at offsets 3 to 6, where rst_n clears the
snapshot bit after the hclk side has taken the request and before its
capture; from offset 7 on the capture comes before rst_n:

::

    ERROR 1532158.5 ns: rst_n 3 clk cycles after the early end: STATUS 0x00000000 in read 5, FRAME_ERROR must be 1 since FRAME_COUNT has shown the early end
    ERROR 1532378.5 ns: rst_n 3 clk cycles after the early end, after the core's status: STATUS 0x00000000, expected BUSY 0, CORE_RESET 0 and FRAME_ERROR 1
    ...
    test=core_reset,then=error_core_reset FAIL    2.69 s  cpu   2.65 s

16 error lines, 4 for each of offsets 3 to 6. The sweep finds the snapshot
captured at offsets 3 to 10 and not at 0 to 2 on both RTLs.

Checks on the RTL
-----------------

Run rtl_40fdc86 (``--only lock,design,bench,mutants,coverage,faults``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 118 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 426 s
    PASS  faults       2 of 2 items passed, 92 s

Coverage is 99.814% of lines (1,074 of 1,076) and 98.747% of branches (394 of
399). Mutants: 29 of 30 over all modules and 18 of 20 in control logic, with
the same three survivors as before (block_winner.v:66, phase_delay.v:35,
subpixel_divider.v:55), none in the fix. ``make mutant-proofs`` on the RTL of
40fdc86 proved all three equivalent again under their written assumptions
(228 s, 45 s and 256 s) and reported the caught mutant depth_start_inverted
as differing. Both faults were caught by the runs that they name:
flag_dropped_wrap by stream_errors with error_wrap, and
flag_dropped_first_capture by handshake_resets with error_first_capture.

The bench's twelve runs took 40 s of CPU in all (``tb/run_bench.sh``: 35.8 s
on an idle machine), at the sign-off command's guide of 40 s.

A CI trial of 40fdc86 in a clean clone with an empty HOME, beside runs r4 and
r5, passed in 1,207 s, and one of 1306df5 (release 1.4 with its documents),
alone on the machine, in 1,103 s.

Routed repair and the layout
----------------------------

Both resumed runs finished the detailed-route stage at 00:06 and the fill
stage's routed repair at 01:16 with the same rounds (flow extraction, slow and
fast corners):

::

    [INFO FLW-0030] ECO round 1 before: setup -0.065 ns, hold -0.010 ns, shift hold 0.027 ns, 0 slew, 0 capacitance and 1 fanout violations, 5 pins within 8% of their slew or capacitance limit, 8 clock nets with slow pins.
    [INFO FLW-0031] ECO round 1: 466 nets to route again.
    [INFO FLW-0046] ECO round 1: diode split pass 1, 2 nets over the fanout limit with diodes.
    [INFO FLW-0039] ECO: reset_tree_core_4_2_net lost 3 diodes and drives 3 of 7 loads through a buffer.
    [INFO FLW-0030] ECO round 2 before: setup 0.117 ns, hold 0.004 ns, shift hold 0.004 ns, 0 slew, 0 capacitance and 0 fanout violations, 0 pins within 8% of their slew or capacitance limit, 0 clock nets with slow pins.
    [INFO FLW-0031] ECO round 2: 19 nets to route again.
    [INFO FLW-0030] ECO result: setup 0.194 ns, hold 0.051 ns, shift hold 0.051 ns, 0 slew, 0 capacitance and 0 fanout violations, 0 pins within 8% of their slew or capacitance limit, 0 clock nets with slow pins.
    [INFO FLW-0038] ECO result: 0 nets over the antenna rule.

The repair ended after two rounds, since +0.194 ns is over its target of
0.10 ns to spare (ECO_SETUP_TARGET_NS). Release 1.3's base ended at +0.377 ns
after three rounds, from +0.144 ns before the first (record 22). The worst
path of release 1.4 runs inside u_block_winner (best_disparity[3] to
left_cost[5]), which the fix does not touch; the layout differs throughout,
since every stage is built again from a netlist with three more flops.

scripts/compare_runs.sh on the two runs' results and views found every stage
database the same, from 3_3_place_gp to 6_final (DEF, and the order of cells
and nets), the same final netlist and GDS, and the same views:

::

    same    3_3_place_gp: DEF
    ...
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

r5's make was stopped by a signal to its process group at 01:19, once its
views were written, as r2 was for release 1.3: its sign-off run would have
repeated what the release run on its results checks. The floorplan and scan
check (scripts/check_floorplan.tcl) passed on r5's placed database, with
chains of 1,398, 1,399, 1,399, 1,398, 1,399, 1,399, 1,399 and 240 flops and
10,031 scan flops (no plain flop).

Against release 1.3, 89 of the 172 signal pins of the LEF lie elsewhere on
the same edge and layer, by up to 84.5 um (58 on the south edge, 31 on the
west edge), since the pin placer follows the placement (design review E15;
integration notes, section 2.2).

Sign-off of r4
--------------

r4's sign-off run, with --record, ended at 01:45:

::

    OPEN  rebuilt      0 of 4 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1234 s
    PASS  faults       2 of 2 items passed, 130 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tikopia_suu (not signed off): 29 passed; open: rebuilt; not applicable: lock, frozen, levels, record

rebuilt was open because the checkout held release 1.3's views, as the
pending list said. Its figures: setup +0.194 ns (func, slow; typical +1.948,
fast +2.695), hold +0.051 ns (func and shift, fast), recovery +4.791 ns,
removal +0.301 ns, port skew clk 0.330 ns and hclk 0.038 ns (slow),
clock-pin slew 102.3 ps, worst slew 0.450 of 0.595 ns and worst capacitance
54.2 of 64 fF (slow, at SRAM pins; 24% and 15% under their limits), fanout 8
of 8, IR drop 0.077% (VSS) and 0.066% (VDD), workload power 24.89 mW (clock
10.01 mW, SRAMs 5.43 mW, an estimate), 30,626 cells and 10,031 registers,
coverage 99.81% of lines and 98.75% of branches, mutants 29 of 30 and 18 of
20, 24 of 24 gate-level runs, rtl with 10,284 of 10,293 register next states
proved and the other nine on 64 random runs of 20,000 cycles. The bench runs
error_wrap, error_first_capture, error_resets and error_core_reset passed on
the synthesized and the final netlist, from three random starts and from all
ones. Both faults were caught.

r4's views were committed with ``make handoff`` and runs/signoff.csv was
taken from its checkout, less the rows of the metal-only fix's configuration,
which left the head (commit 66c6d69).

Own checks of r4
----------------

scripts/signoff.sh in r4 (build/logs/signoff_summary.txt):

::

    PASS views PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS signoff SIGNOFF OPEN tikopia_suu (not signed off): 29 passed; open: rebuilt; not applicable: lock, frozen, levels, record
    PASS scan_shift SCAN PASS: the broken chain was found
    PASS four_state FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS clock_report gated flops 10026 of 10082 (99.4%), registers in the design 10082
    PASS spare_report Spare report: 861 spares, 0 used, 0 broken, 0 failures.
    PASS power_ratio POWER PASS: idle 0.5061 mW, load 19.4090 mW, idle-to-load 2.61% (limit 15%)

make signoff ended without error at 02:23. The signoff line passes because
the run was OPEN only on the pending list's row; the release run below closes rebuilt. The scan shift passed through all
eight chains of the final netlist (``SCAN PASS: 10031 flops in 8 chains, clk
chains 1398 to 1399``), chain 7 holding the 240 hclk flops with error_flag,
and the capture pulse reached the core branch with awake shifted to 0; the
broken netlist failed (chain 6 cut after 1,119 flops, 386 errors). The clock report
gives the core branch's 9,817 registers 2.464 to 3.133 ns (mean 2.685 ns), the
wake branch's 21 2.729 to 2.804 ns and the 244 hclk registers 1.218 to 1.306
ns at the slow corner with the flow's extraction, and the SRAM clocks 0.26 to
0.58 ns ahead of their I/O flops. The spare report found 591 logic spares (51
flops) in 43 clusters, 184 ties and 86 diodes, none used, and the status area
holds three times the need of both fixes of specification 7.6.

``tb/run_lanes.sh`` on the RTL of 40fdc86 passed at LANES 8 and 32 (12.966 and
36.263 Mpixel/s), and ``make mutant-proofs`` proved the three survivors again
(section Checks on the RTL).

Release run
-----------

Commit 66c6d69 adds r4's views (``make handoff``), runs/signoff.csv and the
pictures to b11ef03 and empties the pending list. The release run, ``signoff
run signoff/tikopia_suu.toml --release`` in a clean checkout of 66c6d69 under
the project folder (so that lock applies), whose build folder was r5's,
started at 01:46 beside r4's own checks and ended at 02:13:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 96 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  ir           2 of 2 items passed, 733 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  lvs          10 of 10 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1061 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1209 s
            note: not a full proof: 9 of 32818 compare points rest on 20000 random cycles (u_ahb_registers.settings_snapshot_height[0], u_ahb_registers.settings_snapshot_height[1], u_ahb_registers.settings_snapshot_width[0] and 6 more)
    PASS  gatesim      24 of 24 items passed, 1252 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 68 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 32 passed; not applicable: frozen, levels

Release 1.3 against release 1.4, each from its release run (release_r2_eco,
record 22, and release_r5) unless named:

================================== ================= =================
Figure                             Release 1.3       Release 1.4
================================== ================= =================
Setup, func, slow                  +0.375 ns         +0.194 ns
Hold, fast                         +0.048 ns         +0.051 ns
Recovery, removal                  +4.861, +0.327 ns +4.791, +0.301 ns
Port skew clk, hclk (slow)         0.157, 0.029 ns   0.330, 0.038 ns
Clock-pin slew (typical)           105.0 ps          102.3 ps
Worst slew, slow                   0.455 of 0.595 ns 0.450 of 0.595 ns
Worst capacitance, slow            51.6 of 64 fF     54.2 of 64 fF
IR drop                            0.077%            0.077%
Workload power                     25.03 mW          24.89 mW
Clock power                        10.22 mW          10.01 mW
Cells (sign-off count)             30,662            30,626
Registers                          10,031 (3 spares) 10,031
Spares used                        10                0
Idle to load (own check)           2.65% (r1)        2.61% (r4)
Gated flops (own check)            99.4% (r1)        99.4% (r4)
FRAME_ERROR with rst_n in transfer fails (E11)       passes
================================== ================= =================

Every figure of its report equals that of r4's record run but the bench's
CPU time (47.7 s against 45.2 s, both on a loaded machine; 35.8 s on an idle
one). Release 1.4 is tagged release-1.4 on 66c6d69.

Clock power split
-----------------

``make clock-power-split`` (scripts/clock_power_split.sh, a report, not a
check) reads a final database with its SPEF and the load window's activity
that the power bench writes, at the typical corner, and splits the window's
power by clock-tree level, by unit and by clock gate. Every clock-network cell
must fall in one level, and the instance sums must agree with report_power's
total within 1%; it failed, as it must, on a database with a clock buffer
renamed to a name of no level, on a missing SAIF file and on a SAIF cut short.
Logic cells carry no unit prefix after synthesis, so each is counted in the
units that its outputs reach (shared where they reach several). On run r4
(load window 643 to 997,632 ns of the workload run, 53 s):

::

    CLOCK level  level                                        instances         mW   share
    CLOCK level  port and core-gate buffers                           3     0.0781    0.4%
    CLOCK level  core gate u_core_gate.u_cell                         1     0.0068    0.0%
    CLOCK level  core trunk                                          83     2.8484   14.7%
    CLOCK level  hclk trunk                                           3     0.0131    0.1%
    CLOCK level  SRAM taps                                            7     0.2495    1.3%
    CLOCK level  free-running group buffers                          45     1.0615    5.5%
    CLOCK level  wake branch cells                                   27     0.1876    1.0%
    CLOCK level  group clock gates                                  248     0.4751    2.4%
    CLOCK level  leaf buffers sg13g2_buf_16                        2601     4.2395   21.8%
    CLOCK level  routed repair splits (clock_split_*)                24     0.0463    0.2%
    CLOCK level  routed repair slew buffers (clock_slew_*)           26     0.1052    0.5%
    CLOCK level  balancing delay cells (clock_delay_*)              780     0.7004    3.6%
    CLOCK level  clock network                                     3848    10.0115   51.6%
    CLOCK level  flops                                            10082     6.7190   34.6%
    CLOCK level  logic                                            39066     2.6787   13.8%
    CLOCK level  standard cells                                   52996    19.4091  100.0%
    CLOCK level  SRAM macros, apart                                   7     5.4219

    CLOCK unit  unit                   tree        mW  flops        mW  logic        mW  total mW   SRAM mW
    CLOCK unit  u_ahb_registers          89    0.0462    240    0.0668    431    0.0000    0.1131    0.0000
    CLOCK unit  u_block_winner         1603    1.5971   3553    0.4331  15077    0.0819    2.1121    0.0000
    CLOCK unit  u_census_left           130    0.3151    427    0.3488   1492    0.0620    0.7260    0.9894
    CLOCK unit  u_census_right          136    0.3192    407    0.3621   1423    0.0597    0.7410    0.9892
    CLOCK unit  u_cost_accumulator      677    1.1907   2224    1.6910   6727    0.5444    3.4262    2.9894
    CLOCK unit  u_disparity_search      393    2.3814   1807    2.4210   5430    1.7198    6.5221    0.0000
    CLOCK unit  u_reset_sync              0    0.0000      2    0.0103      1    0.0000    0.0103    0.0000
    CLOCK unit  u_settings_sync          53    0.0746    105    0.1081    141    0.0000    0.1827    0.0000
    CLOCK unit  u_slot_control           90    0.1007    226    0.2062    476    0.0065    0.3134    0.0000
    CLOCK unit  u_stream_input           51    0.1485    140    0.3382    365    0.0272    0.5139    0.0000
    CLOCK unit  u_unwrap                403    0.6384    887    0.4228   5271    0.1143    1.1755    0.4540
    CLOCK unit  u_wake_control            6    0.0291     13    0.0655     52    0.0014    0.0960    0.0000
    CLOCK unit  spares                   53    0.6164     51    0.2451    758    0.0001    0.8616    0.0000
    CLOCK unit  top                       0    0.0000      0    0.0000    264    0.0194    0.0194    0.0000
    CLOCK unit  shared                  164    2.5540      0    0.0000   1157    0.0418    2.5958    0.0000
    CLOCK unit  total                  3848   10.0115  10082    6.7190  39066    2.6787   19.4091    5.4219

    CLOCK gate  u_core_gate.u_cell                                           shared                  9817      234311      234311 100.00%    9.7285
    CLOCK gate  u_disparity_search.u_select_gate.u_cell                      u_disparity_search        75      234311      196800  83.99%    0.5644
    CLOCK gate  u_disparity_search.u_count_gate.u_cell                       u_disparity_search        79      234311      196608  83.91%    0.5061
    CLOCK gate  u_disparity_search.u_cost_gate.u_cell                        u_disparity_search        55      234311      196608  83.91%    0.4982
    CLOCK gate  u_cost_accumulator.u_address_gate.u_cell                     u_cost_accumulator         9      234311       36864  15.73%    0.0143
    ...
    CLOCK gate  249 gates, 9747 group registers, register-weighted open fraction of the group gates 6.16%, window 996.989 us
    CLOCK check PASS: instances add up to 24.8310 mW against report_power's total of 24.8309 mW (0.001%, limit 1%), standard cells 19.4091 mW against its total less Macro of 19.4090 mW

The gate columns are the group's registers, the toggles of the gate's CLK and
GCLK pins in the window, the open fraction and the power of the gate and every
clock cell below it. The full report, one line per gate, is written by the
make target. What it shows, for the work on the tree that follows: in the load
window the clock network draws 10.01 of the 19.41 mW of standard-cell power.
The leaf buffers (2,601 sg13g2_buf_16) draw 4.24 mW and the core trunk 2.85
mW, while the 248 group gates are open 6.16% of the cycles, weighted by their
registers; only the three gates of u_disparity_search's search stage are open
most of the time (84%). The spares' clock cells draw 0.62 mW in the window,
and their 51 flops 0.25 mW, with no function. The same report on release
1.3's base layout (run r3) gave 10.22 mW of clock network, 4.21 mW in leaf
buffers and 3.01 mW in the core trunk.

