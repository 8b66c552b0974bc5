.. ===========================================================================
.. interface.rst    tikopia_suu ports, registers and handshakes
.. ===========================================================================

=======================
tikopia_suu interface
=======================

1. Ports
========

The block's ports are listed below. Bit fields not listed are 0 on output and
ignored on input.

================= ===== ====== ===== ==================================================
Port              Dir   Width  Clock Function
================= ===== ====== ===== ==================================================
clk               in    1            Core clock, 117.5 MHz
rst_n             in    1            Core reset, active low, asynchronous assertion
s_left_tdata      in    20     clk   Phase [19:8], amplitude [7:0]
s_left_tvalid     in    1      clk
s_left_tready     out   1      clk
s_left_tuser      in    1      clk   Start of frame
s_left_tlast      in    1      clk   End of line
s_right_tdata     in    8      clk   Amplitude
s_right_tvalid    in    1      clk
s_right_tready    out   1      clk
s_right_tuser     in    1      clk   Start of frame
s_right_tlast     in    1      clk   End of line
m_depth_tdata     out   24     clk   Depth [15:0], wrap count [17:16], confidence [18]
m_depth_tvalid    out   1      clk
m_depth_tready    in    1      clk
m_depth_tuser     out   1      clk   Pixel (0, 0)
m_depth_tlast     out   1      clk   Last pixel of a line
hclk              in    1            AHB-Lite clock, 50 MHz, asynchronous to clk
hresetn           in    1      hclk  AHB-Lite reset, active low
hsel              in    1      hclk
haddr             in    12     hclk
htrans            in    2      hclk
hwrite            in    1      hclk
hsize             in    3      hclk
hwdata            in    32     hclk
hready            in    1      hclk
hreadyout         out   1      hclk  Always 1: no wait states
hresp             out   1      hclk  Always 0: OKAY
hrdata            out   32     hclk
scan_en           in    1            Scan shift enable
scan_mode         in    1            Scan test mode
scan_in           in    8            Chains 0 to 6 on clk, chain 7 on hclk
scan_out          out   8            Chains 0 to 6 on clk, chain 7 on hclk
================= ===== ====== ===== ==================================================

1.1 Streams
-----------

Each input stream accepts at most one transfer every three cycles. Its TREADY is
raised only after a registered copy of the port has been checked, so TREADY
depends on no input in the same cycle. The two streams are taken in pairs
(specification 2.9). While the core is in reset, s_left_tready, s_right_tready
and m_depth_tvalid are 0.

In a running core a transfer completes on the second edge after the first
edge that samples its TVALID. That edge registers the port, the next raises
TREADY from a flop, and the one after completes the handshake. Inside a frame
this needs a transfer on both ports and room in the pair buffer, which holds
two pairs and gives one to each pixel slot, at most one every S cycles while
the output FIFO has room. At the input a frame ends with its last pixel or at
an early end. Outside a frame, also while the frame's remaining slots run, a
transfer without TUSER is taken and dropped on its own, and a TUSER transfer
waits for its pair.

The core's clock stops while it is idle (specification 8.4). s_left_tready and
s_right_tready are then 0 and a transfer waits on its port. TVALID at either
port wakes the core, and the transfer completes two cycles later than in a
running core, on the fourth edge after the first that samples TVALID. The core
never stops with m_depth_tvalid high.

m_depth_tvalid, m_depth_tdata, m_depth_tuser and m_depth_tlast come from flops.
While m_depth_tvalid is 0 the other three hold the last transfer. After rst_n,
m_depth_tuser and m_depth_tlast are 0 and m_depth_tdata is undefined until the
first transfer.
Output backpressure stops new slots once the output FIFO cannot take every
pixel that started slots can still produce.

1.2 AHB-Lite
------------

The slave has zero wait states and always answers OKAY. A transfer is taken
when hsel, hready and htrans[1] are 1. Writes honour hsize and haddr[1:0] as
byte lanes. Reads return the register selected in the address phase. hrdata is
0 outside the data phase of a read, that is in write data phases, idle cycles
and cycles with hready low. Addresses not in the map read 0 and ignore writes.

2. Registers
============

The registers sit in the hclk domain and keep working while the core is in
reset. Every register is 32 bits wide, and offsets are byte addresses on haddr.
The register map is listed below, with the value that each register reads
after hresetn.

