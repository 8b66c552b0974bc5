.. ===========================================================================
.. 06_scan_and_clock_tree.rst    scan chains and the designed clock tree
.. ===========================================================================

Scan chains and designed clock tree
===================================

These runs took the placed design of commit 4b6d3b6 (scan stitched, scan_en
timed in the flow) through the clock tree stage only, at 4 to 8 threads, to
replace the stock tree of record 05. Each run changed one thing in
flow/clock_tree.tcl or flow/post_cts.tcl. Figures are the flow's, at the slow
corner with estimated parasitics, and the clock figures come from
scripts/clock_report.tcl on each run's 4_1_cts.odb.

Scan
----

flow/scan_stitch.tcl stitched 9,777 clk flops into seven chains and 241 hclk
flops into chain 7 after the placement without ports:

::

    [INFO FLW-0020] Scan: 9777 clk and 241 hclk flops in 8 chains.
    chain 0..6  1396 to 1397 flops     chain 7  241 flops

Scan_en held at 0 hid every shift path from the flow's hold repair, so the
flow reads constraints/flow.sdc, which times scan_en. The first version gave
scan_en half a period of input delay, and placement then reported its own tree
as the worst paths (-0.257 ns). With an input delay of 0 the placed design
came to +0.021 ns.

Tree
----

The tree builder leaves alone any net that already drives or is driven by a
buffer (CTS-0105). A buffer for the free-running flops, and later a port
buffer, put in before the tree, left the trunk unbuilt:

::

    [WARNING CTS-0105] Net "clk" already has clock buffer u_block_winner_clk_free_clock_buffer15364. Skipping...
    [WARNING CTS-0105] Net "clk_root15434" already has clock buffer clk_input_buffer15445. Skipping...

Both buffers are now placed after the tree. The first balanced trees took the
latest group as target in every round, so that a group that one round had
delayed too far raised the target of the next. The delay table also
overstated the cells (measured 0.12, 0.275, 0.364 and 0.706 ns for buf_1 and
dlygate4sd1, sd2 and sd3). The target is now fixed before any delay is added,
and chains of cells are put in one round.

The SRAM clock pins first sat on the trunk with the clock gates, so they came
0.1 to 0.3 ns late or early at random. They now leave the tree before it is
built and are taken from an early trunk net. One run placed their delay cells
at the SRAM's origin, far from the pin:

::

    1    0.109    0.689    0.792   11.033 ^ clock_delay_46815993/X (sg13g2_dlygate4sd2_1)

The run table follows.

====== ============================== ===== ====== ===== ===== ===== ===========
Run    Change                         Delay Setup  Hold  Mean  Skew  SRAM early
                                      cells        bufs  ins.
====== ============================== ===== ====== ===== ===== ===== ===========
cts1   group buffers before the tree  n/a   n/a    n/a   n/a   n/a   trunk unbuilt
cts2   group buffers after the tree,  1,293 +0.006 867   3.53  0.47  0.34-0.88
       target moves every round
cts3   as cts2, placement of 4b6d3b6  1,309 +0.019 1,434 n/a   n/a   n/a
cts4   port buffer before the tree    1,528 +0.005 2,288 3.35  0.48  0.37-0.78
cts5   port buffer after the tree,    987   +0.005 1,439 2.85  0.27  -0.12-0.24
       fixed target, cell chains
cts6   SRAM taps, buffer at the pin   942   +0.017 605   2.74  0.33  -0.17-0.25
cts7   tap by estimated arrival       947   +0.017 648   2.74  0.34  -0.18-0.24
cts8   delay cells at the pin         939   +0.015 162   2.76  0.33  0.47-0.55
====== ============================== ===== ====== ===== ===== ===== ===========

Setup (ns) and hold buffers are after the post-tree repair. Insertion and skew
(the spread over every clk register) are in ns at the slow corner. Run cts2 used
the placement of an earlier flow state (scan_en at half a period). The gated
share was 97.6% (9,780 of 10,018 flops) in every run. Taking the SRAM clocks
0.5 ns early cut the hold buffers from 1,439 to 162, as the specification's
hold budget (6.3) expects. Run cts8 went on to routing (record 07).
