.. ===========================================================================
.. 17_spares_and_repeatable_runs.rst    spare cells, repeatable runs, release 1.2
.. ===========================================================================

Spare cells and repeatable runs
===============================

Release 1.1 passed its release run, but its commit does not build its layout
again: run rebuild_714faab, ``make signoff`` in a clean checkout of 714faab
(whose flow inputs equal those of 54575ac), repeated clean6 to the
picosecond through global routing, read -0.007 ns at the first extraction of
its routed database where clean6 read +0.037 ns, and failed rebuilt on the
committed Liberty views (251 entries apart in the slow view, up to 2%). This
record finds where two runs on the same input part, removes the cause, adds
the spare cells of specification 7.6 and mends the causes that record 16 left
open. Its runs are listed below.

=============== ========== ======================================================
Run             Commit     What it is
=============== ========== ======================================================
drtA, drtB      714faab    Detailed routing of clean6's global-route database,
                           8 threads each, side by side
s1              1390dcd    Clean clone, stopped in the global-route stage
s2, s3          38e9cf2    Clean clones side by side, stopped in detailed
                           routing once they parted
s4, s5          a721f01    Clean clones side by side through routing; both
                           stopped in the fill stage and taken up again by
                           make, the fill stage at last with commit 026911f
=============== ========== ======================================================

Where two runs part
-------------------

Detailed routing repeats itself. Runs drtA and drtB routed clean6's
5_1_grt.odb at 8 threads at the same time, through the stage's antenna repair
and the routes after it, with the same violation count at every iteration,
and wrote databases with the same SHA-1 as clean6's own:

::

    5_2_route  2578 s  4197 MB  f68bf342838c5887a702    (drtA)
    5_2_route  2570 s  4256 MB  f68bf342838c5887a702    (drtB)
    5_2_route  2443 s  4215 MB  f68bf342838c5887a702    (clean6)

Runs at one thread or with address-space randomization off were therefore not
needed to judge the router. Runs s2 and s3, clean clones of one commit built
side by side, then parted at the first iteration of detailed routing:

::

    [INFO DRT-0199]   Number of violations = 16305.    (s2)
    [INFO DRT-0199]   Number of violations = 16254.    (s3)

scripts/compare_runs.sh writes every stage database of two runs as DEF and
compares them. The .odb files of two checkouts always differ, as they keep
the netlist's source paths. The DEF of every stage of s2 and s3 through global
routing was the same, but for the order in which the supply nets list their
pins in 5_1_grt. DEF lists cells by name, so the script also writes the order
of cells and nets in the database, which the router follows. That order
parted at 3_5_place_dp, in 336 lines, all of them cells and nets of the core
reset tree:

::

    same    3_3_place_gp: DEF
    same    3_4_place_resized: DEF
    differs 3_5_place_dp: order of cells and nets (336 lines)
    same    3_5_place_dp: DEF
    ...
    differs 5_1_grt: order of cells and nets (336 lines)
    same    5_1_grt: DEF, but for the order in which supply nets list their pins

flow/reset_tree.tcl removes the placement's reset buffers before it builds
the tree, and took them in the order of ``lsort -unique`` on their handles,
whose text holds the memory address. The database puts each new cell and net
in the place that the last removal freed, so the new tree's cells and nets
took different places in each run, and the router, which works through them
in that order, routed differently. The buffers are now removed in the order of
their names, and the trunk buffers of the tree stage are sized in name order
too. No other step of s2 or s3 changed the order: the same 336 lines, and no
others, differed at every later stage.

Run fill7 of record 16 repeated clean6's fill stage in one session, where
clean6 had run its diode split in a session of its own on the database of its
third round. The two diode splits parted at their first step, the detailed
placement, and in the global router's guides, since a session that has routed
before keeps its placer's and routers' state:

::

    total displacement          7.2 u                      (fill7, one session)
    total displacement          8.0 u                      (clean6, new session)
    [INFO DRT-0157] Number of guides:     439506           (fill7)
    [INFO DRT-0157] Number of guides:     439505           (clean6)

A run of make never takes a stage up in the middle: the fill stage always
starts again from 5_route.odb, in one session. The stage copies its input to
its result before the hook runs, so a run stopped inside the hook left a
6_1_fill.odb that make took as done. flow/eco.tcl now deletes that copy
first, so that make runs a stopped fill stage again from its start.

