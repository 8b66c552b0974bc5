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

Release 1.3 hands off the fixed layout, which is the base layout with the
FRAME_ERROR fix of section 10.1 made on its spare cells in the metal and via
layers alone. Every measured figure in these notes is of the fixed layout of
runs r1 and r2 (records 20 to 22, RTL frozen at 7fbb9dd with the fix's patch
eco/rtl.patch, flow commit b409776), unless another run is named. These are
two clean runs of one commit. Their base layouts are the same at every stage
and the same as that of run m1 (record 20), and their fixed layouts and views
are the same as well. The committed hand-off views are those of r1. The
supply straps and the layers over the block were read from run
clean_a777694, whose grid script and outline are the same. The release runs'
verdicts are given in section 11.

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
West   Metal3    36    y = 1,265.36 to 1,402.48     s_left_*, s_right_*
East   Metal3    28    y = 1,265.36 to 1,288.24     m_depth_*
South  Metal2    108   x = 1,629.50 to 2,435.14     clk, hclk, rst_n, hresetn,
                                                    AHB-Lite, scan_en, scan_mode,
                                                    scan_in, scan_out
North  none      0
====== ========= ===== ============================ =================================

The streams enter at the mouth of the census channel and the depth stream
leaves at the mouth of the phase channel, at the same height, so the warp
engine abuts the west edge and the depth wires cross to the packer from the
east edge. The picture below shows the pins by edge with the placed cells of
the fixed layout of run r1, coloured by unit, drawn from its final database
by flow/unit_image.py (``make cell-pictures``).

.. figure:: units.png
   :width: 900

   Placed cells of run r1 by unit, the seven SRAMs and the pins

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
r1, 93 inputs carry a gate area (2 of them a diode as well), 71 outputs a
diffusion area, and the 8 unread inputs neither. Against release 1.2 the LEF
differs only in the antenna areas of 20 inputs, which follow the flow changes
of records 19 and 20. The gate area of s_left_tdata[19:8], s_left_tvalid,
s_left_tuser, s_left_tlast, s_right_tvalid, s_right_tuser and s_right_tlast
fell from 0.2132 to 0.1807 um2, that of scan_en rose from 0.1807 to 0.3614
um2, and the diffusion area of scan_mode fell from 28.2156 to 8.0616 um2.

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
the block's insertion delay. The figures below are of the fixed layout of run
r1. The mean register arrival comes from the sign-off command, which measures
the port budgets from it. The Liberty figures are the min_clock_tree_path and
max_clock_tree_path arcs of the timing views, rising edge, which a chip timer
takes as the block's insertion delay.

============================= ======= ======= ======= ======= ======= =======
Figure (ns)                   clk                     hclk
----------------------------- ----------------------- -----------------------
                              slow    typ     fast    slow    typ     fast
============================= ======= ======= ======= ======= ======= =======
Mean register arrival         2.680   1.731   1.187   1.143   0.720   0.481
Liberty, min clock tree path  2.146   1.381   0.951   1.063   0.672   0.450
Liberty, max clock tree path  3.057   2.024   1.428   1.114   0.702   0.473
Port skew                     0.157   0.128   0.108   0.029   0.013   0.012
============================= ======= ======= ======= ======= ======= =======

Port skew is the largest distance of a port register's arrival from the mean
(0.5 ns allowed on clk, 0.6 ns on hclk). At every corner the clk figure is
set by u_unwrap.u_phase_delay.gen_lane[1].value[11], a core-branch flop that
arrives after the mean. On release 1.2 (run s7) u_stream_input.left_last set
it at the slow corner and awake at the fast corner, and on release 1.1 (run
clean6) awake set it at 0.422 ns, since the wake branch then arrived after
the core branch's mean. With the flow's extraction at the slow corner, the
core branch's 9,817 registers (spare flops included) arrive from 2.545 to
3.185 ns (mean 2.757 ns), the wake branch's 21 from 2.841 to 2.869 ns and the
243 hclk registers from 1.161 to 1.210 ns, and the SRAM clocks come 0.41 to
0.59 ns ahead of their I/O flops (r1, make clock-report on the fixed layout).
clk first reaches u_core_gate at the root (0.148 ns at its CLK pin, 0.362 ns
at GCLK), which stops the core branch while the core is idle.

The tree of the fixed layout of run r1 is shown below, with each clock net
drawn as lines from its driver to the clock cells and SRAM clock pins that it
feeds. Both trunks start at the clock pins on the south edge. The picture is
drawn from the final database by flow/unit_image.py (``make cell-pictures``).

.. figure:: clock_tree.png
   :width: 900

   Clock tree of run r1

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
ends near the south edge. Their lengths in the fixed layout of run r1 are
listed below.

