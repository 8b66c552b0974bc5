.. ===========================================================================
.. specification.rst    tikopia_suu functional and design specification
.. ===========================================================================

============================================
tikopia_suu stereo-assisted phase unwrapping
============================================

1. Design
=========

tikopia_suu is the stereo-assisted phase unwrapping unit of a handheld parcel
dimensioner's depth processor. Two indirect time-of-flight sensors modulated at
60 MHz give a phase that wraps every 2.5 m. The block takes the rectified left
stream (amplitude and phase) and right stream (amplitude) from the warp engine,
forms a 5x5 census code for each image, searches 64 disparities for every left
pixel, sums the matching costs over 4x4 blocks, turns each block's best
disparity into a coarse depth, and gives every pixel the wrap count whose depth
lies nearest that coarse depth. The result leaves as a 24-bit depth stream.

The block is one flat level in IHP SG13G2 with seven 512x64 single-port SRAMs.
The core clock runs at 117.5 MHz (8.51 ns) at the slow corner. Calibration and
status are reached over an AHB-Lite port on a 50 MHz fabric clock that is
asynchronous to the core.

The sizing parameter LANES (8, 16 or 32) sets the number of Hamming lanes. A
pixel pair takes max(S, 3) core cycles, with S = 64 / LANES, since each input
port takes at most one transfer every three cycles. At LANES = 32 pixel slots
therefore wait for their pair.

2. Function
===========

This section is bit-exact. The reference model in ``model/`` implements it, and
the RTL output must equal the model's for every pixel.

2.1 Frames
----------

A frame is W columns by H rows, read from the active settings at the start of
the frame. W is a multiple of 4 from 64 to 640, and H is a multiple of 4 from 8
to 480. Pixel (x, y) is column x of row y, and pixels arrive in raster order.

2.2 Census transform
--------------------

Each image has its own census transform of the 8-bit amplitude A. The code of
pixel (x, y) has 24 bits, one for each neighbour (x + dx, y + dy) of the 5x5
window with dx and dy from -2 to 2, the centre excluded. Neighbours are taken in
raster order (dy outer, dx inner, both rising), and the first neighbour
(dx = dy = -2) is bit 23, the last (dx = dy = 2) bit 0.

A bit is 1 when the neighbour lies inside the frame and its amplitude is
strictly less than the centre's. A neighbour outside the frame gives 0.

2.3 Matching cost
-----------------

For left pixel (x, y) and disparity d from 0 to 63, the cost is the Hamming
distance between the left code at (x, y) and the right code at (x - d, y), from
0 to 24. Where x - d < 0 the cost is 24.

2.4 Block sums
--------------

Block (bx, by) holds the pixels with x / 4 = bx and y / 4 = by. Its sum for
disparity d is the total of the 16 costs at d, from 0 to 384 (9 bits). A row of
the frame has W / 4 blocks, at most 160.

2.5 Block winner
----------------

With C(d) the block sums:

* The best disparity dB is the d with the smallest C(d). Ties go to the smaller d.
* The second-best cost C2 is the smallest C(d) over all d other than dB. It
  equals C(dB) when the minimum is shared.
* The block is unique when 8 x (C2 - C(dB)) > C(dB).
* The subpixel offset is 0 when dB is 0 or 63. Otherwise, with c0 = C(dB - 1),
  c1 = C(dB) and c2 = C(dB + 1), it is 8 x (c0 - c2) / (c0 + c2 - 2 x c1),
  truncated toward zero. The divisor is at least 1, because c0 > c1 and c2 >= c1,
  so the offset lies from -7 to 8.
* The subpixel disparity is Q = 16 x dB + offset, in 1/16 pixel.

2.6 Coarse depth
----------------

The focal-length-times-baseline constant K (24 bits) is f x B x 64, with the
focal length f in pixels and the baseline B in mm, so that K / Q is a depth in
0.25 mm units. The coarse depth of a block is floor(K / Q). It is invalid when
Q = 0 or floor(K / Q) > 65,535. An invalid block has coarse depth 0xFFFF. The
block is confident when it is unique and valid. An invalid block's pixels are
still unwrapped against G = 0xFFFF (normally giving n = 3) and carry
confidence 0.

2.7 Unwrap
----------

The left phase p of each pixel is 12 bits, a fraction of one modulation cycle.
R is the unambiguous range in 0.25 mm units (14 bits, 10,000 for 2.5 m). Every
value of R is accepted, and R = 0 gives depth 0 with n = 0. The
candidate depth for wrap count n from 0 to 3 is

    D(n) = ((4096 n + p) x R + 2048) >> 12 = n x R + ((p x R + 2048) >> 12)

Each pixel takes the n whose D(n) lies nearest the coarse depth G of its block,
\|D(n) - G\| smallest, with ties going to the smaller n. The output is depth D(n),
wrap count n, and the confidence of the block.

2.8 Output stream
-----------------

Every frame started gives exactly W x H output transfers in raster order:
m_depth_tdata[15:0] is the depth, [17:16] the wrap count, [18] the confidence,
and [23:19] are 0. m_depth_tuser marks pixel (0, 0) and m_depth_tlast every
pixel with x = W - 1.

2.9 Stream alignment and errors
-------------------------------

The two input streams are consumed in pairs: left transfer i and right
transfer i of a frame form pixel i, at x = i mod W and y = i / W.

* Between frames each stream discards transfers until one with TUSER set. That
  transfer is left on its port until both ports hold one, and the two are then
  taken in the same cycle as pixel 0 of a new frame. A frame starts only when
  the core is idle and an active setting exists.
* Pixel 0 is taken on TUSER alone, and its TLAST is not checked.
* In a frame, pixel i (i > 0) is checked on both streams before either transfer is
  taken: TUSER must be 0, and TLAST must be 1 exactly when x = W - 1.
* A failed check on either stream ends the frame early at pixel i. Neither
  transfer of pixel i is taken. Both streams discard up to their next TUSER,
  so that an early TUSER transfer starts the next frame. A frame that ended
  early counts both as a frame ended and as a frame ended early when it ends
  with its last output slot (section 4.5), not at the failed check.

A frame that ended early still gives W x H output transfers. Pixel (x, y) of
block (bx, by) is complete when the pixels received before the error include
every input pixel that the block's census codes read, that is, when
i > min(4 by + 5, H - 1) x W + min(4 bx + 5, W - 1). A complete pixel is output
as in 2.7. Every other pixel is filled with depth 0, wrap count 0 and
confidence 0.

A core reset (rst_n) abandons the frame in progress. Its remaining output is
not sent, and the output stream resumes with the next frame's pixel (0, 0).

3. Microarchitecture
====================

3.1 Slots
---------

The core works in slots. A slot takes one pixel pair from the input pair
buffer, or is virtual while a row or a frame is flushed. Slots follow a raster
of P = W + 2 slots a row: slot (sx, sy) has sx from 0 to W + 1 and sy from 0
upward. Rows 0 to H - 1 carry pixels at sx < W. Slots W and W + 1 of each row,
rows H and H + 1, and the drain rows after them are virtual. The census of
centre (x, y) is formed in slot (x + 2, y + 2).

A slot starts at most once every S cycles. A pixel slot starts only when the
pair buffer holds a pixel and the output FIFO has room for every pixel that
started slots can still produce. A virtual slot needs only that room. Both
conditions come from registers, so neither m_depth_tready nor an input TVALID
reaches a stage enable or an SRAM enable through logic. After an error, slots
still take the pairs already in the pair buffer, and the rest of the frame's
slots are virtual.

