.. ===========================================================================
.. integration.rst    tikopia_suu integration notes for the chip
.. ===========================================================================

==============================
tikopia_suu integration notes
==============================

1. Design
=========

tikopia_suu is the stereo-assisted phase unwrapping unit of the depth
processor. It is hardened as one flat block in IHP SG13G2 with seven 512x64
SRAMs, and the chip places it once as a hard macro. The block takes two
rectified AXI4-Stream inputs from the warp engine on its west edge, sends the
depth stream from its east edge, and has its AHB-Lite port, clocks, resets and
scan ports on its south edge. Its function, registers and handshakes are given
in the design specification and the interface specification.

Release 1.4 hands off one layout, built in every layer from the RTL that
carries the FRAME_ERROR fix (interface specification, section 2.3;
specification, section 7.7). Every measured figure in these notes is of the
layout of runs r4 and r5 (record 23), unless another run is named. These are
two runs side by side in clean clones of commit 40fdc86, resumed by make at
the detailed-route stage with the flow fix of commit b11ef03, and their
layouts and views are the same at every stage. Runs r6 and r7, from empty
build folders at commit f9425d2 (record 24), built the same layout again,
with the same netlist, LEF and Liberty views. The committed hand-off views
are those of r4. The supply straps and the layers over the block were read
from run clean_a777694, whose grid script and outline are the same. The
release run's verdict is given in section 11.

The ports, their edges and layers, the outline, the supplies and the layers
over the block are those of release 1.3, but 89 of the 172 signal pins lie
elsewhere along their edges (section 2.2), so the chip takes release 1.4's
views of section 9.1, its LEF included, in place of release 1.3's.

2. Outline and pins
===================

2.1 Outline
-----------

The abstract is a rectangle with its origin at the lower-left corner of the
die, as listed below. The block is placed in R0, which puts the streams on the
west edge and the depth stream on the east edge.

================== ===================================
Item               Value
================== ===================================
Die (abstract)     2,506.56 x 1,670.76 um
Origin             (0, 0) at the lower-left corner
Core               (10.08, 11.34) to (2,496.48, 1,659.42) um
LEF class          BLOCK, macro tikopia_suu
Supply pins        VDD and VSS on TopMetal1
================== ===================================

2.2 Signal pins
---------------

All 172 signal pins lie on the die edge, each drawn as a 0.20 x 0.72 um shape
that touches the boundary. They are listed by edge below.

====== ========= ===== ============================ =================================
Edge   Layer     Pins  Span (um)                    Ports
====== ========= ===== ============================ =================================
West   Metal3    36    y = 1,265.36 to 1,399.96     s_left_*, s_right_*
East   Metal3    28    y = 1,265.36 to 1,288.24     m_depth_*
South  Metal2    108   x = 1,629.50 to 2,421.70     clk, hclk, rst_n, hresetn,
                                                    AHB-Lite, scan_en, scan_mode,
                                                    scan_in, scan_out
North  none      0
====== ========= ===== ============================ =================================

The pin placer places the pins after the first global placement, each near
the cells it connects, so their order and places along an edge follow the
placement. Against release 1.3 (run r1), 89 of the 172 pins of release 1.4
(run r4) lie elsewhere on the same edge and layer, by up to 84.5 um: 58 on the
south edge and 31 on the west edge. The east pins, the edges, layers, shapes
and the outline are unchanged. The chip's connections to the block must
follow release 1.4's LEF.

The streams enter at the mouth of the census channel and the depth stream
leaves at the mouth of the phase channel, at the same height, so the warp
engine abuts the west edge and the depth wires cross to the packer from the
east edge. The picture below shows the pins by edge with the placed cells of
run r4, coloured by unit, drawn from its final database by
flow/unit_image.py (``make cell-pictures``).

.. figure:: units.png
   :width: 900

   Placed cells of run r4 by unit, the seven SRAMs and the pins

3. Supplies and layers
======================

3.1 Supply straps
-----------------

VDD and VSS are the block's only supply pins. Each is a set of vertical
TopMetal1 straps across the core, where the chip grid on TopMetal2 must drop
its vias. The straps are listed below, with offsets from the die origin.

====== ========== ====== ======== ============= ============ ========================
Net    Layer      Count  Width    Pitch         First strap  Extent in y
====== ========== ====== ======== ============= ============ ========================
VSS    TopMetal1  33     2.20 um  75.60 um      x = 22.58    10.71 or 11.12 to
                                                             1,659.64 or 1,660.05 um
