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

Each input stream accepts at most one transfer every two cycles. Its TREADY is
raised only after a registered copy of the port has been checked, so TREADY
depends on no input in the same cycle. The two streams are taken in pairs
(specification 2.9). While the core is in reset, s_left_tready, s_right_tready
and m_depth_tvalid are 0.

m_depth_tvalid, m_depth_tdata, m_depth_tuser and m_depth_tlast come from flops.
Output backpressure stops new slots once the output FIFO cannot take every
pixel that started slots can still produce.

1.2 AHB-Lite
------------

The slave has zero wait states and always answers OKAY. A transfer is taken
when hsel, hready and htrans[1] are 1. Writes honour hsize and haddr[1:0] as
byte lanes. Reads return the register selected in the address phase. Addresses
not in the map read 0 and ignore writes.

2. Registers
============

The register map is listed below. Offsets are byte addresses on haddr.

====== ===================== ====== ============================================
Offset Name                  Access Fields
====== ===================== ====== ============================================
0x000  ID                    RO     0x5355_0100
0x004  STATUS                mixed  See 2.1
0x008  FRAME_COUNT           RO     Frames ended [15:0], frames ended early [23:16]
0x010  FRAME_SIZE            RW     W [9:0], H [24:16]; staging
0x014  RANGE                 RW     R [13:0]; staging
0x018  FOCAL_BASELINE        RW     K [23:0]; staging
0x01C  COMMIT                WO     Write 1 to bit 0 to publish the staging set
0x020  ACTIVE_FRAME_SIZE     RO     Published W and H
0x024  ACTIVE_RANGE          RO     Published R
0x028  ACTIVE_FOCAL_BASELINE RO     Published K
====== ===================== ====== ============================================

Staging registers reset to 0. Writes to them have no effect on the core until
a commit. A commit publishes the whole staging set in one hclk cycle when W and
H are in range (specification 2.1), and otherwise leaves the published set as
it was and sets STATUS.CONFIG_ERROR. After hresetn no set is published, and
the core starts no frame until the first accepted commit.

2.1 STATUS
----------

STATUS has the fields below.

=== ================ ====== ===================================================
Bit Name             Access Meaning
=== ================ ====== ===================================================
0   CORE_RESET       RO     The core is in reset, as seen through a synchronizer
1   BUSY             RO     A frame is in progress, as last reported by the core
2   ACTIVE_VALID     RO     A published set exists
8   FRAME_ERROR      W1C    A frame ended early since the bit was last cleared
9   CONFIG_ERROR     W1C    A commit was rejected since the bit was last cleared
=== ================ ====== ===================================================

FRAME_ERROR is set when the frames-ended-early count received from the core
differs from the previous received value and is not 0. A set and a clear in the
same hclk cycle leave the bit set.

3. Settings and status crossing
===============================

At every frame start the core fetches the published set through a four-phase
request and acknowledge handshake. The core raises its request, the hclk side
loads a snapshot register from the published set on a registered one-cycle
pulse and then raises the acknowledge, and the core copies the snapshot into
its shadow registers once the synchronized acknowledge is seen. The snapshot
has no reset and loads only on that pulse, and no new pulse can start while the
acknowledge is high, so its outputs are stable whenever the core samples them.
Status returns from the core to the hclk side by a second handshake of the
same form, which the hclk side repeats continuously.