out_room in a cycle counts every slot started up to the cycle before, and a
slot may start one or two cycles after out_room is seen, so the unwrap keeps
room for two more pixels than it holds. A coarse-store entry changes at the
clock edge that ends its coarse_write cycle.

Every unit follows a fixed schedule counted from the slot's first cycle and
never stalls inside a slot. Units pass results to the next unit with a
one-cycle strobe, and the data stays valid until the next strobe.

3.2 Internal interfaces
-----------------------

The slot bus is driven by ``slot_control`` from flops.

=================== ====== ===================================================
Signal              Width  Meaning
=================== ====== ===================================================
slot_go             1      First cycle of a slot, at least S cycles apart
slot_x              10     Slot column sx
slot_y              10     Slot row sy, drain rows included
slot_pixel          1      The slot carries a received pixel pair
slot_left_amp       8      Left amplitude, valid with slot_pixel
slot_right_amp      8      Right amplitude, valid with slot_pixel
slot_phase          12     Left phase, valid with slot_pixel
frame_start         1      One cycle ahead of a frame's first slot
frame_width         10     W, stable from frame_start to the frame's end
frame_height        9      H
frame_range         14     R
frame_focal         24     K
frame_delay         13     D, the unwrap's delay in slots
frame_error         1      The frame ended early (set until frame_start)
error_index_x       10     x of the first pixel not received
error_index_y       9      y of the first pixel not received
out_room            1      From the unwrap: a slot may start
frame_done          1      From the unwrap: the frame's last pixel is queued
=================== ====== ===================================================

Each ``census`` instance drives a code bus one fixed latency after slot_go.
Both instances are the same module on the same slot bus, so the left and right
codes of a centre appear in the same cycle.

=================== ====== ===================================================
Signal              Width  Meaning
=================== ====== ===================================================
code_go             1      Strobe, once a slot
code_valid          1      The centre lies inside the frame
code_x, code_y      10, 9  Centre position
code                24     Census code
=================== ====== ===================================================

``disparity_search`` gives the costs of a centre in S groups of LANES lanes.
Lane l of group g holds disparity g x LANES + l.

=================== ========= ================================================
Signal              Width     Meaning
=================== ========= ================================================
cost_go             1         Strobe, once a group
cost_group          5         Group g, 0 to S - 1
cost_x, cost_y      10, 9     Pixel position
cost_lanes          5 LANES   Lane l at bits 5l + 4 to 5l
=================== ========= ================================================

``cost_accumulator`` gives each block's final sums once its last census row
has been added. The sums stay valid until the next final_go, at least 4S
cycles later.

=================== ====== ===================================================
Signal              Width  Meaning
=================== ====== ===================================================
final_go            1      Strobe, once a block
final_bx, final_by  8, 7   Block position
final_sums          576    C(d) at bits 9d + 8 to 9d
=================== ====== ===================================================

``block_winner`` writes its coarse store, 160 entries of 18 bits, and the
unwrap reads it by block column. The read is registered in two levels, so
coarse_read_data shows entry coarse_read_bx two cycles later, as the entry
stood one cycle after the index was given.

=================== ====== ===================================================
Signal              Width  Meaning
=================== ====== ===================================================
coarse_write        1      Strobe, one entry written
coarse_write_bx     8      Entry written
coarse_write_by     7      Block row of the entry
coarse_read_bx      8      Entry read, from the unwrap
coarse_read_data    18     Depth [15:0], unique [16], valid [17]
=================== ====== ===================================================

3.3 Cost vector storage
-----------------------

A block's 64 sums of 9 bits fill nine 64-bit words, word w holding bits
64w + 63 to 64w of final_sums. Word w of block bx is kept in SRAM w mod 3 at
address 3 bx + w / 3, so one access of all three SRAMs moves 192 bits and 480
of the 512 words are used. For each block and census row the accumulator reads
the three words, adds the row sum and writes them back. Census row 4 by + 0
writes without reading, and row 4 by + 3 reads and sends the final sums to the
winner in place of writing.

3.4 Coarse store and unwrap delay
---------------------------------

Block row r is written while census row 4r + 3 streams, that is during input
slot row 4r + 5 (its last blocks early in row 4r + 6), and the unwrap reads it
for output rows 4r to 4r + 3. The unwrap runs a fixed D slots behind the input
within a frame, so a single copy serves. L is the number of slots from the slot
that takes a block's last input pixel (slot (4bx + 5, 4r + 5)) to that block's
coarse-store write. The first read of an entry follows its write when
D >= 5P + 6 + L. Its last read comes before the next block row overwrites it
when D <= 6P + 1 + L', where L' is the overwrite's own delay in slots. A slot
that waits for input shortens L' to as little as 0, so the bound used is
6P + 1. D is derived at each frame start from the active W:

    D = floor((11 P + 7 + L) / 2)

with L the design constant L_SLOTS. The window is P - 5 - L slots wide, 53 slots
at W = 64 with L = 8 (LANES = 8, section 4.2). An assertion checks the order on
every entry.

3.5 Phase delay
---------------

The two phase SRAMs are used together as one 128-bit word of ten 12-bit
phases. They form a first-in first-out delay of the frame's pixels, written in
input order and read D slots later, with one write and one read every ten
pixels. Section 4.4 gives the words in use. The pointers restart at every
frame start. The last partial word of a frame is written at its last pixel, and
also at the first slot after an error, because complete pixels of the last rows
can still sit in it.

4. Slot schedule and latency
============================

4.1 Schedule in a slot
----------------------

Each unit works on a slot at fixed cycle offsets. The table below counts cycles
from slot_go (cycle 0) of the slot that forms the census of centre (x, y). Each
entry is the cycle in which the strobe or the SRAM enable is high, in general
and at LANES = 8 (S = 8).

================== ==================================== ================ ========
Unit               Event                                Cycle            S = 8
================== ==================================== ================ ========
census             Row-buffer SRAM enable               1                1
census             code_go                              3                3
disparity_search   Lane groups issued                   4 to 3 + S       4 to 11
disparity_search   cost_go, groups 0 to S - 1           6 to 5 + S       6 to 13
cost_accumulator   Last group of column 4bx + 3         5 + S            13
cost_accumulator   Cost SRAM reads, slices 0 to 2       7 + S to 9 + S   15 to 17
cost_accumulator   Cost SRAM writes, slices 0 to 2      10 + S to 12 + S 18 to 20
cost_accumulator   final_go (census row 4by + 3)        12 + S           20
block_winner       coarse_write                         33 + S           41
block_winner       Entry seen by the unwrap's read      34 + S           42
================== ==================================== ================ ========

A code thus follows slot_go by 3 cycles, and final_go follows a block's last
code by 9 + S cycles. coarse_write follows final_go by 21 cycles: 7 for the
search tree, 5 for the subpixel division and 9 for the depth division and the
entry register. The coarse store's two-level read shows an entry as it stood a
cycle earlier, which adds the last cycle.

In any slot, a phase word write to the phase SRAMs, when one is due, is
issued in cycle 1 and a read in cycle 2. The unwrap works in the output slot of
pixel (x, y), D slots after the slot that took it. Counted from that slot's
slot_go, stages A, B and C follow in cycles 1 to 3, and stage C writes the
output FIFO at the end of cycle 3. The entry is held from cycle 4, and
m_depth_tvalid rises in cycle 5 at the earliest.