========= ====== =============== =====================================
Chains    Clock  Flops each      Scan ports
========= ====== =============== =====================================
0 to 6    clk    1,398 or 1,399  scan_in[0] to [6], scan_out[0] to [6]
7         hclk   239             scan_in[7], scan_out[7]
========= ====== =============== =====================================

The shift simulation passes a pattern through every chain of the final
netlist, then shifts awake to 0 and checks that one capture pulse
(scan_en 0, scan_mode 1) passes the core gate and loads a core flop. In
capture scan_mode holds the core gate open, so no scan pattern tests the path
from awake to the gate's enable.

8. Power
========

The power figures of the fixed layout of run r1 are listed below, at the
typical corner with the extracted parasitics. The workload streams three
128 x 32 frames back to back. Idle means the core clock running with no frame
in progress and quiet ports, and the core gate is then closed. The load window
runs from 643 to 997,632 ns of the workload run and the idle window from
1,000,752 to 1,020,752 ns.

==================================== ============== =========================
Figure                               Value          Source
==================================== ============== =========================
Workload, block total                25.03 mW       Sign-off command
Workload, SRAMs                      5.43 mW        Sign-off command
Load window, standard cells          19.56 mW       scripts/power_ratio.sh
Idle window, standard cells          0.518 mW       scripts/power_ratio.sh
Idle to load, standard cells         2.65%          scripts/power_ratio.sh
SRAMs, idle and load windows         0.008, 5.42 mW scripts/power_ratio.sh
Flops behind clock gates             99.4%          scripts/clock_report.tcl
                                     (10,025 of
                                     10,081)
Static IR drop, VDD                  0.077%         Sign-off command
                                     (0.918 mV)
Static IR drop, VSS                  0.065%         Sign-off command
                                     (0.774 mV)
==================================== ============== =========================

In idle the wake branch draws 0.195 mW, the flops 0.202 mW and the clock
buffers up to the core gate and of hclk 0.083 mW. The split of each window by
kind of instance is given in the specification, section 8.3. The IR drop is
the block's own, with ideal supplies on all 33 straps of each net. The chip
grid's drop down to the straps adds to it, and the two must share the 3% limit
of each rail.

9. Hand-off views
=================

9.1 Views
---------

The block is handed off with the views of the fixed layout. ``make
eco-views`` writes them from the fixed layout's final database into
build/handoff_eco, and ``make views`` writes those of the base layout into
build/handoff, one OpenROAD session for each timing corner and for each mode.
The files are listed below. The fixed layout's LEF, three Liberty views and
list are committed under handoff/, and the base layout's under handoff/base/
as the record of the layout that the fix starts from. The sign-off command
checks that each equals the view just rebuilt. signoff/tikopia_suu_eco.toml
holds handoff/ to build/handoff_eco, and signoff/tikopia_suu.toml holds
handoff/base/ to build/handoff.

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
slow and fast extractions of the fixed layout are those that
eco/frame_error.tcl makes after the fix, and those of the base layout are the
routed-database repair's, both made as the sign-off command makes them. The
typical one is the flow's. Each SDC is written by write_sdc after reading the
mode's constraints on the final database, so its port delays refer to a
register clock pin of this netlist.
The reasons for its exceptions stand in the project's own constraints.

Each committed view starts with a line that names its generator, and the list
names the run and the commit that the database came from. The fixed layout's
list names its run as eco, the flow variant.

The chip takes the LEF and Liberty views under handoff/ and the fixed
layout's GDS, netlist, SPEF and SDC from ``make eco-views``
(build/handoff_eco). The views under handoff/base/ and build/handoff are of
the base layout, which lacks the fix, and are not for the chip.

9.2 Rebuilding
--------------

``make signoff`` writes the views of both layouts from its own build before
the sign-off command runs. The commands listed below rebuild or check them
alone.

=================================================== ===================================
Command                                             Result
=================================================== ===================================
make views                                          Base layout's views of build/flow's
                                                    final database, in build/handoff
make views RESULTS=FOLDER RUN_NAME=NAME             Views of another run's results,
RUN_COMMIT=HASH                                     without running the flow
make eco-views                                      Fixed layout's views of the flow
                                                    variant eco (make eco-layout), in
                                                    build/handoff_eco
make check-views                                    Fresh-session read of the LEF and
                                                    Liberty in build/handoff
make check-views HANDOFF=build/handoff_eco          The same read of the fixed layout's
make handoff                                        The read of both folders, then the
                                                    LEF, Liberty and list of
                                                    build/handoff copied to
                                                    handoff/base/ and those of
                                                    build/handoff_eco to handoff/, for
                                                    commit