====== ===================== ====== =========== ===================================
Offset Name                  Access Reset       Fields
====== ===================== ====== =========== ===================================
0x000  ID                    RO     0x5355_0100 Identification
0x004  STATUS                mixed  0x0000_0001 See 2.3
0x008  FRAME_COUNT           RO     0x0000_0000 See 2.4
0x010  FRAME_SIZE            RW     0x0000_0000 W [9:0], H [24:16], staging
0x014  RANGE                 RW     0x0000_0000 R [13:0], staging
0x018  FOCAL_BASELINE        RW     0x0000_0000 K [23:0], staging
0x01C  COMMIT                WO     0x0000_0000 Write 1 to bit 0 to publish the staging set
0x020  ACTIVE_FRAME_SIZE     RO     0x0000_0000 Published W [9:0] and H [24:16]
0x024  ACTIVE_RANGE          RO     0x0000_0000 Published R [13:0]
0x028  ACTIVE_FOCAL_BASELINE RO     0x0000_0000 Published K [23:0]
====== ===================== ====== =========== ===================================

COMMIT reads 0. Writes to ID, FRAME_COUNT and the ACTIVE registers are
ignored. Offset 0x00C and every offset above 0x028 lie outside the map.

2.1 Byte lanes
--------------

A write changes only the bytes that its size and address select, as listed
below. Sizes above a word are not legal on the 32-bit bus and are taken as
words. haddr[0] is ignored for halfwords.

===================== ============ ==============================
hsize                 haddr[1:0]   Bytes written (hwdata bits)
===================== ============ ==============================
0 (byte)              n            Byte n (bits 8n + 7 to 8n)
1 (halfword)          0x, 1x       Bits 15 to 0, bits 31 to 16
2 and above (word)    any          Bits 31 to 0
===================== ============ ==============================

A field that spans two bytes (W, H, R and K) takes each of its bytes from the
write that covers it, so a field can be assembled from byte writes. The lanes
also apply to STATUS and COMMIT: a STATUS write clears its bits only when byte 1
is written, and a COMMIT write counts only when byte 0 is written.

2.2 Calibration set
-------------------

W, H, R and K are written into staging registers, which the core never reads.
A write of 1 to COMMIT bit 0 checks the staging W and H and, when both are in
range (W a multiple of 4 from 64 to 640, H a multiple of 4 from 8 to 480),
copies the whole staging set into the published set at the end of the COMMIT
data phase. ACTIVE_FRAME_SIZE, ACTIVE_RANGE and ACTIVE_FOCAL_BASELINE read the
published set. A commit out of range leaves the published set as it was and
sets STATUS.CONFIG_ERROR. R and K are not checked.

After hresetn the published set is 0 and STATUS.ACTIVE_VALID is 0. The core
takes the published set at each fetch (section 3) together with ACTIVE_VALID,
and starts no frame until it has fetched a set with ACTIVE_VALID 1, that is,
until the first accepted commit after hresetn.

2.3 STATUS
----------

STATUS has the fields below. The other bits read 0 and ignore writes.

=== ================ ====== ===== ==============================================
Bit Name             Access Reset Meaning
=== ================ ====== ===== ==============================================
0   CORE_RESET       RO     1     The core is in reset, as seen through a
                                  two-flop synchronizer in hclk
1   BUSY             RO     0     A frame is in progress, as last reported by
                                  the core
2   ACTIVE_VALID     RO     0     A published set exists
8   FRAME_ERROR      W1C    0     A frame ended early since the bit was last
                                  cleared
9   CONFIG_ERROR     W1C    0     A commit was rejected since the bit was last
                                  cleared
=== ================ ====== ===== ==============================================

CORE_RESET reads 1 in the first two hclk cycles after hresetn ends, while its
synchronizer fills, and then follows the core. BUSY and FRAME_COUNT are sent by
the core on each change (section 3.2).

FRAME_ERROR is set at the hclk edge after the capture edge of a status capture
that reports an early end, so a W1C clear at either edge leaves it set. The core holds a flag that each early end sets and each status
update it sends clears, and the flag travels with the counts. Every early end
is therefore flagged, the 256th included, where the 8-bit count wraps to 0, as
is one between the end of hresetn and the first status capture after it (at
most 315.7 ns, section 3.4). A core reset clears the flag with the counts, so
their return to 0 sets nothing. An early end whose status was captured before
hresetn is not flagged again after it.