4.2 Coarse-store delay
----------------------

L_SLOTS counts the slots from slot (4bx + 5, 4r + 5), which forms a block's last
census code, to the first slot in which the unwrap can read the block's entry.
That is 34 + S cycles (section 4.1). The RTL rounds it up to whole slots and
adds two slots of margin, L = ceil((34 + S) / S) + 2, which gives L = 8 at
LANES = 8 (42 cycles), 12 at LANES = 16 (38 cycles) and 20 at LANES = 32
(36 cycles). A slot that waits for input only makes the true figure smaller.

At each frame start slot_control forms D = floor((11P + 7 + L) / 2) as
11P / 2 + floor((7 + L) / 2), since P is even. D is the middle of the window of
section 3.4, from 5P + 6 + L to 6P + 1. The window and D at three widths are
listed below. D lies inside the window in every case, at least 20 slots from
either end.

===== ===== ===== ============ ======= ========
W     P     LANES 5P + 6 + L   D       6P + 1
===== ===== ===== ============ ======= ========
64    66    8     344          370     397
64    66    16    348          372     397
64    66    32    356          376     397
320   322   8     1,624        1,778   1,933
320   322   16    1,628        1,780   1,933
320   322   32    1,636        1,784   1,933
640   642   8     3,224        3,538   3,853
640   642   16    3,228        3,540   3,853
640   642   32    3,236        3,544   3,853
===== ===== ===== ============ ======= ========

4.3 Block winner budget
-----------------------

The final sums of a block row arrive once every four slots, that is every 4S
cycles: 32 at LANES = 8, 16 at 16 and 8 at 32. Each stage takes a block in the
number of cycles listed below before it can take the next. The search reads
final_sums until 6 cycles after final_go and the block position until 7.

================= ====== ===============================================
Stage             Cycles Work
================= ====== ===============================================
Read-add-write    6      Three reads, three adds, three writes
Search            8      Four chunks of 16 costs through a merge tree
Subpixel division 5      Load, four restoring steps
Depth division    8      Eight radix-4 steps, next load in the last one
================= ====== ===============================================

Every stage fits 4S at each lane count (design review, item R2). At LANES = 32
the search and the depth division use all 8 cycles, and at LANES = 8 they use a
quarter of 32. The RTL asserts that final_go comes at least 4S cycles after the
previous one with the search idle, that each divider is free when it starts, and
that the accumulator's steps have ended when the next block is done.

4.4 Latency
-----------

A pixel's depth enters the output FIFO in the output slot D slots after the
slot that took the pixel, and reaches the port 5 cycles after that slot starts
at the earliest. D is 5.5 to 5.7 rows of P slots at every width and lane count
(5.51 rows at W = 640 and LANES = 8, 240.9 us at full rate), and 6P + 1 slots at
most, inside the specification's eight-row limit.

The phase SRAMs hold 512 words of ten phases, 5,120 phases. Only pixel slots
write a phase, W of every P slots. At W = 640 and LANES = 8 the 3,538 slots that
a phase waits hold at most 5 x 640 + 328 = 3,528 phases, which span at most 354
words (355 at LANES = 32). A write therefore never reaches a word that is still
to be read, across the pointers' wrap at 512.

The last block of block row r has its last census code formed in slot
(W + 1, 4r + 5), the last slot of input row 4r + 5. Its entry can be read
ceil((34 + S) / S) slots later at most, 6 slots at LANES = 8 and 18 at 32, less
than one row (P is 66 or more). The winner thus finishes a block row within one
input row of its last census row, inside the specification's two-row limit.

4.5 Throughput
--------------

A pixel slot starts every S cycles while a pair and FIFO room are available,
and a row takes P slots. A frame ends with its last output slot, D slots after
its last pixel, and the next frame starts after the settings fetch (the
interface specification, section 3.1) and the start sequence. At full rate a
frame therefore takes S x ((H - 1) P + W + D) cycles plus that start.

At LANES = 8 and VGA (W = 640, H = 480, D = 3,538) a frame takes 311,696 slots,
21.22 ms, so frames sent back to back carry 14.48 Mpixel/s (47 frames a second)
against the goal of 9.2 Mpixel/s. Inside a row the rate is 14.64 Mpixel/s.

The testbench's workload run streams three 128 x 32 frames back to back with
the output always ready, and measures from the first accepted pixel to the
last. With P = 130 and D = 722 that window is two frames of 4,880 slots and
4,157 slots of the third, which predicts 12.97 Mpixel/s. The run measured
12.966 Mpixel/s at commit c343ca4, against the goal of 9.2 Mpixel/s.

5. Clocks, modes and resets
===========================

clk clocks the core and hclk the AHB-Lite registers and their side of the
crossing. The two are asynchronous. clk splits at its root, beside its port
buffer on the south edge, into two branches. The wake branch clocks
u_reset_sync, u_wake_control and the clk side of the three handshake
synchronizers, and runs whenever clk runs. The core branch clocks every other
clk flop, the 250 group gates and the seven SRAMs, behind one clock gate at the
root, u_core_gate, which stops it while the core is idle (section 8.4). Two modes are timed at slow_1p08V_125C and
fast_1p32V_m40C, with the settings listed below. The kit gives the SRAM's fast
view at 1.32 V and -55 C, and that view is used at the fast corner.

====== ======== ======== ======= ========= ======== =====================
Mode   clk      hclk     scan_en scan_mode rst_n    Port delays
====== ======== ======== ======= ========= ======== =====================
func   8.51 ns  20.0 ns  0       0         Applied  Section 6.4
shift  40.0 ns  40.0 ns  1       1         Held 1   10 ns in and out
====== ======== ======== ======= ========= ======== =====================

scan_mode at 1 takes the core reset straight from rst_n around its
synchronizer, so that the tester controls it, and forces A_MEN of every SRAM
low in the wrapper, so that shift leaves the SRAM contents alone. The hclk side
has no reset synchronizer to bypass, because it uses hresetn directly. scan_en
at 1 drives SCE of every clock gate, so that each gated clock follows clk
during shift, and once the chains are stitched it selects the scan input of
each scan flop. Both are held constant in each mode.

The flops are replaced by scan flops at the floorplan step and stitched after
the first global placement into eight chains without clock mixing. Chains 0 to
6 hold the clk flops, cut by position into seven vertical strips of equal count
(1,398 or 1,399 flops each at release 1.4, runs r4 and r5), and chain 7 holds
the 240 hclk flops. Each chain
snakes up and down its strip in 40 um columns, so that it starts and ends near
the south edge, where the scan ports are placed. Chains follow position alone,
so a second stage need not follow its first, and the stitch stops if a chain
would end on a synchronizer's first stage. The
scan ports are timed against their own chain's clock, in shift at 10 ns and in
func at half a period. The RTL ties scan_out low, and stitching replaces the
ties.

What each reset clears, what the other domain sees and each reset's minimum
length are given in the interface specification, section 3.5. rst_n is bounded
by one clk period to its synchronizer, with no hold check. hresetn is timed as
an AHB-Lite input, which covers recovery and removal at the hclk flops.