VDD    TopMetal1  33     2.20 um  75.60 um      x = 60.38    11.12 to 1,659.64 um
====== ========== ====== ======== ============= ============ ========================

VDD and VSS alternate at 37.80 um, and strap n of a net starts at the first
strap's x plus 75.60 n um (n from 0 to 32). VDDARRAY! of every SRAM is tied to
VDD inside the block. The chip grid must drop vias on every strap, at a pitch
well below the strap's length, because the block's own drop of section 8 takes
each strap as an ideal supply over its whole length.

3.2 Layers over the block
-------------------------

The layers drawn inside the outline are listed below. They were read from the
GDS of clean_a777694.

=========== ==================================================================
Layer       Drawn over the block
=========== ==================================================================
Metal1      Cell rails of 0.44 um along the rows, cell wiring, SRAM contents
Metal2      Signal routing, south-edge pins, SRAM contents
Metal3      Signal routing, west and east-edge pins, SRAM contents
Metal4      Signal routing, SRAM supply pins (VDD!, VDDARRAY!, VSS!), SRAM
            contents
Metal5      Signal routing, macro grid over each SRAM (1.80 um straps every
            12.60 um)
TopMetal1   The 66 supply straps of section 3.1 and nothing else
TopMetal2   Nothing
=========== ==================================================================

Under each strap, via stacks through Metal2 to Metal5 join the Metal1 rails to
it. The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline. On
each layer that carries pins the obstruction leaves the layer's minimum spacing
free around each pin (0.21 um on Metal2 and Metal3, 1.64 um on TopMetal1), so
that the chip reaches the signal pins from outside the edge and the straps from
TopMetal2. TopMetal2 carries no obstruction and is free for the chip grid and
for chip wiring over the block.

Each signal pin of the LEF carries the antenna areas of the cells on its net
inside the block, the gate area of the cells that it drives (ANTENNAGATEAREA)
and the diffusion area of its driver and diodes (ANTENNADIFFAREA), taken from
the cells' LEF, because OpenROAD's abstract writes none. In the LEF of run
r4, 93 inputs carry a gate area (scan_mode a diode as well), 71 outputs a
diffusion area, and the 8 unread inputs neither. Against release 1.3 the
antenna areas of eight pins differ, since the cells on their nets inside the
block changed: the gate area of s_left_tvalid and s_right_tvalid rose from
0.1807 to 0.2132 um2, that of m_depth_tready fell from 0.3146 to 0.2132 um2,
that of scan_en from 0.3614 to 0.1807 um2 (its diode gone) and that of
scan_in[6] from 0.1807 to 0.1092 um2; the diffusion area of scan_mode fell
from 8.0616 to 4.0308 um2, and that of m_depth_tdata[16] and scan_out[3] from
2.8272 to 0.7086 um2.

4. Clocks
=========

4.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other,
and the block handles every crossing between them.

====== ========= ========= =============================================
Clock  Frequency Period    Domain
====== ========= ========= =============================================
clk    117.5 MHz 8.51 ns   Core: streams, SRAMs, pipeline
hclk   50 MHz    20.0 ns   AHB-Lite registers and their side of the
                           crossing
====== ========= ========= =============================================

Both clocks carry 0.26 ns of setup and 0.05 ns of hold uncertainty in the
block's constraints. In shift mode both run at 25 MHz (40 ns).

4.2 Insertion delay
-------------------

The chip's clock tree must balance its own registers at each interface against
the block's insertion delay. The figures below are of run r4. The mean
register arrival comes from the sign-off command, which measures
the port budgets from it. The Liberty figures are the min_clock_tree_path and
max_clock_tree_path arcs of the timing views, rising edge, which a chip timer
takes as the block's insertion delay.

============================= ======= ======= ======= ======= ======= =======
Figure (ns)                   clk                     hclk
----------------------------- ----------------------- -----------------------
                              slow    typ     fast    slow    typ     fast
============================= ======= ======= ======= ======= ======= =======
Mean register arrival         2.609   1.680   1.148   1.228   0.774   0.518
Liberty, min clock tree path  1.873   1.233   0.864   1.124   0.707   0.472
Liberty, max clock tree path  3.012   1.998   1.410   1.210   0.764   0.518
Port skew                     0.330   0.230   0.170   0.038   0.034   0.025
============================= ======= ======= ======= ======= ======= =======

