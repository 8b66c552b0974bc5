.. ===========================================================================
.. 24_clean_runs_and_bars.rst    runs r6 and r7, the gated-flop bar, the size bar
.. ===========================================================================

Clean runs of the head and two bars
===================================

Release 1.4's layout was built by runs r4 and r5, which make resumed at the
detailed-route stage after the diode prune fix (record 23). This record gives
two runs of the head from empty build folders, which build that layout again,
the gated-flop bar that scripts/clock_report.tcl now holds, and the planned
size that the locked limits now give.

=============== ========== ======================================================
Run             Commit     What it is
=============== ========== ======================================================
r6, r7          f9425d2    ``make signoff`` in clean clones with empty build
                           folders, side by side, 8 threads each, started
                           together at 08:50 UTC
lock_size       f9425d2    ``signoff run signoff/tikopia_suu.toml --only
                           lock,size`` in the working checkout on r6's
                           synthesized netlist
clock_bar       f9425d2    ``make clock-report CLOCK_GATED_MIN=99.5`` on r7's
                           final database, a bar above the measured share
release_r6      fc67dc3    ``signoff run signoff/tikopia_suu.toml --release``
                           in a clean checkout under the project folder, on
                           r6's results
=============== ========== ======================================================

Commit f9425d2 differs from release 1.4 (66c6d69) in documents and records,
in scripts/clock_report.tcl and its make target (the bar below) and in the
limits file's planned size. No input of the flow's stages changed: flow/,
constraints/, rtl/ and the flow's configuration are release 1.4's. Commit
fc67dc3 changes documents and a comment in flow/scan_stitch.tcl.

Two clean runs
--------------

Both runs passed each stage at the same minute: synthesis 08:51, placement
09:00, clock tree 09:05, global route 09:12, detailed route 10:19, routed
repair and fill 11:22, final 11:23. Global routing ended with no overflow
and, after its repair, setup +0.299 ns and hold +0.050 ns (func, global-route
parasitics), as in r4. The detailed-route stage's diode prune took the two
diode-only nets off whole, as commit b11ef03 does:

::

    [INFO FLW-0056] Diode prune: net18546 drove only its 4 diodes; they, the net and its buffer fanout18557 (sg13g2_buf_1) are taken off, and net11863 is routed again.
    [INFO FLW-0056] Diode prune: net18548 drove only its 4 diodes; they, the net and its buffer fanout18559 (sg13g2_buf_1) are taken off, and net11860 is routed again.
    [INFO FLW-0050] Diode prune, detailed route: 99 diodes taken off 32 of 33 nets.

The routed repair read the same rounds as r4 and r5 (record 23): round 1
from setup -0.065 ns and hold -0.010 ns, round 2 from +0.117 ns, result setup
+0.194 ns, hold +0.051 ns and 0 nets over the antenna rule.

scripts/compare_runs.sh on r6 and r7 found every stage database from
3_3_place_gp to 6_final the same (DEF, and the order of cells and nets), the
same final netlist and GDS, and the same views, and ended ``COMPARE PASS:
the two runs are the same``.

