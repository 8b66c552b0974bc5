.. ===========================================================================
.. 15_rtl_proof_and_release_run.rst    rtl check, run clean5 and release 1.0
.. ===========================================================================

RTL proof, run clean5 and release 1.0
=====================================

This record covers the cause of the rtl miss of run clean4 (record 13), the
one-term RTL change that mends it, the clean run clean5 that followed, and the
release run of release 1.0 on clean5's results.

The rtl check of run clean4
---------------------------

The sign-off command's rtl check failed on run clean4 (record 13) and had
passed on run clean_a777694. The check was repeated on netlists of other
commits, each synthesized by the flow of commit d732bb8 and compared with its
own RTL, with ``--only rtl`` and the synthesized netlist as the final one. A
trial takes about 25 seconds of synthesis and 5 to 8 minutes of proof.

=========== =============================================== ======= ==========================
Trial       RTL                                             Result  Registers not proved
=========== =============================================== ======= ==========================
synth4      clean4's own synthesis (commit 943c687)         fail    2,341 of 10,016
e3          a777694, before the core clock gate             pass    none
e2          d732bb8, core gate enable tied to 1             fail    2,341 of 10,016
h1          d732bb8, no core gate, TREADY not gated         fail    742 of 10,002
h2          d732bb8, TREADY not gated                       fail    2,336 of 10,008
h3          d732bb8, no core gate                           fail    2,340 of 10,005
h5          d732bb8, right census code_go out of core_busy  pass    none
h6          d732bb8, left census code_go out of core_busy   fail    2,336 of 10,016
=========== =============================================== ======= ==========================

Trial synth4 placed the fault before the layout: the netlist that synthesis
wrote already failed, with the same points as the final one. Trials e2, h1,
h2 and h3 took the gate and the TREADY gating away in turn and all failed, so
neither was the cause. Every failing trial listed the same RTL registers
without a partner, among them ``u_census_left.form_go``,
``u_census_left.ram_enable`` and ``u_census_left.shift_go``. The two census
units take the same slot strobes, so their control chains are equal from the
first clock edge, and synthesis merges them into the right unit's flops. Until
the core clock gate, nothing outside the units read the right unit's
``code_go`` but an assertion. core_busy then took both units' strobes. The
check gives RTL registers without a partner free start values, so the RTL's
core_busy could differ from the netlist's in the first cycle, and through
awake and the core gate so could every core flop's clock enable. That explains
the lane_select registers, whose gate enables depend on it. Trials h5 and h6
confirmed it: without the right unit's strobe the check passes, and with the
right unit's strobe alone it fails.

Commit 7fbb9dd takes the right unit's strobe out of core_busy. The value of
core_busy is unchanged, since the two strobes are equal, and the top-level
assertion that they are equal stays. Run clean5's synthesized netlist then
passed the check (7 of 7 items, 467 s), with 9 of 32,809 compare points
resting on 20,000 random cycles.

Run clean5
----------

Run clean5 is a clean clone of commit 7fbb9dd. ``make gds`` ran to GDS on 8
threads, and the clone was then brought to commit 45c413f, which changes the
bench, the mutant proofs and the specification but no flow input, before
``make signoff``. Placement and the tree came out as on clean4, to the
picosecond, since the one-term change moved almost nothing in synthesis.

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
Routed, before ECO round 1      -1.311   -0.279   -0.099
Routed, before ECO round 2      -0.295   +0.030   +0.041
Routed, before ECO round 3      -0.024   +0.050   +0.050
Routed, final (round 4 clean)   +0.249   +0.050   +0.050
=============================== ======== ======== ======== ========= =========

The routed repair again started far below the global-route figure (-1.311 ns
against +0.205 ns), with 78 slew and 17 capacitance violations, and needed
three rounds. Record 14 traces this step to the global-route wire values; its
fix came after this run and is not in it.