Port skew is the largest distance of a port register's arrival from the mean
(0.5 ns allowed on clk, 0.6 ns on hclk). At every corner the clk figure is
set by u_unwrap.u_depth_fifo.output_data[12], a core-branch flop of the depth
port that arrives after the mean (2.938 ns against 2.609 ns at the slow
corner). On release 1.3 (run r1) u_unwrap.u_phase_delay.gen_lane[1].value[11]
set it at 0.157 ns; the tree is built again with the layout, and the figure
moves with it. With the flow's extraction at the slow corner, the core
branch's 9,817 registers (spare flops included) arrive from 2.464 to 3.133 ns
(mean 2.685 ns), the wake branch's 21 from 2.729 to 2.804 ns and the 244 hclk
registers from 1.218 to 1.306 ns, and the SRAM clocks come 0.26 to 0.58 ns
ahead of their I/O flops (r4, make clock-report).
clk first reaches u_core_gate at the root (0.149 ns at its CLK pin, 0.362 ns
at GCLK), which stops the core branch while the core is idle.

The tree of run r4 is shown below, with each clock net
drawn as lines from its driver to the clock cells and SRAM clock pins that it
feeds. Both trunks start at the clock pins on the south edge. The picture is
drawn from the final database by flow/unit_image.py (``make cell-pictures``).

.. figure:: clock_tree.png
   :width: 900

   Clock tree of run r4

5. Port budgets
===============

The block was closed against the port delays listed below, counted from the
mean register arrival of section 4.2 at each corner. The time left in the block
is the period less the port delay and the setup uncertainty. The chip must meet
the same delays outside the block.

=============================== ====== ====== ====== ==================================
Ports                           Clock  Delay  Left   Register at the port
=============================== ====== ====== ====== ==================================
s_left_*, s_right_* inputs      clk    3.4    4.85   Registered copy, no logic in front
s_left_tready, s_right_tready   clk    3.4    4.85   A flop each, ANDed with awake
m_depth_* outputs               clk    4.25   4.00   FIFO output register
m_depth_tready                  clk    4.25   4.00   FIFO counts and read pointer
AHB-Lite inputs and hresetn     hclk   9.0    10.74  Address-phase selects
hrdata                          hclk   9.0    10.74  One AND-OR level from flops
scan_in[6:0], scan_out[6:0]     clk    4.255         Chain ends, functional mode
scan_in[7], scan_out[7]         hclk   10.0          Chain ends, functional mode
=============================== ====== ====== ====== ==================================

Delays are in ns, with a minimum of 0 on every port. The block assumed an
sg13g2_buf_4 driving every input and a load of 20 fF on every output.
hreadyout is always 1 and hresp always 0, so their Liberty pins have no arcs.
rst_n is asynchronous and bounded by one clk period to its synchronizer.

6. Resets
=========

6.1 Sequence
------------

rst_n resets the core and hresetn the AHB-Lite registers. Each acts on its own
domain only, and they can be asserted and released in either order. A
bring-up from power-on follows these steps:

1. Assert both resets while both clocks run.
2. Release hresetn in step with hclk, as the bus does. The slave takes a
   transfer in the first hclk cycle after the release.
3. Release rst_n at any time. The core is out of reset two clk edges later.
4. Write FRAME_SIZE, RANGE and FOCAL_BASELINE, then write 1 to COMMIT bit 0.
5. Send frames. The core fetches the committed set at each frame start and
   starts no frame before the first accepted commit.

While the core is in reset, s_left_tready, s_right_tready and m_depth_tvalid
are 0 and STATUS.CORE_RESET reads 1. The core sends its status on each change,
so STATUS.BUSY and FRAME_COUNT show a change within 315.7 ns, read the core's
status again within 315.7 ns of the end of hresetn, and read 0 within 221.7 ns
of the end of rst_n (interface specification, section 3.4). While the core
sleeps its clock is stopped, and a transfer offered at either input waits two
cycles longer than in a running core.

6.2 Minimum lengths
-------------------

Each reset's minimum length, derived in the interface specification, section
3.5, is listed below.

======== ================================= ===========================================
Reset    Minimum low time                  Release
======== ================================= ===========================================
rst_n    3 clk cycles (25.5 ns) at the     Asynchronous assertion, released through a
         port                              two-flop synchronizer on clk
