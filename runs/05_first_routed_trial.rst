.. ===========================================================================
.. 05_first_routed_trial.rst    stock clock tree, routing and GDS trial
.. ===========================================================================

First routed trial
==================

The placed database of record 04 (commit ef22168, flow of c343ca4) was taken
through the flow's own clock tree, global and detailed routing, fill and GDS
on 6 to 8 threads, to learn what the next stages need. The clock tree is the
stock one with the project's post-tree hook, scan chains are not stitched, and
the sign-off command was not run on the result. The figures are the flow's
own reports.

The stages and their figures are listed below. Slack is at the slow corner for
setup and the fast corner for hold.

==================== ========= ========= ========= ========= ============= =========
Stage                WNS (ns)  TNS (ns)  Hold (ns) Overflow  Router DRC    Time
==================== ========= ========= ========= ========= ============= =========
Clock tree           -0.17     -1.67     repaired  n/a       n/a           1.7 min
Global route         -2.25     -25.75    repaired  0         n/a           7.0 min
Detailed route       n/a       n/a       n/a       n/a       0             25.0 min
Final, extracted     -2.84     -36.97    0.00      n/a       0, antenna 0  4.0 min
==================== ========= ========= ========= ========= ============= =========

The hook's hold repair after the tree inserted 1,015 hold buffers (633
endpoints), and global routing's repair 119 more (135 endpoints). Design area
grew from 1.975 mm2 after placement to 2.144 mm2 (52% of the core).

The setup misses come from the stock tree, not from the logic. Every failing
path starts at a register behind one clock gate and ends behind another, and
the tree builder balanced gated branches against free ones with chains of
delay buffers:

::

    finish report_clock_skew
    Clock clk
       3.15 source latency u_cost_accumulator.step[4]$_DFF_PN0_/CLK ^
      -1.57 target latency u_cost_accumulator.u_capture_gate.u_cell/CLK ^
       1.84 setup skew

    u_cost_accumulator.g_control[4].mask -> final_sums[460]   -2.84 (slow)

The next run needs a designed tree: clock gates driven from an early trunk,
each gate's register group balanced below it, and the SRAM clocks taken about
0.5 ns ahead of their I/O flops as the specification plans. Routing itself
closed with no DRC marker and no antenna violation on Metal2 to Metal5.
