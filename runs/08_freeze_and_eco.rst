.. ===========================================================================
.. 08_freeze_and_eco.rst    RTL freeze, full flow and routed-database repair
.. ===========================================================================

RTL freeze and routed-database repair
=====================================

Record 07 called for one RTL change. The FIFO's pointers, counts and output
register moved from their clock gates to the free clock (rtl/depth_fifo.v),
because m_depth_tready reaches their enables and the gate's enable check, early
in the tree, missed by 0.95 ns. The bench passed its twelve runs and the
four-state run passed. That is the last RTL change: the RTL is frozen at commit
001d714.

The full flow of commit 001d714 (run full2, 8 to 10 threads, 60 minutes to
GDS) kept the outline (core 2,486.40 x 1,648.08 um, die 2,506.56 x
1,670.76 um, 45.81% starting utilization, 30,543 logic cells, 10,018 flops).
Placement met setup at +0.073 ns, the tree stage at +0.017 ns with 522 hold
buffers, and global routing at +0.078 ns with 58 more.

Repair of the routed database
-----------------------------

flow/eco.tcl runs in the fill stage. It extracts the routed database in a
session of its own (flow/eco_extract.tcl), with capacitance scaled by 1.12 at
slow and 0.88 at fast as sign-off scales the flow's nominal rules, repairs
slew, capacitance, setup and hold, and routes every net whose pins changed.
Extraction in the same session left diagonal wires that stopped the router:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.595, 202.55) end=(25.44, 203.28), layer Metal2 on net net387

The repair sees the nets it changes without parasitics, and each round's
rerouted nets came out slower than it expected. The rounds were run as listed
below, the first in run full2 and the others by hand on the result of the one
before (runs eco2 and eco3). The committed flow runs the same three rounds in
one stage (ECO_SETUP_MARGINS_NS = 0.05 0.05 0.40); that sequence has not yet
been run from a clean checkout.

===== ============ ============ ============ ======== ============ ========
Round Setup margin Setup before After repair Nets     Setup routed Hold
                   (ns)         (estimated)  rerouted              routed
===== ============ ============ ============ ======== ============ ========
1     0.05         -0.883       +0.019       695      -0.387       +0.009
2     0.05         -0.387       +0.077       622      -0.281       +0.047
3     0.40         -0.281       +0.271       76       +0.290       +0.048
===== ============ ============ ============ ======== ============ ========

Slack is the flow's, at the worst of slow and fast, from its own extraction.

Sign-off of the result
----------------------

`signoff run ... -D results=build/runs/eco3/... --only function,logic,timing,layout`
ran on the result of round 3 (run signoff_eco3). The decks were left out for
time.

============ ======= ===============================================================
Check        Verdict Finding
============ ======= ===============================================================
slack        PASS    setup +0.355 ns (func, slow), hold +0.048 ns (func, fast), both
                     modes at slow, typical and fast
structure    PASS    the listed constant outputs and unread inputs
electrical   FAIL    9 pins over the slew limit (worst 3.64 ns against 2.507 at slow),
                     13 over capacitance (343 fF against 300, A_DOUT 73 fF against 64)
clocks       FAIL    clock-pin slew 222 ps against 150 at typical on 2 pins
others       PASS    design, size, bench, equiv, crossings, coverage, placement,
                     parasitics, corners, antenna, grid, macros, constrained,
                     exceptions, sdc, routing, power (27.6 mW), ir (0.07%),
                     mutants, rtl, gatesim (24 items)
============ ======= ===============================================================

The own scripts on the same netlist: scan_shift.sh passed (10,018 flops, clk
chains 1,396 to 1,397), scan_shift.sh --broken found the broken chain (chain 5
mismatched from cycle 1,146), four_state.sh passed, and clock_report.tcl with
the flow's extracted parasitics gave the figures below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
clk insertion, slow                 2.01 to 2.60 ns, mean 2.27 ns
hclk insertion, slow                1.07 to 1.19 ns, mean 1.11 ns
SRAM clocks ahead of I/O flops      0.38 to 0.50 ns
Flops behind clock gates            9,745 of 10,018 (97.3%)
=================================== ==========================================

The idle power ratio was not measured again on this netlist. Its cause
(section 8.3 of the specification) is in the tree above the gates, which the
repair does not change.
