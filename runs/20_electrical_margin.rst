.. ===========================================================================
.. 20_electrical_margin.rst    slew and capacitance margin of the repairs
.. ===========================================================================

Slew and capacitance margin
===========================

On run p3 (record 19) the sign-off command failed electrical on one pin,
u_census_right.column_pair[10]$_DFF_P_/Q, at 300.4 fF against 300 fF at the
slow corner, and release 1.2 had passed on the same pin at 300 of 300 fF. This
record finds the cause, adds a margin to every repair of slew and capacitance,
and shows a clean run of the flow with it.

=============== ========== ======================================================
Run             Flow       What it is
=============== ========== ======================================================
ratio           0a7d7f0    p3's final database, each pin's slew and load read
                           with the placement estimate and with the flow's
                           extraction (slow corner)
f1              7ed639e    p1's routed database (record 19), fill stage again
                           with the margin of the routed repair, 4 threads
m1              7ed639e    clean clone, make signoff, 8 threads
=============== ========== ======================================================

Cause
-----

The net is a scan hop. The census flop at (152, 1287) um drives a mux beside
it and the scan input of u_cost_accumulator.read_words[69] at (150, 388) um,
so the chain crosses the west SRAM stack in one 1,020 um wire. The placement
estimate reads 0.18 pF of wire on it at every stage up to routing, and no
repair before routing saw it near the limit. Extracted, it carries 0.30 pF.
The routed repair's stop test (eco_clean) counted only pins over their
limits, and the flow's extraction read 0.2999 pF, so no round ran for it.

Across p3, the pins within 10% of their limit read, extracted, from 0.8 to 1.7
times their placement estimate. The long nets are the highest (the scan hop
1.67, a 1,253 um SRAM clock feed 1.61, the FIFO's output flops about 1.5 at
850 um), while the bulk lies within 20% of its estimate.

Fix
---

Commit 7ed639e sets CAP_MARGIN and SLEW_MARGIN to 20% for every repair_design
before routing (the stock resize step, the placement and pre-tree hooks and
the global-route repair, which had 20% already). The routed repair reads
extracted parasitics, so it takes the long tail. flow/electrical_margin.tcl
lists the pins within ECO_ELECTRICAL_MARGIN_PCT (8%) of their slew or
capacitance limit at the loaded corners, from report_check_types read down
by slack. Such a pin counts as a violation in the stop test, and its net is
split like a violating one when the round's repair_design leaves it. The
round repairs with 20%. The 8% leaves 3% for the step from the flow's
extraction to sign-off's, which agreed to 0.1 fF on p3's pin.

Results
-------

On f1 the first extraction listed six pins within 8%, among them the scan
hop's driver (0.2999 of 0.300 pF), two census flop inputs at 2.412 of 2.507 ns
and an SRAM output at 0.0676 of 0.0640 pF. One round split four nets, and the
next extraction found none within 8%: setup +0.215 ns, hold +0.034 ns.

Run m1 is the flow of 7ed639e from a clean clone. The margin before routing
cost little area (2,161,317 um2 of placed area at global route, p1 2,159,691),
and the routed repair ran three rounds:

::

    ECO round 1 before: setup 0.144 ns, hold -0.006 ns, ... 0 capacitance and 1 fanout violations, 2 pins within 8% of their slew or capacitance limit, 3 clock nets with slow pins.
    ECO round 2 before: setup 0.332 ns, hold 0.042 ns, ... 1 pins within 8% of their slew or capacitance limit, 1 clock nets with slow pins.
    ECO round 4 before: setup 0.377 ns, hold 0.049 ns, ... 0 pins within 8% of their slew or capacitance limit, 0 clock nets with slow pins.

The sign-off command on m1's layout (make signoff in its clone) passed 29
checks and failed only rebuilt, since the committed views are release 1.2's.
Its worst figures at each corner, functional mode (shift is the same):

=========== ============================================== ========= ======== =====
Corner      Worst pin                                      Value     Limit    Share
=========== ============================================== ========= ======== =====
slow slew   u_phase_0 SRAM A_ADDR[1]                       0.455 ns  0.595 ns 76%
slow cap    u_census_right row buffer A_DOUT[53]           51.6 fF   64 fF    81%
typ slew    u_phase_0 SRAM A_ADDR[1]                       0.269 ns  0.476 ns 56%
typ cap     u_census_right row buffer A_DOUT[53]           46.5 fF   64 fF    73%
fast slew   u_phase_0 SRAM A_ADDR[1]                       0.159 ns  0.380 ns 42%
fast cap    u_census_right row buffer A_DOUT[53]           41.5 fF   64 fF    65%
=========== ============================================== ========= ======== =====

============================ ============ ============
Figure                       p3           m1
============================ ============ ============
Setup, func slow (ns)        +0.223       +0.377
Hold, worst corner (ns)      +0.035       +0.049
Worst capacitance, slow      300.4 fF     51.6 fF
                             of 300       of 64
Clock port skew (ns)         0.127        0.156
Cell area (um2)              1,113,600    1,115,029
Power (mW)                   24.93        25.03
Routed repair rounds         1            3
Diodes, name gaps            87, none     84, none
============================ ============ ============

m1's flow took 2 h 42 min to GDS (detailed route 66 min, fill stage 71 min).
scan_shift, four_state, clock_report (gated 99.4%) and spare_report passed
on it. The sign-off command prints one pin for each check, so the flow's own
list stands for the rest: at the end of m1's routed repair no pin lay within
8% of its limit at the slow or fast corner.
