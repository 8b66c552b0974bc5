.. ===========================================================================
.. 07_first_full_signoff.rst    first routed database and full sign-off
.. ===========================================================================

First routed database and full sign-off
=======================================

The clock tree of run cts8 (record 06, design and flow of commit 4b6d3b6) was
taken through global and detailed routing, fill and GDS on 12 threads, and
`signoff run signoff/tikopia_suu.toml` ran on the result with the
configuration of commit a7ba725. The project's own scripts ran on the same
netlist. Global routing had no overflow and set up at +0.023 ns with 56 hold
buffers. Detailed routing ended with no violation after 15 minutes.

The sign-off verdicts are listed below. The decks were still running when
this record was first written. lvs passed later in the same run (10 of 10
items, 943 s). drc, with the kit's extra rules, had not ended when the run
was stopped, after more than 2.5 hours of CPU time on one core; it has no
verdict on this database.

============ ======= ===============================================================
Check        Verdict Finding
============ ======= ===============================================================
structure    FAIL    11 constant outputs and 8 unread inputs not listed under [[allow]]
electrical   FAIL    83 pins over the slew limit (worst 4.52 ns), 18 over capacitance,
                     8 clock nets with 11 to 32 loads against the fanout limit of 8
slack        FAIL    setup -0.958 ns at slow (37 endpoints), hold -0.145 ns at slow,
                     -0.092 at typical and -0.072 at fast on SRAM A_DIN, -0.003 ns in shift
clocks       FAIL    clock-pin slew 210 ps against 150 at typical on 6 pins
lvs          PASS    10 of 10 items
power, ir    PASS    static drop within the limits, activity from the workload run
gatesim      PASS    48 runs on the final netlist (12 runs, 4 starts)
others       PASS    design, size, bench, equiv, crossings, placement, antenna, grid,
                     parasitics, corners, coverage, macros, exceptions, constrained,
                     sdc, routing, mutants, rtl
============ ======= ===============================================================

Two of the setup misses told the cause. The first is a logic path whose
routed wires came out longer than at global routing. The second ends on a
clock gate's enable:

::

    Endpoint: u_unwrap.u_depth_fifo.u_control_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
        4.2500    6.6573 v input external delay
        0.6434    7.4659 v hold16798/X (sg13g2_dlygate4sd3_1)
        1.8084    9.5973 v _38088_/Y (sg13g2_nand4_1)
        0.0247    9.9017 ^ u_unwrap.u_depth_fifo.u_control_gate.u_cell/CLK
                 -0.9523   slack (VIOLATED)

m_depth_tready reaches the enable of the FIFO's control gate, and the gate's
clock pin arrives 1.3 ns before the register mean that the port budget counts
from. The RTL change of record 08 moves those registers to the free clock. The
other misses were left by routing and are what the routed-database repair of
record 08 is for.

The project's own scripts on this netlist:

============================ ======= ==========================================
Script                       Verdict Figure
============================ ======= ==========================================
scan_shift.sh                PASS    10,018 flops in 8 chains, clk chains 1,396
                                     to 1,397
scan_shift.sh --broken       PASS    on the placed netlist: chain 6 read 60 flops
four_state.sh (netlist)      PASS    no unknown control output in 200 cycles
power_ratio.sh               FAIL    idle 9.88 mW, load 21.20 mW, 46.6%
============================ ======= ==========================================

The four-state run on the RTL had failed before the routing: m_depth_tuser and
m_depth_tlast were unknown after reset, since the output register had no reset.
Commit 4b6d3b6 resets them. The power split of the idle window is given in the
specification, section 8.3.