A core reset inside a status transfer, after the core has loaded the status
snapshot and before the hclk side has captured it, leaves the snapshot whole:
it has no reset, and the flag is one of its bits. If the hclk side has already
taken the request into its synchronizer when rst_n clears it, it captures the
snapshot up to 48.5 ns after rst_n (section 3.4): FRAME_COUNT shows the counts
with the early end, and FRAME_ERROR is set in the next cycle. If it has not,
it captures nothing, and neither field shows the early end. Either way
FRAME_ERROR is set exactly when FRAME_COUNT[23:16] has shown the early end,
and the status that the core sends after rst_n (counts 0, flag clear) brings
FRAME_COUNT to 0 and sets nothing. With hresetn at the same time, both sides
reset, nothing of the transfer is captured, and both fields read 0. The bench
run error_core_reset asserts rst_n at its minimum length in each clk cycle from
the count of an early end to ten cycles after it, alone and with hresetn.

Release 1.2 and earlier have no such flag. There FRAME_ERROR is set only when
a frames-ended-early count received from the core differs from the one
received before it and is not 0, so the 256th early end and an early end
before the first status capture after hresetn are not flagged. Release 1.3
adds the flag by a metal-only change on the spare cells, in which the flag's
snapshot bit is reset by rst_n: a core reset between the snapshot load and the
hclk capture then clears the bit before the capture, so that FRAME_COUNT shows
an early end that FRAME_ERROR does not, when that early end is the first after
hresetn or the 256th, and the capture can sample the bit while it clears.
Release 1.4 has the flag in the RTL, with the snapshot bit behind the status
snapshot's gate and without a reset, as above.

2.4 FRAME_COUNT
---------------

FRAME_COUNT holds the core's count of frames ended (bits 15 to 0, early ends
included) and of frames ended early (bits 23 to 16). Both counts wrap and are
cleared by a core reset. Each change of the core's counters reaches the
register within 315.7 ns (section 3.4), and a read while the core is idle
returns its current counts.

2.5 Requests that meet
----------------------

The outcome wherever two requests meet on one register or resource is listed
below. A read returns the registers as they are during its data phase, so it
sees every write and update made at the edge that starts the data phase and
none made at the edge that ends it.

=================================================== ==========================================
Requests                                            Outcome
=================================================== ==========================================
Staging write, then COMMIT in the next transfer     The commit publishes the new value
COMMIT, then staging write in the next transfer     The write stays in staging for the next
                                                    commit
COMMIT data phase and snapshot load (same edge)     The snapshot takes the set published
                                                    before that edge, and the new set goes to
                                                    the next fetch
Staging write and snapshot load                     No interaction, since the snapshot loads
                                                    from the published set
FRAME_ERROR set and W1C clear                       The bit is set
CONFIG_ERROR set and W1C clear                      Cannot meet, since both come from bus
                                                    writes
STATUS or FRAME_COUNT read and status capture       The read shows the value held during its
                                                    data phase
Any transfer and hresetn                            The transfer is lost and the registers
                                                    reset
=================================================== ==========================================

3. Settings and status crossing
===============================

Two four-phase handshakes cross between the clocks, and each carries a
snapshot register that has no reset and loads only on a registered one-cycle
pulse. The settings fetch is asked for by the core. ahb_registers sees the
request through a two-flop synchronizer, loads the settings snapshot on its
pulse, and raises its acknowledge at the edge that ends the pulse. The core
sees the acknowledge through its own synchronizer, captures the snapshot in the
cycle where both its request and the synchronized acknowledge are high, and
drops the request. The status is sent by the core. settings_sync loads the
status snapshot on its pulse and raises the status request at the edge that
ends it. ahb_registers captures the snapshot in the cycle where the
synchronized request is high and its acknowledge is still low, and raises the
acknowledge at the capture edge. The core drops the request once it sees the
acknowledge, and in both handshakes the acknowledge falls once the answering
side sees the request low. A snapshot changes only at the start of its own
handshake, so it never changes while it is captured.

