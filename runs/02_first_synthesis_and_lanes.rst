.. ===========================================================================
.. 02_first_synthesis_and_lanes.rst    cell counts that set LANES
.. ===========================================================================

First synthesis and the choice of LANES
=======================================

The first synthesis of the full RTL, at LANES = 16, gave 41,084 cells: 7 SRAMs,
7,164 buffers, 2 ties and 33,911 logic cells (23,963 combinational, 9,706
flops, 242 clock gates), 1.812 mm2 with the SRAMs. The same RTL (commit
5f4910f) was then synthesized at each lane count with the flow's settings
(flat, ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1).

The counts are listed below, logic cells with buffers and ties aside.

======= =========== ======= ============ ===========
LANES   Logic cells Flops   Clock gates  Buffers
======= =========== ======= ============ ===========
8       32,550      9,704   246          6,814
16      33,551      9,800   242          7,078
32      35,637      10,003  240          7,708
======= =========== ======= ============ ===========

The flops of the coarse store, the SRAM I/O registers and the census windows do
not depend on LANES, so the three counts lie close together. LANES = 8 lies
nearest the specification's 31,000 and was chosen (commit 2187e34). At LANES 8
a slot is eight cycles, and the workload run gives 12.966 Mpixel/s against the
goal of 9.2.
