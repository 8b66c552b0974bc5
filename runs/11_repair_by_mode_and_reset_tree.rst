.. ===========================================================================
.. 11_repair_by_mode_and_reset_tree.rst    reset trees, repair by mode
.. ===========================================================================

Reset trees, repair by mode and repair at global route
======================================================

Run clean_a777694 (record 10) signed off, but its flow left three weaknesses
that other inputs can turn into misses. The core reset net was buffered by
the resizer as chains of sg13g2_buf_1, which the routed-database repair
buffered again on run r10 (-1.234 ns of recovery slack). The flow timed
scan_en at the functional period, which is neither sign-off mode. The routed
repair took 71 of the 124 minutes and started 0.525 ns short of setup. This
record changes the reset nets, the repair after placement, after the tree, at
global route and on the routed database, and compares the stages of
clean_a777694 with run p2.

Reset trees
-----------

On the tree database of clean_a777694 the worst recovery path ran through the
scan_mode mux and six sg13g2_buf_1 (slow corner, placement estimate, func):

::

     Fanout  Cap    Slew   Delay   Time
          3  0.156  0.987  0.871   4.478 ^ _35193_/X (sg13g2_mux2_1)
          5  0.270  1.697  1.535   6.014 ^ fanout13218/X (sg13g2_buf_1)
          8  0.174  1.101  1.154   7.167 ^ fanout13205/X (sg13g2_buf_1)
    ...
                                   1.664   slack (MET)

flow/reset_tree.tcl now runs first in the placement hook. It takes every load
behind the buffers on the core reset net (the output of u_reset_sync's
scan_mode mux) and on hresetn (behind its port buffer), removes those
buffers, and builds a tree from the loads up. The loads are split in halves
across the longer side of their box until a part holds at most 8 loads
(RESET_TREE_FANOUT) within 250 um of half perimeter (RESET_TREE_REACH_UM),
each level above may be twice as wide, and an sg13g2_buf_16 beside the driver
feeds the top level. Each buffer then grows from sg13g2_buf_2 while a load
sees more than 0.30 ns at the slow corner (RESET_TREE_SLEW_NS). The trees'
nets are held dont_touch while each hook repairs (flow/reset_nets.tcl), so
that the repairs can size their buffers but never buffer them again. On p2,
after global route, all 234 tree nets were still driven by the tree's own
buffers (221 sg13g2_buf_2, 6 _4, 4 _8 and 3 _16), with no other buffer on
them.

On run p2 the core tree has 625 loads and 197 buffers in five levels (147,
38, 9 and 2, and the root), in place of 108 sg13g2_buf_1, and the bus tree has
183 loads and 37 buffers in three. Sizing stopped after six rounds at a worst
load slew of 0.498 ns, at the loads of the core root, whose wires cross the
die. The same path after the tree:

::

     Fanout  Cap    Slew   Delay   Time
          1  0.020  0.164  0.266   3.880 ^ _35193_/X (sg13g2_mux2_1)
          2  0.246  0.060  0.189   4.069 ^ reset_tree_core_root/X (sg13g2_buf_16)
          4  0.266  0.221  0.664   4.732 ^ reset_tree_core_4_1/X (sg13g2_buf_8)
          4  0.146  0.243  0.482   5.214 ^ reset_tree_core_3_1/X (sg13g2_buf_4)
          5  0.115  0.196  0.443   5.658 ^ reset_tree_core_2_2/X (sg13g2_buf_4)
          5  0.061  0.201  0.330   5.987 ^ reset_tree_core_1_3/X (sg13g2_buf_2)
                                   4.930   slack (MET)

Removal is set by hresetn at the fast corner, +0.310 ns against +0.272 ns
before, through the port buffer and two tree levels.

Repair by mode
--------------

flow/modes.tcl reads constraints/func.sdc or constraints/shift.sdc over the
session's constraints and propagates the clocks again once the tree is built.
OpenSTA has no command that clears an SDC, so the test controls' case
analysis is lifted before each read. On the tree database of clean_a777694,
func read after the flow's SDC and after shift gave the same worst setup,
hold, recovery and removal slack as func read alone (+0.009, +0.029, +1.664
and +0.272 ns), and shift read after func the same as shift alone. The
placement estimate stayed in place across a read, and gave the same figures
without a new estimate. Whether extracted parasitics stay was not checked.

Each hook now repairs in func, then repairs hold in shift, then reads func
again for its report, and ends in func, so that the stage's SDC is the
functional mode. constraints/flow.sdc only reads func.sdc: the stock steps
and the tree hook read one SDC by name. The placement hook repairs setup
only. In run p1 it also repaired hold, which with ideal clocks took 743
buffers that the tree's latency makes needless, so p2 reports hold there and
repairs it from the tree on. The port buffers that the routed repair used to
move (51 on clean_a777694) are moved beside their pins by the placement hook
(flow/port_buffers.tcl, 80 moved, 42 made sg13g2_buf_8).