The core reset (the output of u_reset_sync's scan_mode mux) and hresetn
(behind its port buffer) each reach their flops through a buffer tree that
the placement step builds before the clock tree (flow/reset_tree.tcl). The
loads are split in halves across the longer side of their box until a part
holds at most 8 loads within 250 um of half perimeter, each level above may
span twice as much, and an sg13g2_buf_16 beside the driver feeds the top. Each
buffer is sized up from sg13g2_buf_2 until its loads see at most 0.30 ns at
the slow corner, where the die allows. Later repairs may size these buffers
but never buffer the trees again. On run p2 of record 11 (the flow of commit
b88d8ed on the previous netlist) the core tree had 625 loads and 197 buffers
in five levels and the bus tree 183 loads and 37 buffers in three. Recovery
was met with 4.930 ns to spare and removal with 0.310 ns after the clock tree,
at the slow and fast corner. Both edges of each reset pass the same tree, so
the reset lengths of the interface specification are unchanged.

The signals that cross between clk and hclk, and their schemes, are listed in
the interface specification, section 3.3. The constraints bound every path
between the two clocks at one clk period (8.51 ns, clock latency ignored), with
no hold check. The margins of the interface specification, section 3.4, rest
on that bound.

6. Timing budgets
=================

6.1 Common terms
----------------

Both clocks carry 0.26 ns setup and 0.05 ns hold uncertainty. Cell and net
delays are derated by 5% (1.05 late, 0.95 early). Every input is driven by
sg13g2_buf_4 and every output drives 20 fF.

6.2 SRAM read
-------------

The kit Liberty (RM_IHPSG13_1P_512x64_c2_bm_bist, slow_1p08V_125C) gives A_CLK
to A_DOUT of 6.42 ns at an 8 ps clock slew and 6.59 ns at 595 ps, rising, at
the smallest load. Falling is about 0.11 ns faster, and a 10 fF load adds
0.03 ns. With the 5% late derate that is 6.74 to 6.92 ns. The setup of a
capture flop (sg13g2_sdfrbpq_1) is about 0.3 ns, so at zero clock skew
8.51 - 0.26 - (6.74 to 6.92) - 0.3 = 1.0 to 1.2 ns remain for the A_DOUT wire
and the clock skew.

About 1.1 ns (design review, item R14) leaves no room for a gate, so every
A_DOUT goes straight into a capture flop at the pin edge, clock-gated but with
no mux in front. The capture flops are column_pair in each census, read_words
in the cost accumulator and the two read-ahead buffers of the phase delay,
which take two flops on each A_DOUT bit.

6.3 SRAM inputs and hold
------------------------

Every SRAM input comes from a flop. A_ADDR, A_DIN and A_WEN are driven directly,
A_REN through an inverter and A_MEN through the wrapper's scan_mode gate. Input
setup is under 0.5 ns (negative on A_ADDR and A_DIN), so the inputs keep over
5 ns of slack. Hold is the difficulty at the slow corner. At equal clock and
data slews of 8 ps the Liberty gives 0.85 ns of hold on A_ADDR and 1.05 ns on
A_DIN (0.85 and 0.99 ns at 107 ps), and about 0.4 ns on A_MEN, A_WEN and A_REN.

A scan flop's clock to Q at the slow corner is 0.27 to 0.44 ns at small loads.
With balanced clocks, A_ADDR and A_DIN therefore fall short of hold by about 0.5
to 0.8 ns, which delay cells would fill. The SRAM clock pins are to be taken
from an earlier tap of the tree, about 0.5 ns ahead of their I/O flops. That
leaves at most about 0.35 ns of hold to fill and widens the read budget of 6.2
to about 1.5 to 1.7 ns. These figures are estimates from the Liberty tables.
The tree of section 7.5 took the SRAM clocks 0.47 to 0.55 ns early on its
first routed database, 0.35 to 0.63 ns on run clean_8b6e805 (record 09) and
0.31 to 0.70 ns on run clean_a777694 (record 10). In
the clock tree runs of record 06 this cut the hold buffers after the tree from
1,439 to 162.

6.4 Ports
---------

Port delays are given against the mean clock arrival at the block's registers,
so a port register's latency away from that mean adds to or takes from its
budget. The budgets (ns) and the register at each port are listed below. The
time left in the block is the period less the port delay and the setup
uncertainty, before derates and the register's setup.

=============================== ====== ====== ==============================================
Ports                           Delay  Left   Register at the port
=============================== ====== ====== ==============================================
s_left_*, s_right_* inputs      3.4    4.85   Registered copy of each port, sampled every
                                              cycle, a TVALID flop and the TVALID wake
                                              copy, no logic in front
s_left_tready, s_right_tready   3.4    4.85   A flop each, ANDed with awake (section 8.4)
m_depth_* outputs               4.25   4.00   FIFO output register and m_depth_tvalid flop
                                              (tdata[23:19] tied low)
m_depth_tready                  4.25   4.00   FIFO counts, read pointer, m_depth_tvalid and
                                              two FIFO gate enables, no stage or SRAM enable
AHB-Lite inputs and hresetn     9.0    10.74  Address-phase selects after one decode level,
                                              staging registers, published-set gate enable
                                              (hwdata[0]), STATUS clear bits, and the
                                              asynchronous resets (hresetn)
hrdata                          9.0    10.74  Select and register flops through one AND-OR
                                              level (hreadyout and hresp constant)
=============================== ====== ====== ==============================================

7. Floorplan
============

7.1 Outline
-----------

The outline was sized from the synthesized netlist at the first RTL freeze and
is now held fixed (flow/core_size.tcl takes CORE_WIDTH_UM and CORE_HEIGHT_UM).
Starting utilization is the synthesized cells, each flop counted at the area of
the scan flop that replaces it and synthesis buffers left out, plus the SRAMs,
over the core area. The target was 46%, with the die 1.5 times as wide as it
is tall, core margins of whole sites (10.08 um) at the sides and whole rows
(11.34 um) at top and bottom, and the core rounded up to whole rows and sites.
A core of (0.826 + 1.051) / 0.46 = 4.08 mm2, rounded up to 436 rows of 3.78 um
and 5,180 sites of 0.48 um, gave 45.8%.

The RTL was first frozen at commit 001d714, with the outline of run full2 of
runs/08. The core clock gate of section 8.4 changed the RTL after that freeze,
and the RTL was frozen again at commit 9423aab with the same outline. Commit
7fbb9dd then took the right census unit's code_go out of core_busy (section
8.4), which changes no behaviour, and the RTL is frozen at that commit with
the same outline. The figures of the three netlists are listed below.
Release 1.4 changes the RTL once more, for the FRAME_ERROR fix of section
7.7, with the same outline: its synthesis in runs r4 and r5 counted 10,031
flops, three more than 7fbb9dd's, and 32,527 cells with the SRAMs against
32,433 for 7fbb9dd in run r3, the same flow (synth_stat.txt).

================================== ================== ================== ==================
Item                               001d714 (full2)    9423aab (clean3)   7fbb9dd (clean5)
================================== ================== ================== ==================
Logic cells, synthesis             30,543             30,524             30,522
Flops                              10,018             10,028             10,028
Cell area with scan flops          0.826 mm2          0.827 mm2          0.827 mm2
SRAMs, 7 of 784.48 x 191.34 um     1.051 mm2          1.051 mm2          1.051 mm2
Core                               2,486.40 x         2,486.40 x         2,486.40 x
                                   1,648.08 um        1,648.08 um        1,648.08 um
Die                                2,506.56 x         2,506.56 x         2,506.56 x
                                   1,670.76 um        1,670.76 um        1,670.76 um
Die aspect                         1.50               1.50               1.50
Starting utilization               45.8%              45.8%              45.8%
================================== ================== ================== ==================