Against release 1.4: r6's LEF and its three Liberty views are byte for byte
the committed ones under handoff/ (run r4's), and its hand-off netlist has
the SHA-256 that release 1.4's views.txt gives (e6ee1f66...). The GDS and
SPEF hashes of views.txt differ, since those files carry the run's dates;
r4's GDS is not kept, so no shape comparison with it was made. The sign-off
command's record check compared r6's figures with runs/signoff.csv, which
holds r4's, and passed 21 of 21.

Sign-off of r6 and r7
---------------------

Both sign-off runs ended the same:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  rtl          7 of 7 items passed, 2423 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 146 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: lock, frozen, levels

lock is not applicable in a clone outside the project folder, where the
locked copy cannot be compared; release_r6 below runs it. Figures of r6:
setup +0.194 ns, hold +0.051 ns, power 24.888 mW, 32,520 synthesized cells,
bench 12.966 Mpixel/s: release 1.4's.

Own checks of r6 and r7
-----------------------

scripts/signoff.sh (build/logs/signoff_summary.txt), the same in both:

::

    PASS views PASS fast: views read: tikopia_suu.lef, tikopia_suu_fast.lib
    PASS signoff SIGNOFF PASS tikopia_suu: 31 passed; not applicable: lock, frozen, levels
    PASS scan_shift SCAN PASS: the broken chain was found
    PASS four_state FOUR-STATE PASS: no unknown control output in 200 cycles after reset
    PASS clock_report gated-flop share 99.44% against a bar of 90%: PASS
    PASS spare_report Spare report: 861 spares, 0 used, 0 broken, 0 failures.
    PASS power_ratio POWER PASS: idle 0.5061 mW, load 19.4090 mW, idle-to-load 2.61% (limit 15%)

Both make signoff ended with exit status 0, r7 at 13:03 and r6 at 13:04 UTC,
4 hours 13 minutes after their start (flow to the final database 2 hours
33 minutes). The two power benches (the sign-off command's and
scripts/power_ratio.sh, 4 compile jobs each) ran in both runs side by side.

The floorplan and scan check (make floorplan-check) passed on r7's placed
database: chains of 1,398, 1,399, 1,399, 1,398, 1,399, 1,399, 1,399 and 240
flops, 10,031 scan flops and no plain flop.

The gated-flop bar
------------------

scripts/clock_report.tcl counted the gated flops but failed only on missing
arrivals or a register count that differed from the design's, so a netlist
with too few flops behind clock gates passed. It now fails when
100 x gated / flops is under CLOCK_GATED_MIN, which the make target sets to
90 (requirement 7), and fails when the bar is not set. With the bar at 99.5,
above r7's share (run clock_bar):

::

    gated flops 10026 of 10082 (99.4%), registers in the design 10082
    gated-flop share 99.44% against a bar of 99.5%: FAIL
    Error: clock_report.tcl, 138 clock_report: gated-flop share 99.44% is under the bar of 99.5%
    make: *** [Makefile:105: clock-report] Error 2

At the bar of 90 the same database passes, as in r6's and r7's make signoff.

The planned size
----------------

The locked limits file now plans 31,000 cells, so the size check lets the
synthesized netlist hold 46,500 (1.5 times). The copy in signoff/ was made
again from the locked file. Run lock_size:

::

    PASS  lock         2 of 2 items passed, 0 s
            pass files: 0 of 1 locked files are missing or changed
            pass limits: 0 locked limits files of this name are not included
    PASS  size         2 of 2 items passed, 6 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 30626 cells (at most 46500), buffers and ties aside; 31000 planned
    figures: synth_cells=32520 logic_cells=30626 registers=10031

Release run
-----------

release_r6, ``signoff run signoff/tikopia_suu.toml --release`` in a clean
checkout of fc67dc3 under the project folder (so that lock applies), whose
build folder was r6's, ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  gatesim      24 of 24 items passed, 1516 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  faults       2 of 2 items passed, 135 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 32 passed; not applicable: frozen, levels

Its figures are those of release 1.4's release run (release_r5, record 23):
setup +0.194 ns (func, slow; typical +1.948, fast +2.695), hold +0.051 ns,
recovery +4.791 ns, removal +0.301 ns, port skew clk 0.330 ns and hclk
0.038 ns (slow), worst slew 0.450 of 0.595 ns and worst capacitance 54.2 of
64 fF (slow), IR drop 0.077% (VSS) and 0.066% (VDD), workload power 24.89 mW
(SRAM part an estimate from the kit's views), 30,626 cells and 10,031
registers. The bench's runs took 45 s of CPU in all, over the command's guide
of 40 s, on a machine that also ran the two power benches and a CI trial.

A CI trial of fc67dc3 in a clean clone with an empty HOME, beside
release_r6 and the power benches, passed in 1,434 s.