make cell-pictures                                  doc/units.png, doc/clock_tree.png
=================================================== ===================================

The read check loads the kit's technology LEF, the block LEF and one Liberty
view in a fresh OpenROAD session for each corner. It fails on any warning or
error, a missing file, a crash or a time-out of 300 s. On the views of both
layouts of runs r1 and r2 all three sessions read without a warning. A
Liberty view cut short at 60,000 bytes failed with a syntax error, and a LEF
with an unknown layer failed on its warning.

10. Spare cells
===============

The block carries spare cells for a logic fix in the metal and via layers
alone. They stand in clusters over the standard-cell area, which the
specification gives in section 7.6 with the cells of each cluster. The base
layout of run r1 carries 617 logic spares in 45 clusters, or 2.0% of the
logic cells, with 192 tie cells and 90 diodes, as release 1.2 (runs s6 and
s7) and runs s4 and s5 of record 17 did. The FRAME_ERROR fix of section 10.1
uses nine of the logic spares and one diode. The table below gives the counts
of the base layout, the spares that the fix uses, and the counts and
distances of those left in the fixed layout of run r1 (``make spare-report``
with SPARE_USED=1, record 22).

================ ============ ====== ============ ====================
Cell             Count        Used   Left within  Largest distance to
                                     60 um of     the nearest left
                                     status       (um)
================ ============ ====== ============ ====================
sg13g2_inv_2     94           2      16           249.3
sg13g2_nand2_1   106          3      27           248.8
sg13g2_nor2_1    90           0      14           245.7
sg13g2_a21oi_1   49           1      10           243.6
sg13g2_o21ai_1   45           0      7            245.7
sg13g2_mux2_1    45           0      7            244.0
sg13g2_xor2_1    45           0      7            248.6
sg13g2_buf_2     45           0      7            248.2
sg13g2_buf_8     45           0      7            247.8
sg13g2_sdfrbpq_1 49 clk,      2 clk, 9 clk,       247.6
                 4 hclk       1 hclk 3 hclk
================ ============ ====== ============ ====================

Every input of a spare gate, and D, SCD and SCE of a spare flop, is tied low
through an sg13g2_tielo beside it (at most seven inputs to a tie cell), and
every output is open. A spare flop's CLK is on its clock domain's tree and
its RESET_B on that domain's reset tree: clk flops below the core gate, with
the core reset, and hclk flops on the hclk tree, with hresetn. The clk spares
stop with the core clock in idle, and the four hclk spares and their group
buffer run in idle. The clk spares sit below the core gate and count as gated
in the gated-flop share, which is 99.4% on run r1 (10,025 of 10,081 flops).
The spare flops are in no scan chain.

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
   base's final database, as section 10.1 gives.

10.1 FRAME_ERROR fix
--------------------

The fix of the two FRAME_ERROR cases of the interface specification, section
2.3, is made this way on the spares of the base layout (specification, section
7.7), and release 1.3 carries it. ``make eco-layout`` runs eco/frame_error.tcl
on the base's final database and finishes the result as the flow variant eco
(build/flow/results/ihp-sg13g2/tikopia_suu/eco), and ``make eco-views``
writes its views into build/handoff_eco, with the same files as section 9.1.
On run r1 the script took the nine logic spares and the diode that the
specification lists in section 7.7, as on run m1. It changed the pins of 21
nets and connected the diode to status_pulse, whose new route broke the
antenna rule at one gate. The router rerouted 573 nets in all, and no cell
was added, removed, moved or resized.

Nothing changes at the ports, the pins, the outline or the supplies. The
fixed layout's LEF is the same file as the base layout's, so the chip
floorplan and its connections stay as they are. Every hand-off view of
release 1.3, the timing views included, is written from the fixed layout,
and the chip takes the views that section 9.1 names. The fix's three
registers are spare flops, so they are in no scan chain and no scan pattern
tests them.

signoff/tikopia_suu_eco.toml signs the fix off beside the base. It holds the
fixed layout to the base's final database (no cell added, removed, moved or
resized, the same ports, pins, outline, clock tree and placement, and
contacts, TopMetal1 and TopMetal2 unchanged), compares the netlist with the
patched RTL and its synthesis, runs the patched bench, whose new runs cover
both cases and each reset alone in mid-traffic, and holds the views under
handoff/ to those in build/handoff_eco.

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
* The three registers of the FRAME_ERROR fix are spare flops in no scan
  chain, so no scan pattern tests them (section 10.1).
* Workload power is 25.03 mW (section 8), 1.94 mW above release 1.1 (23.09
  mW), of it 1.60 mW of clock power, and 0.09 mW below release 1.2 (25.12
  mW).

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