The clk side of the three synchronizers runs on the wake branch of clk
(specification 5), so a request from hclk is seen while the core sleeps, and
wakes it.

3.1 Settings fetch
------------------

The core asks for the published set through settings_sync, and ahb_registers
answers. The core side has the signals below.

================= ===== ===== ====================================================
Signal            Dir   Width Meaning
================= ===== ===== ====================================================
fetch             in    1     One-cycle pulse that asks for the published set
fetched           out   1     One-cycle pulse, active_* hold the fetched set
active_valid      out   1     ACTIVE_VALID of the fetched set
active_width      out   10    W of the fetched set
active_height     out   9     H
active_range      out   14    R
active_focal      out   24    K
status_busy       in    1     BUSY for STATUS
status_frames     in    16    Frames ended for FRAME_COUNT
status_errors     in    8     Frames ended early for FRAME_COUNT
status_error_step in    1     One-cycle pulse with each step of status_errors,
                              which sets the early end flag (section 2.3)
================= ===== ===== ====================================================

The core fetches once it is idle and a TUSER transfer waits on both ports, so
a commit made before the TUSER pair is offered applies to that frame. It starts
the frame only after fetched with active_valid set. A start of frame that arrives during a
drain therefore waits until the drain has ended and the fetch is done. fetched
is high in the cycle after the capture edge, and active_* then hold the set
until the next capture. The fetched set is the one published just before the
hclk edge that loads the snapshot, which lies after the edge that takes fetch
and before the capture.

From an idle crossing the capture edge comes 10 to 14 clk cycles after the edge
that takes fetch (section 3.4). The request stays low for at least 16 clk
cycles after a capture, and until the synchronized acknowledge is low, so a
fetch during that time, or while a request is up, waits. A fetch that comes
before the waiting request has risen is served by that request, with one
fetched for both. A fetch that comes while the request is up is served by the
next handshake, with its own fetched.

3.2 Status
----------

settings_sync sends a snapshot of status_busy, status_frames, status_errors
and its early end flag (section 2.3), all taken in the same clk cycle, whenever one of them differs from the snapshot
last sent, once after rst_n, and when ahb_registers asks by status_refresh. The
hclk side captures it into STATUS.BUSY and FRAME_COUNT. status_refresh rises in
the first hclk cycle after hresetn, because hresetn has cleared STATUS.BUSY and
FRAME_COUNT, and falls at the first capture. It never rises again until the
next hresetn, so nothing crosses while the status is unchanged and the core can
sleep. A change during a handshake is sent by the next one, which starts once
the acknowledge is seen low and the request has been low for 16 cycles. The core stays awake while a change is
unsent or a handshake is not at rest, so an idle core has sent its current
status.

3.3 Crossing signals
--------------------

The signals that cross between clk and hclk are listed below. Nothing else
crosses, and hresetn does not reach the clk domain. The two-flop synchronizers
are instances of sync_2ff. The settings snapshot is captured by flops behind a
clock gate whose enable is the core's request and its synchronized acknowledge,
both high. The status snapshot is captured behind a clock gate whose enable is
the synchronized status request high and the acknowledge low.

.. list-table::
   :header-rows: 1
   :widths: 26 22 36 16

   * - Signal
     - From
     - To
     - Scheme
   * - settings_request
     - settings_sync (clk)
     - ahb_registers u_settings_request_sync
     - Synchronizer
   * - settings_acknowledge
     - ahb_registers (hclk)
     - settings_sync u_settings_acknowledge_sync
     - Synchronizer
   * - settings_snapshot_valid, settings_snapshot_width[9:0],
       settings_snapshot_height[8:0], settings_snapshot_range[13:0],
       settings_snapshot_focal[23:0]
     - ahb_registers (hclk)
     - settings_sync active_valid, active_width, active_height,
       active_range, active_focal (gate u_active_gate)
     - Qualified data
   * - status_request
     - settings_sync (clk)
     - ahb_registers u_status_request_sync
     - Synchronizer
   * - status_acknowledge
     - ahb_registers (hclk)
     - settings_sync u_status_acknowledge_sync
     - Synchronizer
   * - status_refresh
     - ahb_registers (hclk)
     - settings_sync u_status_refresh_sync
     - Synchronizer
   * - status_snapshot_busy, status_snapshot_frames[15:0],
       status_snapshot_errors[7:0], status_snapshot_error_flag
     - settings_sync (clk)
     - ahb_registers core_busy, frames, errors, error_flag (gate
       u_status_gate)
     - Qualified data
   * - core_reset_n
     - Core reset synchronizer (clk)
     - ahb_registers u_core_reset_sync
     - Synchronizer