Repair at global route
----------------------

The stage's stock repair is skipped, and flow/route_repair.tcl repairs after
the stock steps with global-route parasitics: repair_design with the routed
repair's margins of 20% on slew and capacitance, then setup with a margin of
0.20 ns and hold in func, then hold in shift. The estimate from global routes
keeps the nets that the stage's antenna repair has marked invalid, and the
first p2 attempt stopped with ``[ERROR EST-0104] inconsistent parasitics
state``. Each estimate in the hook is now a placement estimate, which clears
the marks, followed by the global-route estimate.

The routed repair (flow/eco.tcl) now mends setup by sizing only
(``-skip_buffering -skip_gate_cloning``), repairs hold in func and then in
shift, and counts shift hold in its test for a clean database.

Results
-------

The worst slack of each stage in both modes is listed below, at the slow
corner for setup and recovery and the fast corner for hold and removal. The
placement and tree rows of both runs were measured afterwards on the stage
databases with the same session (func.sdc or shift.sdc, placement estimate).
Placement has ideal clocks and no hold repair. The global-route rows are the
stage's own figures, with global-route parasitics, before repair_timing (after
repair_design) and at the end of the stage. clean_a777694 read the flow's SDC
there, and its stage did not report recovery, removal or shift.

===================== ====== ================ ================ ================ ================
Stage                 Mode   Setup (ns)       Hold (ns)        Recovery (ns)    Removal (ns)
                             clean / p2       clean / p2       clean / p2       clean / p2
===================== ====== ================ ================ ================ ================
Placement             func   +0.073 / +0.064  -0.697 / -0.697  +2.002 / +5.333  +0.334 / +0.369
Placement             shift  +26.66 / +26.06  +0.101 / +0.101  +27.43 / +28.54  +0.334 / +0.369
Tree, repaired        func   +0.009 / +0.009  +0.029 / +0.047  +1.664 / +4.930  +0.272 / +0.310
Tree, repaired        shift  +26.32 / +26.05  +0.030 / +0.047  +27.30 / +28.40  +0.272 / +0.310
Global route, before  func   -0.365 / -0.222  -0.197 / -0.217  n/a / +4.911     n/a / +0.301
Global route, after   func   +0.011 / +0.206  +0.050 / -0.040  n/a / +4.912     n/a / +0.301
Global route, after   shift  n/a / +26.03     n/a / -0.040     n/a / +28.36     n/a / +0.301
===================== ====== ================ ================ ================ ================

On the routed database clean_a777694 started its repair at -0.525 ns of
setup and -0.243 ns of hold (flow SDC, flow extraction, 64 slew and 16
capacitance violations) and needed three rounds to reach +0.114 and +0.046 ns.

On p2, repair_design at global route found 44 slew and 45 capacitance
violations and inserted 94 buffers in 89 nets, which took setup from -0.832
to -0.222 ns. repair_timing then resized 7 cells to +0.206 ns. Hold repair
found 216 endpoints and inserted 4 buffers, and stopped at -0.040 ns on a
direct scan path (``RSZ-0064 Unable to repair all hold checks within
margin``):

::

      1.153 v u_disparity_search.window[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      1.154 v u_census_right.code[9]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     -0.039   slack (VIOLATED)

The stage reports two clock nets over the fanout limit of 8 (11 and 10
loads). Both carry diodes of the stage's antenna repair, which sign-off sets
aside, and had 7 loads after the tree.

The stages of p2 took 2:09 (placement hook stage), 5:15 (tree) and 8:48
(global route, 2:57 of it in the hook) on 4 threads, against 1:15, 3:31 and
8:16 for clean_a777694 on 8.

Runs
----

Runs p1 and p2 restarted from the placement of clean_a777694 (results up to
3_4_place_resized) with the scripts of this record. p1 ran the placement
stage only, with hold repair and a reach limit at the leaf level alone, where
the reset tree's sizing did not settle in four rounds (worst slew 0.718,
1.218, 1.153, 0.762 ns). p2 ran placement, tree and global route, and then
detailed routing, which reached 0 violations in 41 minutes on 4 threads. The
antenna repair that follows it then stopped:

::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net reset_tree_core_3_6_net

The trees were then set dont_touch in the db for good. They are now held only
inside each hook's repair and released at its end, which a session on p2's
global-route database confirmed (236 nets held, 0 after release). The route
was not run again. Run p3 ran the placement stage again with the final scripts
and gave the same figures as p2 (func +0.064 ns, recovery +5.333 ns).

Unchecked
---------

No database of this record reached the routed repair, so its new steps
(sizing only, shift hold, the hold on the reset trees) have not run, and no
routed slack of the new flow exists. The release of the reset trees before
routing was checked in a session only, not through a detailed route. The
hold miss of -0.040 ns at global route is left to the routed repair. The
sign-off command did not run on any database of this record. The figures
rest on one placement, that of clean_a777694.