Runs s4 and s5, clean clones of commit a721f01 built side by side at 8
threads each, then matched at every stage through routing: the same DEF and
the same order of cells and nets at 3_5_place_dp, 4_cts and 5_1_grt, and the
same violation count at every iteration of detailed routing:

::

    16055. 3134. 2318. 137. 10. 7. 7. 0. 299. 30. 19. 0. 40. 3. 0.    (s4 and s5)

Both were stopped in the first round of the fill stage, by one signal to the
process group that they shared, and taken up again by make, s5 at once and s4
22 minutes later. Each time the stage started again from 5_route.odb and
repeated the first round to the picosecond:

::

    [INFO FLW-0030] ECO round 1 before: setup -0.240 ns, hold -0.020 ns, shift hold 0.037 ns, 0 slew, 1 capacitance and 5 fanout violations, 3 clock nets with slow pins.
    [INFO FLW-0030] ECO round 1 after repair, parasitics partly estimated: setup 0.251 ns, hold 0.050 ns, ...
    [INFO FLW-0031] ECO round 1: 1166 nets to route again.

The placement estimate that commit 1390dcd had put ahead of each extraction
(section below) then stopped s5 in its second round, at its first buffer
insertion:

::

    [ERROR EST-0104] inconsistent parasitics state

Commit 026911f takes the estimate out again, and the fill stage of both runs
ran once more from 5_route.odb with it. No run of this commit went through the
fill stage without a stop.

The two runs then gave the same layout. scripts/compare_runs.sh on their
results and views:

::

    same    3_3_place_gp: DEF
    ...     (every stage database, DEF and order of cells and nets)
    same    6_final: DEF
    same    6_final.v
    same    6_final.gds
    same    tikopia_suu.lef
    same    tikopia_suu_slow.lib
    same    tikopia_suu_typ.lib
    same    tikopia_suu_fast.lib
    same    tikopia_suu_slow.spef, but for the date of extraction
    ...
    COMPARE PASS: the two runs are the same

The two 6_final.gds files have the same SHA-1 (6070f6bb78600dd96115). The same
script failed on runs s2 and s3, on the order of cells and nets from
3_5_place_dp on, and at first on s4 and s5 too, on the ``*DATE`` line of the SPEF
views, which it now leaves out.

Spare cells
-----------

flow/spares.tcl places the spare clusters of specification 7.6 after global
placement, before the placement's repair. On run s4 it placed 45 clusters: 28 on the 48 points of the grid, the four
status clusters and 13 at the cell then farthest from any cluster. They hold
617 logic spares, about 2.0% of the 30,522 logic cells of release 1.1, with
192 tie cells and 90 diodes. Every cell of the placed design lay within 243 um
of a cluster as placed, and within 250 um of a spare of each kind after
legalization (make spare-report on the placed database of run s2).

The first spare run, s1, hung the spare flops on their domains' trees among
the free-running registers, where the clock tree gathers those into groups by
place. Mixed into those groups, the spare flops raised the clk balance target
from 3.070 ns (clean6) to 3.200 ns, and the tree stage ended at -0.011 ns:

::

    [INFO FLW-0024] Clock balance target for clk: 3.200 ns.                    (s1)
    [INFO FLW-0040] Tree after repair, func: setup -0.011 ns, ...              (s1)

The spare flops now form groups of their own, which are balanced like the
others but take no part in the target. On s2 the target was 3.130 ns.

make spare-report on run s5's final database found every kind and the status
need met, with the largest distance 249.6 um (sg13g2_inv_2) against 275, but
failed on three spare flops:

::

    BREAK spare_44_dff_clk_0 (sg13g2_sdfrbpq_1): placement PLACED, not FIXED
    BREAK spare_39_dff_clk_0 (sg13g2_sdfrbpq_1): placement PLACED, not FIXED
    BREAK spare_37_dff_clk_0 (sg13g2_sdfrbpq_1): placement PLACED, not FIXED
    Spare report: 899 spares, 3 broken, 3 failures.

The three were LOCKED in 4_cts.odb and PLACED, at the same places, in
5_1_grt.odb. All three belong to clusters placed at the farthest cell, far
from the reset tree's other loads, so the global-route stage's antenna
repair, which puts a diode beside a gate and legalizes around it, is the
likely step; it has not been found. The spare report was seen to fail too on
run clean6's layout, which has no spares.

Causes left open by record 16
-----------------------------