7.2 SRAM placement
------------------

The SRAMs stand in three stacks flush with the core edges. Every SRAM pin lies
on the macro's south edge, so R0 keeps the pins south and MX turns them north.
The current positions (lower-left corners in die coordinates) are listed below.

================ ========== ========== ====== ===================
SRAM             x (um)     y (um)     Orient Pin edge faces
================ ========== ========== ====== ===================
u_census_left    10.08      1,468.08   R0     North-west channel
u_census_right   10.08      1,073.52   MX     North-west channel
u_phase_0        1,712.00   1,468.08   R0     North-east channel
u_phase_1        1,712.00   1,073.52   MX     North-east channel
u_cost_1         10.08      404.46     R0     South-west channel
u_cost_0         10.08      11.34      MX     South-west channel
u_cost_2         804.96     11.34      MX     Logic to the north
================ ========== ========== ====== ===================

Each channel is 200 um or a little more, rounded to whole rows (203.22 um in
the north stacks and 201.78 um in the south-west). Keep-outs are 10 um on each
pin edge and 30 um on the other edges, and rows are cut under them. A gap under
60 um between two keep-outs, or between a keep-out and the core edge, is blocked
as well. In the current outline the only such gap, 10.40 um between cost_0 and
cost_2, lies inside their side keep-outs.

The stream ports are placed on the west edge at the mouth of the census channel
(y from 1,264.86 to 1,468.08 um), and the depth ports on the east edge at the
mouth of the phase channel, at the same height. AHB-Lite, clk, hclk, rst_n,
hresetn and the scan ports are placed on the south edge, from 40 um east of
cost_2 (x = 1,629.44 um) to 40 um short of the east corner.

7.3 Power grid and routing
--------------------------

Metal1 rails of 0.44 um follow the rows and connect to vertical TopMetal1
straps, 2.20 um wide every 75.60 um, which are the block's supply pins. Over
each SRAM a macro grid of horizontal Metal5 straps, 1.80 um wide every
12.60 um, joins the SRAM's vertical Metal4 VDD!, VDDARRAY! and VSS! pins to
TopMetal1, with at least three VDD straps across the 38.8 um periphery band.
VDDARRAY! is tied to VDD. Nothing is drawn on TopMetal2, which carries the chip
grid. The static IR drop (3% per rail) has not been analysed yet.

Signals route on Metal2 to Metal5. TopMetal1, which the limits allow, is kept
for supply. Global routing leaves 65% of Metal2 and 50% of Metal3 to pin access
under the crowded centre, and takes 15% off Metal4 and Metal5.

7.4 Channel capacity
--------------------

Each census SRAM has 75 input flops (enable, write, 9 address and 64 data bits)
and 64 capture flops. The cost SRAMs have 64 data and 64 capture flops each and
share 11 enable, write and address flops, and cost_2's 128 stand at its own pin
edge outside the channels. The phase SRAMs share 11, take 64 and 56 write-data
flops from the ten 12-bit lanes (A_DIN[63:56] of phase_1 is tied low), and load
128 and 112 capture flops, because each A_DOUT bit loads both read-ahead
buffers. The flops that each channel must hold, at the scan-flop area of
63.5 um2, are listed below.

============ ============================== ========= ========== ======
Channel      SRAMs                          I/O flops Area (um2) Share
============ ============================== ========= ========== ======
North-west   u_census_left, u_census_right  278       17,650     12.7%
North-east   u_phase_0, u_phase_1           371       23,560     16.9%
South-west   u_cost_1, u_cost_0             267       16,960     12.2%
============ ============================== ========= ========== ======

Between the 10 um keep-outs a channel keeps 47 rows of 3.78 um along the
784.48 um of the SRAMs, 139,370 um2, room for about 2,190 scan flops. If hold is
fixed with balanced clocks, one or two delay cells of 16.3 um2 on each SRAM
input add up to 3.5%. The channels thus hold their I/O flops and hold cells
with room to spare (design review, item R8). These shares are estimates from
the RTL counts, and the placed channels have not been measured.

7.5 Clock tree
--------------

The tree has two levels. A trunk from each clock port reaches every clock gate,
every SRAM clock pin and every group of free-running flops, and below each gate
a leaf tree reaches its register group. The tree builder builds the trunk to
the gates and every leaf tree at once from one list of nets
(flow/clock_tree.tcl), with clusters of 8 sinks, buffers every 250 um, no
insertion-delay balancing of its own and no dummy loads: its balancing added
chains of delay buffers and 1.84 ns of skew between gated groups in the first
routed trial, and its dummy loads toggle while every gate is closed. The SRAM
clock pins and the free-running flops leave their nets before the tree is
built.

On clk the trunk starts at the core gate (section 8.4). Before the tree is
built, flow/clock_tree.tcl places u_core_gate in the first row above the clk
pin and makes it FIRM, since the tree builder otherwise moves every clock gate
towards its loads, and the tree builder builds the core trunk from the gate's
output, core_clk, to the 244 group gates that synthesis keeps on clk. The clk
port buffer drives the core gate and the wake branch, whose 21 flops are
gathered into groups like the free-running flops below. Since the core branch
stops in idle, its trunk keeps the tree builder's sg13g2_buf_16 for a short
insertion delay, and only the wake feed and the hclk trunk, which run in idle,
are sized down (record 12). After the tree, flow/post_cts.tcl makes these
changes in order:

1. A port buffer (sg13g2_buf_16) is placed just inside the core above each
   clock pin, and the core gate gets an sg13g2_buf_16 of its own on its output.
2. The free-running flops of each branch (wake, core and hclk) are split in
   halves across the longer side of their box until each part holds at most 8
   (FREE_GROUP_SIZE). Each part gets an sg13g2_buf_2 at its centre, fed from
   the nearest trunk net of its branch, one with fewer than 8 loads where
   there is one. The wake groups are fed from the root net through a line of
   sg13g2_buf_4 at most 250 um apart, since the wake control sits near the
   centre of the die.
3. Any clock net with more than 8 loads is split over buffers, for the kit's
   fanout limit of 8.
4. Every trunk buffer of the wake feed and of hclk becomes an sg13g2_buf_4,
   and then the next larger of sg13g2_buf_8 and sg13g2_buf_16 where a load's
   slew at the slow corner is over 0.25 ns (TRUNK_SLEW_NS), until none is or
   the buffer is the largest. The port buffers and the core trunk keep their
   size.
5. Each free-running group's buffer becomes the next larger of sg13g2_buf_4,
   _8 and _16 while a load's slew at the slow corner, as estimated from
   placement, is over 0.10 ns (FREE_GROUP_SLEW_NS). With an sg13g2_buf_2 for
   every group, 25 of 37 groups were over 0.15 ns at this estimate, and the
   routed-database repair split them with buffers that made their flops about
   0.35 ns later (record 10).
6. The latest mean register arrival of any gated group, before any delay is
   added, becomes the target of its clock. The wake groups and the groups of
   spare flops (section 7.6), which the flow gathers apart from the others,
   take no part in setting it.
7. Each SRAM clock pin is taken from the nearest core trunk net that still has
   room for a load and arrives early enough, through an sg13g2_buf_16 beside
   that net's driver.