Every path between the clocks is bounded at one clk period, d = 8.51 ns, and
the margins in 3.4 rest on that bound. Each request and acknowledge comes
straight from a flop, and core_reset_n from the reset synchronizer's flop
through its scan bypass, whose select is static in functional mode, so none of
them glitches.

3.4 Timing of the handshakes
----------------------------

The bounds below use T = 8.51 ns (clk), Th = 20 ns (hclk) and d = 8.51 ns. A
synchronizer's first stage can resolve either way at the edge where its input
changes, so the first edge certain to take a change comes up to one period
after the change arrives. The table gives each bound, the time that the design
allows for it, and the margin.

.. list-table::
   :header-rows: 1
   :widths: 40 24 24 12

   * - Bound
     - Needed
     - Allowed
     - Margin
   * - Snapshot settled at the core's capture
     - Load + d = 8.5 ns
     - Load + 2T = 17.0 ns
     - 8.5 ns
   * - Status snapshot settled at the hclk capture
     - Load + d = 8.5 ns
     - Load + 2Th = 40.0 ns
     - 31.5 ns
   * - Acknowledge fallen and seen before the next settings request
     - Capture + 2d + 3Th + 3T = 102.6 ns
     - Capture + 16T = 136.2 ns
     - 33.6 ns
   * - Status acknowledge fallen and seen before the first status request
       after rst_n
     - rst_n + 2d + 3Th + 3T = 102.6 ns
     - rst_n + 18T = 153.2 ns
     - 50.6 ns
   * - A second acknowledge of a dropped status request, after hresetn, come
       and gone before the next status request
     - Drop + 2d + 3Th + 2T = 94.0 ns
     - Drop + 15T = 127.7 ns
     - 33.7 ns
   * - Core capture on an acknowledge that hresetn has cleared
     - hresetn + d + 2T = 25.5 ns
     - Next snapshot load, hresetn + 3Th = 60.0 ns
     - 34.5 ns
   * - hclk capture on a status request that rst_n has cleared
     - rst_n + d + 2Th = 48.5 ns
     - Next status load, rst_n + 18T = 153.2 ns
     - 104.7 ns

The first two rows hold because each snapshot loads at the edge that raises the
acknowledge or the status request, and the capturing side needs two edges of
its own clock after that signal arrives. The next two rows are the reason for
the settings request's minimum low time and for the status request's hold-off
after rst_n. A reset clears the asking side's synchronized acknowledge, and
that side cannot tell a cleared acknowledge from one that has fallen. After its
own reset, or after a settings capture, it therefore keeps its request low
until the acknowledge of the previous handshake has certainly fallen and been
seen to fall, so that the only acknowledge it ever acts on is the answer to its
present request. The fifth row is the reason for the status request's low time
between handshakes. hresetn can clear the acknowledge just after the core has
seen it and dropped its request. The hclk side, starting again with empty
synchronizers, may still take the request before its fall arrives, capture once
more and raise a second acknowledge for it, which the core must not take as the
answer to its next request. The core therefore keeps the status request low
for 16 cycles after each handshake, as after rst_n, and looks for a low
acknowledge only at the end of that time. The last two rows cover a reset of
the side that answers or captures, which clears its acknowledge or drops its
request while the other side may still act on its synchronized copy. After hresetn the settings
snapshot loads again at the fourth hclk edge at the earliest, at least 3Th
after hresetn falls. The core branch's first edge after rst_n is the second clk
edge after the reset synchronizer releases the core, since awake rises at the
first, and settings_sync holds its first status pulse back by 15 core cycles,
so its next status load comes 18 clk cycles after that release. The status
snapshot has no reset, so the capture of the last row, up to 48.5 ns after
rst_n, takes the snapshot that the core loaded before rst_n, whole, the early
end flag with the counts (section 2.3).

