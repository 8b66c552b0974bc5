.. ===========================================================================
.. 22_release_1_3.rst    runs r1, r2 and r3, release 1.3
.. ===========================================================================

Release 1.3
===========

Release 1.3 carries the slew and capacitance margins of record 20 and the
FRAME_ERROR fix of record 21, made on the spares of its own base layout in
the metal and via layers alone. This record gives the two clean runs of one
commit from which it is made, the record and release runs of both
sign-off configurations, and a third clean run r3 of the head.

=============== ========== ======================================================
Run             Commit     What it is
=============== ========== ======================================================
r1, r2          b409776    ``make signoff`` in clean clones, side by side, 8
                           threads each (the fix's sessions too); r1 with
                           SIGNOFF_FLAGS=--record; r2 stopped in
                           scripts/signoff.sh, r1's fix sign-off stopped
rebuilt_r2      30fb736    ``signoff run --only rebuilt`` on r2's views, on each
                           configuration, with r1's views committed
record_r1_eco   5251e88    ``signoff run --record`` on r1's fixed layout, in a
                           clone whose pending list was emptied
release_r2_base 43a8350    ``signoff run --release``, base configuration, on
                           r2's results
release_r2_eco  43a8350    ``signoff run --release``, fix's configuration, on
                           r2's results
r3              1348368    ``make signoff`` in a clean clone, 8 threads, with
                           the power benches' compile jobs limited to 2
=============== ========== ======================================================

Commit b409776 differs from 7ed639e, which built run m1 (record 20), in no
flow input: it adds the fix (eco/, record 21), runs the fix's sessions at 8
threads, where m1e ran them at 4, and lets make signoff pass --record to the
sign-off command. The commits after it add r1's views and figures, the
hand-off layout of handoff/ (the fixed layout's views there, the base
layout's under handoff/base/), pictures and documents, and change no flow
input.

Two clean runs
--------------

Runs r1 and r2 were started within a second of each other in clean clones of
b409776 (09:53 UTC). Each reached the base GDS at 12:52, 2 hours 59 minutes
in, and the fixed layout's GDS at 13:25. The fill stage's routed repair took
the same rounds as m1's (flow extraction, slow and fast corners):

::

    [INFO FLW-0030] ECO round 1 before: setup 0.144 ns, hold -0.006 ns, shift hold -0.006 ns, 0 slew, 0 capacitance and 1 fanout violations, 2 pins within 8% of their slew or capacitance limit, 3 clock nets with slow pins.
    [INFO FLW-0031] ECO round 1: 466 nets to route again.
    ...
    [INFO FLW-0031] ECO round 3: 42 nets to route again.
    [INFO FLW-0030] ECO round 4 before: setup 0.377 ns, hold 0.049 ns, shift hold 0.049 ns, 0 slew, 0 capacitance and 0 fanout violations, 0 pins within 8% of their slew or capacitance limit, 0 clock nets with slow pins.

eco/frame_error.tcl took the same ten spares and the same diode as on m1e
(record 21) and gave the same timing table. At 8 threads its detailed routing
took 1,416 s (connection 858 s, antenna pass 558 s), against 1,820 s at 4
threads on m1e:

::

    [INFO FLW-0098] ECO connection: 21 nets routed in 858 s, 0 violations left.
    [INFO FLW-0102] ECO: spare_20_diode_1 on u_settings_sync.status_pulse, 61.7 um from _34921_/C, one of 1 gates over the rule.
    [INFO FLW-0098] ECO antenna pass 1: 1 nets routed in 558 s, 0 violations left.
    [INFO FLW-0104] ECO result: detailed routing 1416 s, 0 violations, 0 nets over the antenna rule.

scripts/compare_runs.sh on the two runs' base results found every stage
database the same, from 3_3_place_gp to 6_final (DEF, and the order of cells
and nets), and the same final netlist and GDS. On the fixed layouts' results
and views:

::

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

The base layouts' views compared the same way, file by file and the GDS shape
by shape (COMPARE PASS).

The same script on m1's and r2's base results found every stage and the final
netlist and GDS the same, so the figures of record 20 hold for the base
layout of release 1.3.

A loaded machine
----------------

From 13:25 both runs were in scripts/signoff.sh, and the load average rose to
about 70 on 15 cores. The four power benches (two for each run) each build
their Verilator model with 8 compile jobs beside the two sign-off runs, whose
timing, bench and mutant steps start many processes of their own. The base's
bench check took 1,902 s in r1, and its static timing sessions ran for over 75
minutes. r2's make signoff was stopped by a signal to its process group at
14:49, once its layouts and views were written, as s6 and s7 were stopped in
release 1.2: its sign-off runs would have repeated what the release runs on
its results check. While the load was high, the first compare of the base
views stopped without a message when its OpenROAD session for 5_2_route.odb
ended with an empty log and no DEF, and was run again.

Sign-off of r1 and the views
----------------------------

r1's sign-off command on the base configuration, with --record, ended:

::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tikopia_suu (not signed off): 28 passed; open: rebuilt; not applicable: lock, frozen, levels, faults, record

rebuilt was open because r1's checkout held release 1.2's views, as the
pending list said. The figures are m1's: setup +0.377 ns (func, slow), hold
+0.049 ns (func and shift, fast), clk port skew 0.156 ns, clock-pin slew
105.0 ps, IR drop 0.077% (0.92 mV), workload power 25.03 mW (clock 10.22 mW,
SRAMs 5.43 mW), 30,522 logic cells, mutants 96.7% of all and 90% of control.
The base rows of runs/signoff.csv were taken from r1's checkout.

With r1's views committed (commit 30fb736), ``signoff run --only rebuilt`` in
a clone whose build folder is r2's passed 4 of 4 items on each configuration
and failed only on the pending list's rebuilt rows, under which nothing failed
any more; the rows were then removed.

A record run of the fix's configuration on r1's results was started at 15:02
in a clean clone of commit 5251e88 whose pending list was emptied (the list's
row for the fix's record would otherwise fail as a row under which nothing
fails). r1's own sign-off run of the fix, which began after its base run at
15:19, was then stopped by a signal to its processes, to leave the machine to
the record run. The record run ended:

::

    PASS  faults       2 of 2 items passed, 133 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tikopia_suu_eco: 31 passed; not applicable: lock, levels, record

Its frozen check passed 12 of 12 items against r1's base: no cell added,
removed, moved or resized, 573 nets rerouted (goals 7 of 7). Setup +0.375 ns
(func, slow), hold +0.048 ns (fast), clk port skew 0.157 ns, clock-pin slew
105.0 ps, IR drop 0.077%, workload power 25.03 mW, 30,662 logic cells, lines
99.8% and branches 98.8% covered. Its rows were added to runs/signoff.csv
beside r1's base rows (commit 18bec14), and the pending list was emptied.

Own checks
----------

r1's scripts/signoff.sh gave:

::

    PASS views PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS views_eco PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS signoff SIGNOFF OPEN tikopia_suu (not signed off): 28 passed; open: rebuilt; not applicable: lock, frozen, levels, faults, record
    FAIL signoff_eco         note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS scan_shift SCAN PASS: the broken chain was found
    PASS four_state FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS clock_report gated flops 10025 of 10081 (99.4%), registers in the design 10081
    PASS spare_report Spare report: 899 spares, 0 used, 0 broken, 0 failures.
    PASS scan_shift_eco SCAN PASS: the broken chain was found
    PASS four_state_eco FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS power_ratio_eco POWER PASS: idle 0.5177 mW, load 19.5560 mW, idle-to-load 2.65% (limit 15%)
    PASS clock_report_eco gated flops 10025 of 10081 (99.4%), registers in the design 10081
    PASS power_ratio POWER PASS: idle 0.5174 mW, load 19.5550 mW, idle-to-load 2.65% (limit 15%)
    PASS spare_report_eco Spare report: 899 spares, 10 used, 0 broken, 0 failures.

The FAIL line is the stopped run. The script then failed on its count of
lines as well, since it expected 16 where it runs 14 checks; the count is now
14 (scripts/signoff.sh), and no run has yet passed the script as a whole.

Release runs
------------

``signoff run --release`` on both configurations, in a clean checkout of
commit 43a8350 whose build folder was r2's, ran side by side from 16:07 and
ended at 16:43 (base) and 16:46 (fix), with a clean run r3 of the flow
beside them. Both ended SIGNOFF PASS, so release 1.3 is commit 43a8350 (tag
release-1.3). The base configuration (release_r2_base):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 224 s
    PASS  slack        42 of 42 items passed, 230 s
    PASS  lvs          10 of 10 items passed, 1663 s
    PASS  rtl          7 of 7 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

The fix's configuration (release_r2_eco):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 175 s
    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        42 of 42 items passed, 290 s
    PASS  frozen       12 of 12 items passed, 462 s
    PASS  lvs          10 of 10 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2147 s
    PASS  gatesim      24 of 24 items passed, 2154 s
    PASS  rtl          7 of 7 items passed, 2182 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 573, with no bound
    PASS  faults       2 of 2 items passed, 136 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu_eco: 33 passed; not applicable: levels

Figures of the two release runs (the worst slew is at an SRAM's A_ADDR pin,
the worst capacitance at an SRAM's A_DOUT pin, on both layouts):

=========================== ================= =================
Figure                      Base              Fixed
=========================== ================= =================
Setup, func, slow           +0.377 ns         +0.375 ns
Setup, typical and fast     +1.927, +2.690 ns +1.928, +2.691 ns
Hold, fast                  +0.049 ns         +0.048 ns
Recovery, removal           +4.863, +0.326 ns +4.861, +0.327 ns
Worst slew, slow            0.455 of 0.595 ns 0.455 of 0.595 ns
Worst capacitance, slow     51.6 of 64 fF     51.6 of 64 fF
Port skew clk, hclk, slow   0.156, 0.028 ns   0.157, 0.029 ns
Clock-pin slew, typical     105.0 ps          105.0 ps
IR drop                     0.077%            0.077%
Workload power, typical     25.03 mW          25.03 mW
rtl points on random cycles 9 of 32,809       9 of 32,818
Cells (sign-off count)      30,522            30,662
=========================== ================= =================

The frozen check held the fixed layout to the base's final database of the
same build, r2's (the [frozen] start): ports, clock tree, placement, base
layers, pins, pin order, outline, and the contact, TopVia1, TopMetal1, TopVia2 and TopMetal2 layers without a
change; the goals gave 0 cells added, removed, moved and resized. The faults
item caught both cases: the fault without the fix failed the bench's
error_wrap and error_first_capture runs. The kit's extra DRC rules were not
run (a release of over 10,000 cells), and density was not checked.

Run r3
------

Run r3 is ``make signoff`` in a clean clone of commit 1348368 (release 1.3
with the power benches' compile jobs limited to 2 each, POWER_JOBS), at 8
threads, started at 16:09 beside the release runs and, from 17:21 to 17:39,
a CI trial. The flow built the base and fixed layouts by 19:21 (3 h 11 min),
the two sign-off runs took 24 and 25 minutes, and the power benches, whose
models now compiled in 46 minutes each (2,775 s wall, 182 s CPU for
Verilator itself), ended the script at 20:43. The routed repair's rounds gave
the same figures as r1's to the picosecond (round 4 before: setup 0.377 ns,
hold 0.049 ns). Its summary (build/logs/signoff_summary.txt), the first run
of scripts/signoff.sh that passed as a whole, and make exited without error:

::

    PASS views PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS views_eco PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS signoff SIGNOFF PASS tikopia_suu: 30 passed; not applicable: lock, frozen, levels, faults
    PASS signoff_eco SIGNOFF PASS tikopia_suu_eco: 32 passed; not applicable: lock, levels
    PASS scan_shift SCAN PASS: the broken chain was found
    PASS four_state FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS clock_report gated flops 10025 of 10081 (99.4%), registers in the design 10081
    PASS spare_report Spare report: 899 spares, 0 used, 0 broken, 0 failures.
    PASS scan_shift_eco SCAN PASS: the broken chain was found
    PASS four_state_eco FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS clock_report_eco gated flops 10025 of 10081 (99.4%), registers in the design 10081
    PASS spare_report_eco Spare report: 899 spares, 10 used, 0 broken, 0 failures.
    PASS power_ratio_eco POWER PASS: idle 0.5177 mW, load 19.5560 mW, idle-to-load 2.65% (limit 15%)
    PASS power_ratio POWER PASS: idle 0.5174 mW, load 19.5550 mW, idle-to-load 2.65% (limit 15%)

Both sign-off runs passed rebuilt (r3's views against r1's committed ones)
and record (against r1's figures in runs/signoff.csv); lock was not
applicable in a clone with no lock to compare with. ``scripts/compare_runs.sh``
found r3 the same as r1 at every stage of the base, in the final netlists
and GDS, shape by shape, of both layouts, and in every view of both (SPEF
but for the date of extraction). So three clean runs, r1, r2 and r3, build
release 1.3's layouts identically.

With one run on the machine, the load average stayed near 19 while the
sign-off command ran its benches beside the two model compiles. The compile
now takes 46 minutes against about 15 at 8 jobs, and the power benches ended
the script 16 minutes after the last other check; two runs side by
side have not been tried with the setting.