8. Each group's mean is brought to the target, each SRAM to 0.5 ns ahead of
   it and each wake group to 0.30 ns ahead of it (WAKE_LEAD_NS), to within
   0.05 ns, by a chain of delay cells. The wake lead allows for the wire delay
   that extraction takes off the core branch but not off the wake branch,
   which is mostly delay cells: on run clean6 the core branch came out 0.36 ns
   under its placement-estimated target and the wake branch 0.04 ns over it. Below a gate the chain
   stands between the gate and its leaf tree, so that it switches only while
   the gate is open; for a free-running group and an SRAM it stands ahead of
   the group's buffer or the SRAM's pin.

The SDC is then read again, so that port budgets follow the built tree, and
setup and hold are repaired at the slow and fast corners in each sign-off mode
in turn (flow/cts_repair.tcl): setup and hold with func.sdc, hold with
shift.sdc, then func.sdc again to report. The global-route stage repairs the
same way with global-route parasitics (flow/route_repair.tcl), with a setup
margin of 0.20 ns for the step to extracted parasitics, so that most of the
repair is done where every net has a route (record 11). After routing, the
fill stage's hook (flow/eco.tcl) extracts the parasitics as sign-off does and
repairs slew, capacitance, setup by sizing, and hold in both modes, on the
routed database. Where a
register or SRAM clock pin's slew is over 0.15 ns at the slow corner
(CLOCK_PIN_SLEW_NS; the limit is 150 ps at typical), the net's driver, if an
sg13g2_buf_2, _4 or _8, becomes the next larger until the pins are within the
limit, and pins still over it get a buffer of their own beside them. Every net
that the repair touched is routed again.

scripts/trunk_power.tcl estimates the power of the part of the tree that
switches in idle, with placement parasitics at the typical corner, to compare
trees before routing. On the same placement (run full2 of record 08):

=============================== ======= ======= ========
Tree                            full2   cts9    cts10
=============================== ======= ======= ========
Trunk buffers                   186     186     91
Free-running groups             89      89      37
Delay cells ahead of a group    1,028   387     151
Estimated idle clock power (mW) 9.29    4.66    3.45
=============================== ======= ======= ========

Run full2 is the tree of record 08, run cts9 adds the trunk sizing, the delay
cells behind the gates and no dummy loads, and run cts10 also takes the
free-running flops out of the tree builder's nets (record 09). The trunk
buffers include the SRAM taps and port buffers.

On the routed tree of runs s6 and s7 (record 18, the layout of release 1.2,
flow extraction, slow corner), the core branch's registers have a mean
insertion delay of 2.74 ns (2.50 to 3.14 ns), the wake branch's 2.81 ns
(2.79 to 2.83 ns), hclk's 1.19 ns (1.16 to 1.26 ns), and the seven SRAM
clocks come 0.43 to 0.55 ns ahead of their I/O flops. The sign-off port skew
is 0.124 ns on clk against 0.5, set by a core-branch flop. On run clean6
(record 16, release 1.1), before the wake lead, the wake branch came at 3.11
ns (3.07 to 3.18 ns) against a core mean of 2.71 ns, and the sign-off port
skew was 0.422 ns on clk, at awake (0.368 ns on run clean5 of record 15, the
layout of release 1.0). On
run clean_a777694 before the core gate (record 10), the clk registers had a
mean insertion delay of 2.88 ns (2.65 to 3.23 ns), hclk's 1.25 ns (1.22 to
1.28 ns), and the seven SRAM clocks came 0.31 to 0.70 ns ahead of their I/O
flops. scripts/clock_report.tcl gives these
figures per group. The clk spread was 0.84 ns on run clean_8b6e805 (record
09), where the routed-database repair had split 29 free-running group nets
with slew buffers of about 0.35 ns each; with the group buffers sized it is
0.58 ns, and the sign-off port skew 0.232 ns against 0.5.

7.6 Spare cells
---------------

The layout carries spare cells, so that a logic fix can be made in the metal
and via layers alone, from the final database, with the base layers unchanged
and the spares as the only cells whose connections change. They are placed in
clusters after the first global placement (flow/spares.tcl), locked at legal
sites before detailed placement, so that repair, legalization and fill work
around them. The antenna repairs of the global-route, detailed-route and
routed-repair steps set every gate on a net that they repair to PLACED, so
the flow takes the status of each FIRM or LOCKED cell before each such repair
and sets it back after (flow/placement_hold.tcl); on run s6 that held three
spare flops and the core gate. Each cluster holds the cells below, one
sg13g2_tielo for every seven tied inputs, and two sg13g2_antennanp
diodes.

================== ============ ============== =========================
Cell               Grid cluster Status cluster Use in a fix
================== ============ ============== =========================
sg13g2_inv_2       2            3              Inverter
sg13g2_nand2_1     2            6              NAND2, AND with inverter
sg13g2_nor2_1      2            2              NOR2, OR with inverter
sg13g2_a21oi_1     1            2              AND-OR-invert
sg13g2_o21ai_1     1            1              OR-AND-invert
sg13g2_mux2_1      1            1              Select, hold register
sg13g2_xor2_1      1            1              Compare, parity
sg13g2_buf_2       1            1              Buffer
sg13g2_buf_8       1            1              Strong buffer, long net
sg13g2_sdfrbpq_1   1 (clk)      2 clk, 1 hclk  Register with reset
================== ============ ============== =========================

The clusters are placed in three sets:

1. A grid of 8 by 6 points over the core. A point inside an SRAM or its halo
   gets no cluster, and any other point takes the nearest free spot within
   100 um.
2. Four status clusters at (1600, 300), (1690, 300), (1600, 390) and (1690,
   390) um, where u_ahb_registers, u_settings_sync and the status count of
   u_slot_control meet.
3. Further grid clusters, each at the cell that is then farthest from any
   cluster, until every cell lies within 250 um of one (SPARE_REACH_UM).

The status clusters are sized against the two FRAME_ERROR cases that release
1.2 and earlier leave open (interface specification, section 2.3), which
release 1.3 fixed on these spares and release 1.4 fixes in the RTL (section
7.7), so that a fix of that size can still be made three times over in the
metal layers. The first is the 256th
early end, which wraps the 8-bit count in u_slot_control.status_errors to 0,
so that the status compare in u_ahb_registers sees no change. The second is an
early end before the first status capture after hresetn, since that capture
only sets the reference in previous_errors. The fix of the first lets the
count step from 255 to 1: bit 0's next state is ORed with the count's all-ones
term, so the compare sees a change, at the cost of FRAME_COUNT[23:16] running
from 1 after the first wrap. The fix of the second adds a sticky flag in clk,
set on each count step and cleared by each status pulse, which travels as one
more snapshot bit into hclk, where it sets FRAME_ERROR in the cycle after the
capture that carries it. The second fix alone also covers the first case,
since the snapshot that wraps the count carries the flag. The cells of the
two fixes, mapped on the spare kinds, are:

====== ========== ===== ===== ===== ===== =========
Fix    Domain     Flops NAND2 NOR2  AOI   Inverters
====== ========== ===== ===== ===== ===== =========
First  clk        0     4     2     1     1
Second clk        2     3     0     0     1
Second hclk       1     0     0     1     1
Both   clk, hclk  3     7     2     2     3
====== ========== ===== ===== ===== ===== =========

Each fix taps nets within about 80 um of (1643, 338) um on run clean6. The four
status clusters hold 24 NAND2, 12 inverters, 8 NOR2, 8 AOI, 8 clk flops and
4 hclk flops, so that both fixes can be made three times over within 60 um
of the status logic (SPARE_STATUS_NEED of the spare report).