hresetn  1 hclk period (20 ns), spanning   In step with hclk, timed as an AHB-Lite
         a rising edge of hclk             input (9.0 ns)
======== ================================= ===========================================

7. Scan
=======

7.1 Ports and modes
-------------------

The block has full scan with eight chains and clock gates with a test enable.
The scan ports and the settings of each mode are listed below.

=========== ===== ===================================================
Port        Dir   Use
=========== ===== ===================================================
scan_en     in    Shift enable, and SCE of every clock gate
scan_mode   in    Test mode: rst_n bypasses its synchronizer, and
                  every SRAM's A_MEN is held low
scan_in     in    8 chain inputs, chains 0 to 6 on clk, chain 7 on hclk
scan_out    out   8 chain outputs, in the same order
=========== ===== ===================================================

====== ======== ======== ======= ========= ======== =========================
Mode   clk      hclk     scan_en scan_mode rst_n    Ports
====== ======== ======== ======= ========= ======== =========================
func   8.51 ns  20.0 ns  0       0         Applied  Section 5
shift  40.0 ns  40.0 ns  1       1         Held 1   10 ns in and out
====== ======== ======== ======= ========= ======== =========================

scan_en and scan_mode are static in each mode. The tester holds rst_n released
while shifting, since scan_mode routes it straight to every core flop.

7.2 Chains
----------

The chains are stitched by position without clock mixing, and each starts and
ends near the south edge. Their lengths in run r4 are listed below. The
FRAME_ERROR fix's three flops are in them: status_error_flag and
status_snapshot_error_flag in chains 0 to 6, error_flag in chain 7.

========= ====== =============== =====================================
Chains    Clock  Flops each      Scan ports
========= ====== =============== =====================================
0 to 6    clk    1,398 or 1,399  scan_in[0] to [6], scan_out[0] to [6]
7         hclk   240             scan_in[7], scan_out[7]
========= ====== =============== =====================================

The shift simulation passes a pattern through every chain of the final
netlist, then shifts awake to 0 and checks that one capture pulse
(scan_en 0, scan_mode 1) passes the core gate and loads a core flop. In
capture scan_mode holds the core gate open, so no scan pattern tests the path
from awake to the gate's enable.

8. Power
========

The power figures of run r4 are listed below, at the typical corner with the
extracted parasitics. The workload streams three 128 x 32 frames back to
back. Idle means the core clock running with no frame in progress and quiet
ports, and the core gate is then closed. The load window runs from 643 to
997,632 ns of the workload run and the idle window from 1,000,752 to
1,020,752 ns.

==================================== ============== =========================
Figure                               Value          Source
==================================== ============== =========================
Workload, block total                24.89 mW       Sign-off command
Workload, SRAMs                      5.43 mW        Sign-off command
Load window, standard cells          19.41 mW       scripts/power_ratio.sh
Idle window, standard cells          0.506 mW       scripts/power_ratio.sh
Idle to load, standard cells         2.61%          scripts/power_ratio.sh
SRAMs, idle and load windows         0.008, 5.42 mW scripts/power_ratio.sh
Flops behind clock gates             99.4%          scripts/clock_report.tcl
                                     (10,026 of
                                     10,082)
Static IR drop, VSS                  0.077%         Sign-off command
                                     (0.920 mV)
Static IR drop, VDD                  0.066%         Sign-off command
                                     (0.792 mV)
==================================== ============== =========================

In idle the wake branch draws 0.188 mW, the flops 0.202 mW and the clock
buffers up to the core gate and of hclk 0.080 mW. The split of each window by
kind of instance is given in the specification, section 8.3. The IR drop is
the block's own, with ideal supplies on all 33 straps of each net. The chip
grid's drop down to the straps adds to it, and the two must share the 3% limit
of each rail.

9. Hand-off views
=================

9.1 Views
---------

``make views`` writes the hand-off views from the final database into
build/handoff, one OpenROAD session for each timing corner and for each mode.
The files are listed below. The LEF, the three Liberty views and the list are
committed under handoff/ (``make handoff``), and the sign-off command checks
that each equals the view just rebuilt.

