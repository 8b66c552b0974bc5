.. ===========================================================================
.. specification.rst    tikopia_suu functional and design specification
.. ===========================================================================

==========================================
tikopia_suu stereo-assisted phase unwrapping
==========================================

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
pixel pair takes one slot of S = 64 / LANES core cycles.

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
|D(n) - G| smallest, with ties going to the smaller n. The output is depth D(n),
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
  transfer of pixel i is taken. The frame error count rises by one, and both
  streams discard up to their next TUSER, so that an early TUSER transfer
  starts the next frame. A frame that ended early counts both as a frame
  ended and as a frame ended early.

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
reaches a stage enable or an SRAM enable through logic. After an error the
rest of the frame's slots are virtual.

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
slot row 4r + 5, and the unwrap reads it for output rows 4r to 4r + 3. The
unwrap runs a fixed D slots behind the input within a frame, so a single copy
serves. L is the number of slots from the slot that takes a block's last input
pixel (slot (4bx + 5, 4r + 5)) to that block's coarse-store write. The first
read of an entry follows its write when D >= 5P + 6 + L. Its last read comes
before the next block row overwrites it when D <= 6P + 1 + L', where L' is the
overwrite's own delay in slots. A slot that waits for input shortens L' to as
little as 0, so the bound used is 6P + 1. D is derived at each frame start from
the active W:

    D = floor((11 P + 7 + L) / 2)

with L the design constant L_SLOTS. The window is P - 5 - L slots wide, 51 slots
at W = 64 with L = 10. An assertion checks the order on every entry.

3.5 Phase delay
---------------

The two phase SRAMs are used together as one 128-bit word of ten 12-bit
phases. They form a first-in first-out delay of the frame's pixels, written in
input order and read D slots later, with one write and one read every ten
pixels. At most 6P + 1 slots lie between a write and its read, so 3,853 phases
(386 words) are held at W = 640. The pointers restart at every frame start. The
last partial word of a frame is written at its last pixel, and also at the
first slot after an error, because complete pixels of the last rows can still
sit in it.