Every input of a spare gate and D, SCD and SCE of a spare flop are tied low,
and every output is open. A spare flop's CLK is on its domain's tree as a
free-running register: the clk flops hang on the core branch below the core
gate, which stops in idle, and the hclk flops on the hclk tree. RESET_B is on
the domain's reset tree (the core reset for clk, hresetn for hclk), so that a
fix's register is reset like its neighbours. The spare flops are in no scan
chain, so a fix's register is not tested by scan. Gates and tie cells are
dont_touch; flops are not, since the tree builder must connect their clock
pins (ODB-0370), and no repair has a path through them. A metal-only fix
cannot add diodes, so each cluster's two diodes are there to be connected to
the gate of a long new net; a shorter one can instead be routed up to a higher
layer just ahead of its gates.

scripts/spare_report.tcl (make spare-report) reports the spares by kind, the
count within 60 um of a cell of u_ahb_registers or u_settings_sync, and the
largest distance from any other placed cell to the nearest spare of each kind,
and fails on a missing kind, a distance over 275 um, a status count short of
three times the two fixes' need, or a spare that is not tied, open, locked and
on its domain's clock and reset trees as above. It fails on the layout of run
clean6, which has no spares. In release 1.4 no spare is used: the report runs
without SPARE_USED, which makes it fail on any spare whose pins are not tied
or open.

7.7 FRAME_ERROR fix
-------------------

The second fix of section 7.6 is made, since it covers both cases alone and
keeps FRAME_COUNT[23:16] a plain count of early ends. The first would make
that field run from 1 after each wrap. Release 1.3 (commit 43a8350) carries it
as a metal-only change on the spare cells of the layout frozen at RTL commit
7fbb9dd; release 1.4 carries it in the RTL, on a layout built again in every
layer by the same flow, with no spare used.

In clk, settings_sync's status_error_flag is set by each step of status_errors
(status_error_step from slot_control, frame_end and error_seen) and cleared by
each status_pulse, the set winning. It is reset by rst_n with the counts. Each
status_pulse also loads status_snapshot_error_flag with the other status
snapshot bits, behind u_status_gate, and like them it has no reset, so that a
core reset after the load leaves the snapshot whole for a capture that the hclk
side may still make (interface specification, sections 2.3 and 3.4). In hclk,
error_flag loads that bit with the other captured status registers, behind
ahb_registers' u_status_gate on status_capture, and is reset by hresetn like
them. FRAME_ERROR is set in the cycle after the capture (status_updated) when
error_flag is 1, besides the compare of the counts.

status_error_flag stays on the core branch without a gate of its own: it
changes on a count step or a status pulse, which no gate of settings_sync
covers, and a gate for one flop would load the tree as much as the flop does.
The three flops are scan flops like any other of their domains: the two clk
flops in chains 0 to 6 and error_flag in chain 7 with the hclk domain (section
5).

In release 1.3 all three registers were spare flops on free-running clock
branches, each loaded by enable through its scan select, and the snapshot bit
was reset by rst_n. That reset is a fault of release 1.3: a core reset between
the snapshot load and the hclk capture clears the bit before the capture, so
that FRAME_COUNT shows an early end that FRAME_ERROR does not, where only the
flag can set it (the first capture after hresetn, the 256th early end), and
the capture can sample the bit while it clears. The bench run error_core_reset
fails on release 1.3's patched RTL in this way (run record 23).

Release 1.3 mapped the fix on the spares nearest the nets it taps with a
script on the base's final database, kept at commit 43a8350 with its make
targets. On the layouts of runs m1, r1 and r2 it took the cells listed below,
and one spare diode on status_pulse, whose new route broke the antenna rule.

=================== ================ ==========================================
Spare               Cell             Function
=================== ================ ==========================================
spare_28_nand2_1_5  sg13g2_nand2_1   NAND of frame_end and error_seen
spare_30_inv_2_2    sg13g2_inv_2     Inverse of status_pulse
spare_30_nand2_1_0  sg13g2_nand2_1   NAND of the flag and the inverse pulse
spare_30_nand2_1_1  sg13g2_nand2_1   Next state of the flag
spare_30_dff_clk_0  sg13g2_sdfrbpq_1 status_error_flag
spare_30_dff_clk_1  sg13g2_sdfrbpq_1 status_snapshot_error_flag (SCE on
                                     status_pulse, D on its own output)
spare_30_dff_hclk_0 sg13g2_sdfrbpq_1 error_flag (SCE on status_capture)
spare_29_a21oi_1_1  sg13g2_a21oi_1   AND of status_updated and error_flag,
                                     ORed with FRAME_ERROR's next state,
                                     inverted
spare_29_inv_2_2    sg13g2_inv_2     FRAME_ERROR's new next state
spare_20_diode_1    sg13g2_antennanp Diode on status_pulse
=================== ================ ==========================================

8. Power and clock gating
=========================

8.1 Clock gates
---------------

Register groups that load on a slot, block, row or bus event sit behind a
clock_gate, an sg13g2_slgcp_1 whose enable is latched while the clock is low,
with SCE driven by scan_en. The RTL has 250 group gates at LANES = 8, listed by
unit below, and the core gate of section 8.4 above those on clk.

================= ===== ==============================================================
Unit              Gates Groups
================= ===== ==============================================================
stream_input      3     Frame limits, pair buffer head and tail
slot_control      5     Frame settings, delay, slot bus, error index, frame counters
census (each)     6     Frame size, slot capture, write data, SRAM capture, window, code
disparity_search  4     Code window and copies, group selects, count stage, cost bus
cost_accumulator  17    Row sums (one a group), block, hold, shift, address, SRAM
                        capture, add slices, write data, middle slice, final sums
block_winner      171   Tree stages, running result, neighbours, offset, position,
                        entry, two dividers, 160 store entries, read select, groups
unwrap            32    Settings, position, stages A to C, 10 phase lanes, pointers,
                        fetch, SRAM port, two read-ahead buffers, pop, 8 FIFO
                        entries, FIFO control, output register
settings_sync     2     Active set, status snapshot (with the early end flag's bit)
ahb_registers     4     Staging set, published set, settings snapshot, status
                        capture (with error_flag)
================= ===== ==============================================================

The FRAME_ERROR fix of section 7.7 adds no gate: its snapshot bit and
error_flag load with the status snapshot and the status capture behind the
gates that were there, and status_error_flag runs on the core branch.

The flops of the core branch that are behind no group gate are the frame and
slot state, the slot spacing and position counters, the stage strobes, valid
bits and chunk selects, the divider step counters, the handshake requests,
pulses and low-time counters, the output FIFO's pointers and counts, and the
stream ports' registered copies, which sample every cycle so that TREADY is
decided from flops. The core gate stops all of them in idle. Only the 21 flops
of the wake branch (u_reset_sync, u_wake_control and the clk side of the three
synchronizers) and the hclk domain's free flops (the address-phase selects,
status bits and synchronizers) run free.

8.2 Gated flops
---------------

The flop bits of each unit at LANES = 8, counted from the RTL with each unit
elaborated alone and unused or constant bits removed, are listed below.
Synthesis counted 10,018 flops in the run at commit ef22168.

================= ======== ============= =========
Unit              Flops    Behind gates  Free
================= ======== ============= =========
stream_input      140      75            65
slot_control      227      194           33
census (two)      890      880           10
disparity_search  1,836    1,834         2
cost_accumulator  2,239    2,230         9
block_winner      3,575    3,520         55
unwrap            898      886           12
settings_sync     102      84            18
ahb_registers     242      209           33
reset_sync        2        0             2
Total             10,151   9,912 (97.6%) 239
================= ======== ============= =========