``make gds`` took 3 hours 2 minutes, beside other runs: synthesis and
floorplan 1 minute, placement 6, clock tree 5, global route 16, detailed route
about 30, routed repair 93 and the final report 4.

Sign-off
--------

``make signoff`` in the clone wrote the views and ran the whole command. It
passed 28 checks and failed rebuilt, because the clone held clean4's committed
views, and record, because setup slack had moved from +0.072 to +0.249 ns
(more than the 2% band). The views of clean5 were then committed (commit
39a7563), with the rtl row taken off signoff/pending, and a first release
run was made in a clean checkout of that commit on clean5's results, with the
lock of the specification present:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1806 s
        note: not a full proof: 9 of 32809 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1750 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  record       20 of 21 items passed, 0 s
        fail setup_slack_ns: 0.24879, recorded as 0.07226 (within 0.17)
    SIGNOFF FAIL tikopia_suu (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The record had to be renewed. Run record_clean5, the whole command with
``--record`` in the same checkout, gave SIGNOFF PASS with 30 checks (record
not compared while it writes) and wrote
runs/signoff.csv, which was committed as 5599b8d, the commit of release 1.0.
The release run release_clean5 in that checkout then gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1116 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tikopia_suu: 31 passed; not applicable: frozen, levels, faults

It took 19 minutes. Its figures equal those of the first release run, but for
the bench's CPU time (37.3 s against 33.4 s).

The main figures of the release run release_clean5 are listed below.

================================ ===============================================
Check                            Run clean5 (release run)
================================ ===============================================
Setup, func, slow / typ / fast   +0.249 / +1.834 / +2.673 ns
Hold, func, slow / typ / fast    +0.083 / +0.077 / +0.050 ns
Shift, setup / hold worst        +26.12 / +0.050 ns
Recovery / removal, func         +5.107 / +0.276 ns
Port skew, clk / hclk (slow)     0.368 ns (u_wake_control.awake) / 0.050 ns
Clock-pin slew, typical          92.7 ps
Electrical                       no pin over; worst capacitance 298.4 of 300 fF
Antenna                          no net
DRC (main rules), LVS            pass, pass
rtl, equiv                       pass (7 of 7), pass (6 of 6)
Power, workload (typical)        23.09 mW, of it clock 8.63 mW, SRAMs 5.43 mW
Static IR drop                   0.080% VDD, 0.069% VSS
Coverage, lines / branches       99.81% / 98.74%
Mutants, all / control           29 of 30 / 18 of 20
Gate-level bench                 24 of 24
Bench CPU                        37.3 s
================================ ===============================================

The own checks of ``make signoff`` on the same database all passed: the views
were written and read without a warning in fresh sessions, scan_shift passed
(10,028 flops in 8 chains, clk chains of 1,398 and 1,399, with awake shifted to
0 and a capture pulse through the core gate) and failed on the broken netlist,
as a separate run of ``--broken-gate`` failed on the broken core gate,
four_state passed, and the clock report gave 9,976 of 10,028 flops behind a
gate (99.5%) and the SRAM clocks 0.35 to 0.55 ns ahead of their I/O flops.

::

    POWER load standard_cell_mw 17.6084 total_mw 23.0303 sram_mw 5.4219
    POWER idle standard_cell_mw 0.5055 total_mw 0.5133 sram_mw 0.0078
    POWER PASS: idle 0.5055 mW, load 17.6084 mW, idle-to-load 2.87% (limit 15%)

On the RTL of this run, ``make mutant-proofs`` proved the three surviving
mutants equivalent again and reported the seeded one as differing, after two
fixes to the proof's own files: the reset lemma had not read wake_control.v,
and the mutant changes block_winner's new busy output only in reset, where
its one reader, wake_control, is held by the same core reset, so busy is now
compared outside reset only. ``tb/run_lanes.sh`` passed at LANES 8 and 32.

What was not run
----------------

The kit's extra DRC rules were left out, as the command leaves them out at a
release of a block of over 10,000 cells. The global-route fix of record 14 came
after this run and was not used in it.