The capture edge of a fetch comes 10 to 14 clk cycles after the edge that takes
fetch: at least 3Th + 2T = 77.0 ns and at most 2d + 4Th + 3T = 122.6 ns,
rounded to clk edges.

A status change reaches STATUS.BUSY and FRAME_COUNT within 3d + 6Th + 20T =
315.7 ns. The worst case is a change just after a snapshot was loaded. That
handshake must end first: its capture comes within d + 3Th and the request
falls within d + 3T of it. The acknowledge has fallen and been seen low within
2d + 3Th + 2T of the drop, inside the 16 cycles of low time, so the new
snapshot loads 16 edges after the drop, raises its request at the 17th, and is
captured within d + 3Th of that. With no handshake in progress and the low time
over, the change arrives within 2T + d + 3Th = 85.5 ns. After hresetn ends, status_refresh rises at the first
hclk edge and wakes a sleeping core, which sends its status within
Th + d + 5T + d + 3Th = 139.6 ns of the release. A snapshot already in flight
at hresetn is captured instead, and any change after its load follows within
the 315.7 ns above, so STATUS.BUSY and FRAME_COUNT read the core's status again
within 315.7 ns of the end of hresetn.

With clk at 8.51 ns every bound of the table holds for an hclk period from
8.51 ns to 31.2 ns. The upper end is set by the low times of the settings and
status requests (rows 3 and 5), and at the lower end row 6 has no margin left.

3.5 Resets
----------

Each reset acts on its own domain only, and the handshakes recover from a reset
of either side, or of both, in any of their phases. The table below lists what
each reset clears and what the other domain sees.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Reset
     - Clears
     - Seen by the other domain
   * - hresetn
     - Every hclk register except the settings snapshot: the address phase,
       the staging and published sets, STATUS, FRAME_COUNT, the settings
       pulse and acknowledge, the status acknowledge and status_refresh, and
       the three synchronizers.
     - The settings and status acknowledges fall, and status_refresh rises
       once after the release, so the core sends its status again (3.4). A
       fetch in progress completes with the set loaded before the reset or, if
       the core had not yet seen the acknowledge, with the set published after
       the reset (ACTIVE_VALID 0 until a commit). A frame in progress keeps
       its set. A status request in progress is captured after the release.
   * - rst_n
     - In settings_sync: the settings request, a waiting fetch, the request
       low-time count, fetched, active_valid, the status pulse, request, sent
       flag and hold-off count, and the three synchronizers. In wake_control:
       awake, the quiet and start counts and the port valid copies. In
       slot_control and settings_sync: the frame and early end counts and the
       early end flag. active_width, active_height, active_range,
       active_focal and the status snapshot, its early end flag bit included,
       are kept.
     - CORE_RESET reads 1. The settings and status requests fall. The core
       sends its status after the hold-off, so BUSY and FRAME_COUNT read 0
       within 18T + d + 3Th = 221.7 ns of the release, and FRAME_ERROR is not
       set by it. The registers and the published set are kept.

After hresetn the first transfer is taken in the first cycle after the release,
because the slave uses hresetn directly and the bus releases it in step with
hclk. status_refresh rises in the first hclk cycle after the release. After
rst_n the core can raise its first settings request 17 clk cycles after the
release, and its first status request comes after the hold-off, 18 clk cycles
after the release. active_valid is 0 after rst_n, because a core reset in the
capture cycle can leave active_* partly loaded.

The minimum length of each reset follows from what it must clear.

* hresetn must be low for at least one hclk period (20 ns), spanning a rising
  edge of hclk. Every hclk register that holds state clears asynchronously, and
  the crossing needs no length of its own (rows 5 and 6 of 3.4 hold for any
  length), so the bus's release in step with hclk sets the figure.
* rst_n must be low at the port for at least three clk cycles (25.5 ns). Its
  synchronizer releases the core two clk edges after the port, so the core
  reset lasts at least 4T = 34.0 ns. After up to d of skew between its fall
  and its rise at hclk, 25.5 ns of it remain, more than one hclk period, so
  CORE_RESET is seen for every core reset. The crossing needs no length of its
  own (rows 3, 4 and 7 of 3.4).

Both resets together clear both sides, and the handshakes restart once both
have ended, as after each reset alone.