The counts of settings_sync and ahb_registers include the FRAME_ERROR fix's
three flops (section 7.7), added to the counts of RTL commit 7fbb9dd by
reading the RTL: status_snapshot_error_flag and error_flag behind the status
gates, status_error_flag free.

The table counts group gates only, as the RTL was before the core gate of
section 8.4. The core gate stops every free flop of the core branch as well,
which leaves the 21 wake-branch flops and the free hclk flops running (section
8.3).

8.3 Idle power
--------------

Idle means that the core clock is running, no frame is in progress and the
ports are quiet. The core gate then stops the whole core branch, its trunk,
the group gates' clock pins and the SRAM clocks (section 8.4). Only the wake
branch, the clk root up to the core gate and the hclk domain switch, and no
status handshake runs while the status is unchanged (interface specification,
section 3.2).

The targets are idle standard-cell power at most 15% of the workload's, and at
least 90% of flops behind clock gates. scripts/clock_report.tcl counts a flop
as gated when a group gate or the core gate lies on its clock path, and fails
when the gated share is under 90% (CLOCK_GATED_MIN). It finds 10,026 of 10,082
(99.4%) on runs r4, r6 and r7 (records 23 and 24); the spare flops are on the
trees, most of them below the core gate.

scripts/power_ratio.sh simulates the workload run (test=workload, three
cropped frames of 128 x 32 sent back to back) on the final netlist with cell
models from the Liberty functions, writes each window's activity, and reads
it with the extracted parasitics at the typical corner (typ_1p20V_25C). The
load window runs from 643 to 997,632 ns, over the frames, and the idle window
from 1,000,752 to 1,020,752 ns, after the core has gone to sleep (the bench's
wake monitor asserts that the core gate stays closed through it). Each
window's power is split by kind of instance below, for run r4 (record 23,
the layout of release 1.4), the fixed layout of run r1 (record 22, release
1.3) and run clean_a777694 before the core gate. Runs clean4, clean5 and
clean6 (records 13, 15 and 16) gave 2.87% to 2.89% (clean6: 0.509 of 17.614
mW), and run s7 (record 18, release 1.2) 2.63%.

=========================== ========= ========= ========= ========= =============
Kind of instance (mW)       r4 load   r4 idle   r1 fixed  r1 fixed  clean_a777694
                                                load      idle      idle
=========================== ========= ========= ========= ========= =============
Clock buffers               8.642     0.080     8.791     0.083     2.69
Balancing delay cells       0.700     0.017     0.748     0.018     0.54
Core gate                   0.007     0.002     0.007     0.002     n/a
Group gates                 0.475     0.003     0.476     0.003     0.42
Wake branch                 0.188     0.188     0.195     0.195     n/a
Flops                       6.719     0.202     6.715     0.202     1.32
Other logic                 2.679     0.015     2.625     0.015     0.02
Standard cells, total       19.409    0.506     19.556    0.518     4.99
Idle to load                          2.61%               2.65%     30.8%
SRAMs                       5.422     0.008     5.422     0.008     0.30
=========================== ========= ========= ========= ========= =============

The idle ratio is 2.61% on r4 (0.506 of 19.41 mW), against 15%. Against r1,
r4's clock buffers draw 0.15 mW less and its delay cells 0.05 mW less in the
load window; the tree is built again with the layout and the difference is
not traced further. scripts/clock_power_split.sh splits r4's load window by
clock-tree level, unit and gate (record 23): of the 10.01 mW of the clock
network, the leaf buffers draw 4.24 mW, the core trunk 2.85 mW and the
free-running group buffers 1.06 mW, and the group gates are open 6.16% of the
cycles, weighted by their registers. The wake branch (its 21 flops with their
clock buffers and delay cells, and the feed from the root) is the largest part
of what remains in idle, followed by the leakage and clock pins of the flops
and the hclk domain. Earlier trees without the core gate measured 46.6%,
34.7%, 30.7% and 30.8% (records 07, 09 and 10): their trunk, gate clock pins
and free-running flops switched in idle, and no tree could stop them.

Standard-cell power leaves out the SRAMs. Their figures, and the block totals
that include them, rest on the kit's SRAM Liberty and are estimates.

8.4 Core clock gate
-------------------

u_wake_control drives the enable of u_core_gate with awake OR scan_mode, and
awake stops the core branch while nothing is left to do. awake is set by any
of the causes below, each taken from a flop, and falls once all of them have
been low for 16 cycles in a row.

======================= ===============================================================
Cause                   Terms
======================= ===============================================================
Port valid              s_left_tvalid or s_right_tvalid, each through a wake-branch
                        flop
Input (stream_input)    A frame in progress at the input, a pair in the pair buffer, a
                        TREADY pulse, a start request or an input error strobe
Frame (slot_control)    Any state but IDLE (fetch, sizing, start and run), and the
                        fetch, start and slot strobes
Pipeline                code_go of the left census unit, cost_go and final_go, and
                        the block winner's search, divider and coarse-write steps
Output (unwrap)         A pixel reserved in the output FIFO or held in it, the output
                        register full (m_depth_tvalid) and frame_done
Crossing                A settings request, a waiting fetch or fetched, an unsent
                        status change, a status pulse or request, and any of the three
                        synchronized handshake signals high
Start                   The first 32 cycles after the core reset is released
======================= ===============================================================

Every term but the port valid copies, the synchronizer outputs and the start
count is a flop of the core branch, so none of them changes while the core
sleeps. They form core_busy, and an assertion in wake_control checks that
core_busy is low whenever the core sleeps after the start window. The causes
cover every place where a pixel, a frame or a handshake can wait, so the
gate is never closed while work is pending, and a stopped core resumes exactly
where it stopped.

The right census unit's code_go is left out of core_busy. Both units take the
same slot strobes, so the two census control chains are equal from the first
clock edge (an assertion at the top level checks it), and synthesis merges
them into one. With both strobes in core_busy, the sign-off command's rtl
check gave the RTL's unmerged copies free start values and could not prove
the netlist equal to the RTL (run clean4). core_busy is the same with either
strobe.

When awake is 1 during a cycle, the gate passes the next edge. The core
therefore sees the edge on which awake falls and none after it until awake
rises again. A stream_input TREADY flop rises only on a decision taken from the
port copy of the edge before, and the wake copy samples the same TVALID, so
awake cannot fall in a cycle where TREADY is high. s_left_tready and
s_right_tready are in addition ANDed with awake, so that a port holds TREADY
low on every edge that the core does not see, whatever the state of the core's
flops. The core never sleeps with m_depth_tvalid high, since the output
register is a cause. A TVALID that is first sampled at edge e0 sets awake
at e1, the core's first edge is e2, and TREADY comes two cycles later than in a
running core.

awake and the two port valid copies are clocked at the core branch's leaf
latency, not at the root, because awake reaches the TREADY outputs and counts
as a port register for port skew (section 6.4). The path from awake to the core
gate's enable starts at a leaf and ends at the root, where the gate's latch
closes at the next rising edge, so it has one period less the leaf insertion
delay. In capture mode scan_mode holds the gate open, so that the first capture
pulse reaches every flop whatever shift left in awake, and in shift scan_en
drives its SCE like every other gate's.