===================== ============ =========================================== =========
File                  View         Corner or mode, source                      Committed
===================== ============ =========================================== =========
tikopia_suu.gds       Layout       Final GDS                                   no
tikopia_suu.v         Netlist      Final netlist                               no
tikopia_suu.lef       Abstract     write_abstract_lef, obstructions of 3.2     yes
tikopia_suu_slow.lib  Timing       slow_1p08V_125C, slow extraction (max RC)   yes
tikopia_suu_typ.lib   Timing       typ_1p20V_25C, nominal extraction           yes
tikopia_suu_fast.lib  Timing       fast_1p32V_m40C, fast extraction (min RC)   yes
tikopia_suu_slow.spef Parasitics   Slow extraction                             no
tikopia_suu_typ.spef  Parasitics   Nominal extraction                          no
tikopia_suu_fast.spef Parasitics   Fast extraction                             no
tikopia_suu_func.sdc  Constraints  Functional mode                             no
tikopia_suu_shift.sdc Constraints  Shift mode                                  no
views.txt             List         Run, commit and SHA-256 of each file        yes
===================== ============ =========================================== =========

Each Liberty view holds library tikopia_suu_CORNER with cell tikopia_suu. It is
written by write_timing_model from the functional constraints without driving
cells, since a driving cell on the clock ports would count into every arc, and
with the source latency set to 0. Its tables hold timing only, no power. The
slow and fast extractions are the routed-database repair's last, made as the
sign-off command makes them, and the typical one is the flow's. Each SDC is written by write_sdc after reading the
mode's constraints on the final database, so its port delays refer to a
register clock pin of this netlist.
The reasons for its exceptions stand in the project's own constraints.

Each committed view starts with a line that names its generator, and the list
names the run and the commit that the database came from.

The chip takes the LEF and Liberty views under handoff/ and the GDS, netlist,
SPEF and SDC from ``make views`` (build/handoff) of the release commit.

9.2 Rebuilding
--------------

``make signoff`` writes the views from its own build before the sign-off
command runs. The commands listed below rebuild or check them alone.

=================================================== ===================================
Command                                             Result
=================================================== ===================================
make views                                          Views of build/flow's final
                                                    database, in build/handoff
make views RESULTS=FOLDER RUN_NAME=NAME             Views of another run's results,
RUN_COMMIT=HASH                                     without running the flow
make check-views                                    Fresh-session read of the LEF and
                                                    Liberty in build/handoff
make handoff                                        The read, then the LEF, Liberty
                                                    and list of build/handoff copied
                                                    to handoff/, for commit
make cell-pictures                                  doc/units.png, doc/clock_tree.png
=================================================== ===================================

The read check loads the kit's technology LEF, the block LEF and one Liberty
view in a fresh OpenROAD session for each corner. It fails on any warning or
error, a missing file, a crash or a time-out of 300 s. On the views of runs
r4 and r5 all three sessions read without a warning. A
Liberty view cut short at 60,000 bytes failed with a syntax error, and a LEF
with an unknown layer failed on its warning.

10. Spare cells
===============

The block carries spare cells for a logic fix in the metal and via layers
alone. They stand in clusters over the standard-cell area, which the
specification gives in section 7.6 with the cells of each cluster. The layout
of run r4 carries 591 logic spares, 51 of them flops, in 43 clusters, with
184 tie cells and 86 diodes (release 1.3's base layout, runs r1 and r2: 617 in
45 clusters, since the number of grid clusters follows the placement), and
none is used: the FRAME_ERROR fix is in the RTL. The table below
gives the counts and the largest distance from any placed cell to the nearest
spare of each kind, on run r4 (``make spare-report``, record 23).

================ ======= ============ ====================
Cell             Count   Within 60 um Largest distance to
                         of status    the nearest (um)
================ ======= ============ ====================
sg13g2_inv_2     90      15           243.9
sg13g2_nand2_1   102     24           246.5
sg13g2_nor2_1    86      12           248.8
sg13g2_a21oi_1   47      9            249.2
sg13g2_o21ai_1   43      6            248.2
sg13g2_mux2_1    43      6            249.6
sg13g2_xor2_1    43      6            246.2
sg13g2_buf_2     43      6            245.7
sg13g2_buf_8     43      7            246.6
sg13g2_sdfrbpq_1 47 clk, 9 clk,       248.2
                 4 hclk  3 hclk
================ ======= ============ ====================

Every input of a spare gate, and D, SCD and SCE of a spare flop, is tied low
through an sg13g2_tielo beside it (at most seven inputs to a tie cell), and
every output is open. A spare flop's CLK is on its clock domain's tree and
its RESET_B on that domain's reset tree: clk flops below the core gate, with
the core reset, and hclk flops on the hclk tree, with hresetn. The clk spares
stop with the core clock in idle, and the four hclk spares and their group
buffer run in idle. The clk spares sit below the core gate and count as gated
in the gated-flop share (99.4%, 10,026 of 10,082 flops, on run r4). The spare flops are in no scan
chain, so the register of a later metal fix is not tested by scan.