Diode room. Every repair before routing now works to a fanout of 7
(PLACE_MAX_FANOUT), one below the Liberty's limit, so that an antenna diode
cannot put a net over it; the routed repair works to 8 (ECO_MAX_FANOUT), and
the reset trees take 7 loads a net. With seven loads a net the core reset tree
has four levels, and its sizing now runs up to ten rounds, since six left
0.80 ns of load slew on s1. This removed the nets of eight loads and one
diode, but not the nets that the antenna repair gives several diodes, nor the
clock nets, which the tree still builds to eight loads. Run s4's routed
database started its repair with five nets over the limit, against five
nets of eight loads and one diode on clean6:

::

    Net                         Loads  Diodes
    net11598                    7      5
    reset_tree_core_4_2_net     7      4
    clknet_4_1__leaf_core_clk   8      1
    group_40_free_clk           7      2
    group_8_free_clk            8      1

The routed repair's first round splits the clock nets and buffers the data
nets, and the split of flow/eco.tcl still takes the diodes off a net that is
left over the limit after the rounds (FLW-0039). A round holds the reset trees dont_touch while it repairs, so the rounds could
not mend reset_tree_core_4_2_net, and since a round runs while any fanout
violation is left, rounds 3 and 4 ran for that net alone. The split then took
its diodes off:

::

    [INFO FLW-0039] ECO: reset_tree_core_4_2_net lost 4 diodes and drives 3 of 7 loads through a buffer.

New buffers sized without wires. This cause is still open. Two attempts
were made. Record 16 gave the first rounds a setup margin of 0.20 ns and
let the rounds run until 0.10 ns is left, which covers the new nets without
judging them better. Commit 1390dcd made a placement estimate before each
extraction was read, so that a net that a round makes or changes would be
judged by its placement instead of by wire-load models. On clean6's routed
database, a repair_design as the first round runs it then read -0.004 ns
without the EST-0027 warning, where the round had read +0.201 ns as repaired
and -0.054 ns extracted. In a whole run it failed: the second round's first
buffer insertion stopped with EST-0104 (run s5), so commit 026911f took it out.
Routing and extracting each new net before it is sized has not been tried.
On s4 and s5 the rounds read, at the extraction before each:

============= ========= ========= ========== =====================
Round         Setup     Hold      Shift hold Fanout violations
============= ========= ========= ========== =====================
1             -0.240    -0.020    +0.037     5
2             +0.210    +0.021    +0.021     2
3             +0.272    +0.040    +0.040     2
4             +0.373    +0.050    +0.050     1
============= ========= ========= ========== =====================

Round 2's repaired figure, +0.272 ns with its new nets by wire-load models,
was the extraction before round 3 to the picosecond. Round 1 read +0.231 ns
as repaired and +0.210 ns extracted.

Port skew. The wake branch's registers came out after the core branch's on
clean6 because extraction takes wire delay off the core branch, whose trunk is
mostly wire and large buffers, while the wake branch is mostly delay cells:
the core branch's mean was 2.711 ns against its placement-estimated target of
3.070 ns, and the wake branch's 3.111 ns. The routed repair did not act on
the wake branch; on clean6 its clock-slew fixes were a split of
clknet_4_7__leaf_core_clk and one buffer on the core branch. The wake groups
are now balanced 0.30 ns ahead of the target (WAKE_LEAD_NS). On run s5
(make clock-report, flow extraction, slow corner) the wake branch's registers
arrive from 2.812 to 2.851 ns, against a core-branch mean of 2.738 ns (2.495
to 3.142 ns), where clean6 had 3.065 to 3.184 against 2.711. The sign-off
command's port skew has not been measured on this layout.

Setup margin. The routed repair's rounds now run until setup has 0.15 ns to
spare (ECO_SETUP_TARGET_NS), so that the result keeps at least the +0.144 ns of
release 1.1.

Not run
-------

The sign-off command was not run on the layout of s4 and s5, and neither were
scan-shift, four-state and power-ratio, so release 1.2 is not made. The
routed repair's result is not clean: after the diode split, the antenna pass
of the split's route put nine diodes on the net of the new buffer
eco_wire_118731 (fanout 12), which the sign-off command's fanout check will
fail:

::

    [INFO FLW-0030] ECO result: setup 0.373 ns, hold 0.050 ns, shift hold 0.050 ns, 0 slew, 0 capacitance and 1 fanout violations, 0 clock nets with slow pins.

The three spare flops above must be held LOCKED through the global-route
stage, and the diode split repeated until no net is over the limit, before
the next pair of runs.