A metal-only fix starts from the release's final database:

1. Disconnect the inputs of each spare that the fix uses from its tie net, and
   connect its pins to the fix's nets. A spare flop keeps its CLK and RESET_B.
2. Destroy the wires of every net whose pins changed (odb::dbWire_destroy),
   between ``global_route -start_incremental`` and
   ``global_route -end_incremental``, then run ``detailed_route``.
3. Meet the antenna rule without new cells: connect one of the cluster's two
   sg13g2_antennanp diodes to the gate pin of a long new net, or route the net
   up to a higher layer just ahead of its gates. check_antennas must then pass.
4. Extract and sign off with a [frozen] table that holds the layout to the
   base's final database.

Release 1.3 made the FRAME_ERROR fix this way on nine logic spares and one
diode of its base layout (specification, section 7.7). Its script, make
targets and frozen configuration are kept at commit 43a8350.

11. Estimates and open items
============================

These figures rest on the kit's SRAM views (RM_IHPSG13_1P_512x64_c2_bm_bist
Liberty and LEF abstract) and are estimates: the SRAM power and the block
totals that include it, the static IR drop, whose currents include the
SRAMs, and the block's slack on every path into and out of an SRAM. The timing
views' port arcs do not pass through an SRAM.

The following items are open:

* The DRC verdict covers the kit's main rules. The extra rules are left out
  because the command leaves them out at a release of a block of over 10,000
  cells.
* The LEF's antenna areas count gates and diffusion only, not the block's own
  metal on each pin's net, so a chip antenna check sees only the chip's wire.
  The block's own wires passed its antenna check.
* The timing views hold no power data. Chip power analysis takes section 8 or
  the netlist with its parasitics.
* Release 1.3's snapshot bit of the early end flag is reset by rst_n, so a
  core reset between the snapshot load and the hclk capture can leave
  FRAME_COUNT showing an early end that FRAME_ERROR does not (interface
  specification, section 2.3). Release 1.4 mends it; a chip that keeps
  release 1.3 keeps the fault.
* Workload power is 24.89 mW (section 8), 1.80 mW above release 1.1 (23.09
  mW) and 0.14 mW below release 1.3 (25.03 mW).
* 89 of the 172 signal pins lie elsewhere on their edges than in release 1.3
  (section 2.2), since the pin placer follows the placement.

Release 1.4 is commit 66c6d69 (tag release-1.4) with the layout of runs r4
and r5 (record 23); the views under handoff/ are r4's. Its release run,
``signoff run signoff/tikopia_suu.toml --release`` in a clean checkout of
66c6d69 with r5's results, ended SIGNOFF PASS with 32 checks passed, lock,
rebuilt and record among them: setup +0.194 ns at the slow corner, hold
+0.051 ns at the fast corner, clk port skew 0.330 ns, workload power 24.89 mW,
no spare used. The chip takes its views.

Release 1.3 is commit 43a8350 (tag release-1.3) with the layouts of runs r1
and r2, two clean runs of flow commit b409776 that gave the same base and
fixed layouts (record 22); the views under handoff/ are r1's fixed layout's,
and those under handoff/base/ its base layout's. Its release runs, ``signoff
run --release`` on both configurations with r2's results, ended SIGNOFF PASS:
the fix's configuration with 33 checks passed (setup +0.375 ns at the slow
corner, hold +0.048 ns at the fast corner, clk port skew 0.157 ns, no cell
added, removed, moved or resized against the base, 573 nets rerouted), the
base configuration with 31. The chip takes the fixed layout's views.

Release 1.2 is commit d215189 with the layout of runs s6 and s7, two clean
runs of flow commit 2910d77 that gave the same layout (record 18). Its
release run (``signoff run --release`` on s7's results) ended SIGNOFF PASS
with 31 checks passed: setup +0.271 ns at the slow corner, hold +0.040 ns at
the fast corner, clk port skew 0.124 ns. Release 1.1 is commit 54575ac with
the layout of clean6 (record 16), whose commit does not build that layout
again (record 17). Release 1.0 is commit 5599b8d with the layout of clean5
(record 15).
