.. ===========================================================================
.. design_review.rst    review findings on the plan and their cover
.. ===========================================================================

==========================
tikopia_suu design review
==========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
The table below keeps each finding with its failing case, its severity, the fix
now in the specification and the test or run that covers it. A second reading
of the plan added findings S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One fixed unwrap delay D cannot serve every width. The coarse-store
       window moves with P = W + 2, so a D chosen for W = 640 reads each entry
       of a 64-wide frame nine block rows late.
     - Serious
     - D is derived from the active W at each frame start, inside the window
       of specification 3.4.
     - Coarse-store order assertion in the unwrap, on every entry, in the
       bench runs at W = 64 and W = 640.
   * - R2
     - At 32 lanes a radix-2 depth divider needs 17 to 19 cycles for a block
       that arrives every 8, so the winner falls behind by about 1,500 cycles
       a block row.
     - Serious
     - Every winner stage accepts a block every 4S cycles. The subpixel
       division is its own stage and the depth divider retires several
       quotient bits a cycle.
     - Hold-off assertion in the winner, and simulations at LANES = 8 and 32
       outside the sign-off bench.
   * - R3
     - Nothing realigned the streams. A right line one pixel short pairs left x
       with right x + 1 for the rest of the run.
     - Serious
     - Each stream discards to its own TUSER between frames, both TUSER
       transfers are taken together, TUSER and TLAST are checked on both
       streams before a pair is taken, and an error ends the frame early with
       fill.
     - Bench runs stream_errors and core_reset.
   * - R4
     - A two-edge synchronizer on hresetn lost the first AHB-Lite transfer
       after reset.
     - Serious
     - The slave uses hresetn directly, with recovery and removal timed in the
       hclk domain.
     - Bench run ahb_after_reset.
   * - R5
     - An asynchronous reset could tear the settings while the core samples
       them.
     - Serious
     - Data crosses from a snapshot register without reset, and resets clear
       only the handshake.
     - Bench run handshake_resets.
   * - R6
     - Census borders and far-left disparities read storage that the frame
       never wrote.
     - Serious
     - Counters force every out-of-frame neighbour to bit 0 and every
       disparity past the left edge to cost 24.
     - Bench run frame_sizes (320 then 640), and gate simulation from random
       starts.
   * - R7
     - The planned cell area left under 4 um2 a logic cell.
     - Serious
     - Starting utilization counts scan flops, and the outline is sized from
       the first synthesis.
     - First synthesis report and the floorplan check script.
   * - R8
     - 100 um channels could not hold the SRAM I/O flops and hold cells.
     - Serious
     - 200 um channels, keep-outs of 10 um on pin edges and 30 um elsewhere,
       SRAM clocks taken early.
     - Placed utilization per channel, hold repair counts at the first routed
       run.
   * - R9
     - Row-end virtual slots waited for input, so a single frame never
       drained.
     - Serious
     - Virtual slots need only output FIFO room.
     - Bench run single_frame.
   * - R10
     - L left out the front of the pipeline, and the lower bound on D was one
       slot short.
     - Minor
     - L counts from the slot that takes a block's last input pixel, and the
       lower bound is 5P + 6 + L.
     - The R1 assertion.
   * - R11
     - A small workload frame at 8 lanes reads below 9.2 Mpixel/s.
     - Minor
     - The workload streams three frames of 128 x 32.
     - FIGURE mpixel_per_s of the workload run.
   * - R12
     - Zero disparity divides by zero, a small disparity overflows 16 bits,
       and the parabola at d = 0 or 63 reads outside the costs.
     - Minor
     - Offset 0 at d = 0 and 63, and depth 0xFFFF with confidence 0 on a zero
       divisor or overflow.
     - Case winner_edges.
   * - R13
     - A W or H that is not a multiple of 4 leaves a partial block.
     - Minor
     - W and H are multiples of 4 within range, and a commit out of range is
       rejected with a status bit.
     - Bench run frame_sizes and config.
   * - R14
     - The SRAM read budget was optimistic at the real clock slew and load.
     - Minor
     - 1.1 ns at zero skew, about 1.6 ns with the SRAM clock early.
     - Slow-corner timing of every A_DOUT path at the first routed run.
   * - S1
     - A core reset or an early TUSER on one stream can leave the streams
       paired one frame apart for good, because a TUSER transfer consumed on
       one side makes that side's next TUSER one frame later.
     - Serious
     - TREADY rises only after a registered copy of the port is checked, and
       a TUSER transfer stays on its port until both ports hold one.
     - Bench runs stream_errors and core_reset.
   * - S2
     - A frame can start with half of a new calibration set, for example new
       W and H with the old focal-length constant after a change of scale.
     - Serious
     - Staging registers and a COMMIT register that publishes the whole set.
       No frame starts after hresetn until the first commit.
     - Bench run config.
   * - S3
     - After a stream error the first filled pixel was undefined. Under one
       reading the unwrap reads a stale coarse-store row and outputs wrong
       depths with confidence 1.
     - Serious
     - Every pixel of a block that had not received all its census inputs is
       filled with depth 0, wrap count 0 and confidence 0.
     - Case stream_errors, errors in several rows and columns.
   * - S4
     - hresetn clearing the acknowledge let the snapshot reload reset values
       just as the core captured it.
     - Serious
     - The snapshot loads only on a registered one-cycle pulse started by the
       synchronized request, and no new pulse starts while the acknowledge is
       high.
     - Bench run handshake_resets.

2. Findings on the idle clock gating
====================================

The change that added the core clock gate and the event-driven status crossing
after RTL freeze (specification 8.4, interface specification 3.2) was reviewed
before its RTL was written, by working frames after idle, backpressure at a
frame's end, commits and STATUS reads while asleep, each reset while asleep or
waking, and scan through the plan. The table below keeps each finding with its
fix and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - One four-phase status handshake cannot be started from both sides. If
       the hclk side keeps polling, its request wakes the core every 28 to 31
       clk cycles and idle power stays where it was. If only the core asks on
       a change, hresetn at its minimum length while the core sleeps clears
       FRAME_COUNT, nothing reaches the core, and the count reads 0 until the
       next frame, whose early end then only sets the reference, so
       FRAME_ERROR is never set.
     - Serious
     - Two requesters. The core sends its status on each change and after
       rst_n, the hclk side raises status_refresh once after hresetn, and
       both wake the core through wake-branch synchronizers. The handshake
       bounds are derived again in the interface specification, 3.4.
     - Bench run stream_errors (hresetn at its minimum length while the core
       sleeps, after a normal and an early frame end, then STATUS and
       FRAME_COUNT within 315.7 ns and FRAME_ERROR on the next early end),
       and the wake monitor's latency check in every run.
   * - C2
     - Scan capture was blocked when shift left awake at 0, since scan_mode
       could set awake only at an edge and the first capture pulse then
       reached no core flop.
     - Minor
     - The core gate's enable is awake OR scan_mode.
     - scripts/scan_shift.sh: awake shifted to 0, then one capture pulse must
       give one edge at u_core_gate and load a core flop (fails with
       --broken-gate).
   * - C3
     - awake drives s_left_tready and s_right_tready through the AND, so it is
       a port register. Clocked at the root it would switch about 2.5 ns
       ahead of the leaf-clocked TREADY flops, against a port-skew bar of
       0.5 ns.
     - Minor
     - awake and the two port valid copies are clocked at the core branch's
       leaf latency, which leaves about 5 ns for the path to the core gate's
       enable.
     - The sign-off command's port skew at awake, against 0.5 ns: 0.374 ns
       on run clean4 of record 13, and 0.368 ns in the release run of
       record 15.

3. Second review of the change as built
=======================================

The change as built was reviewed once more before its first full run, from
the requirements, the specification, the interface specification and the RTL
alone, by working the cases of section 2 and the derived bounds cycle by
cycle and by simulating the crossing with every crossing net delayed by up to
d. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - hclk captures a status request and acknowledges it, and hresetn clears
       the acknowledge just after the core has seen it and dropped the
       request. The hclk side, with empty synchronizers, still takes the
       request before its fall arrives, captures once more and acknowledges
       again. The core takes that acknowledge as the answer to its next
       request, and from then on every acknowledge answers the request before
       it, so a snapshot can be captured while it changes. With about 8 ns on
       each crossing net, 58 early acknowledges came in 1,500 random runs.
     - Serious
     - The status request stays low for 16 cycles after each handshake, as
       after rst_n (commit 9423aab). Interface 3.4 has a row for the second
       acknowledge (94.0 ns needed against 127.7 ns), and the change bound
       grows to 315.7 ns.
     - The crossing simulation of the review passed 800 runs with the fix. The
       bench's hresetn cases (runs stream_errors, core_reset, min_resets,
       handshake_resets) and the wake monitor's latency check pass with it.
   * - V2
     - A frame that ends early between the end of hresetn and the first
       status capture after it only sets the reference, and the 256th early
       end wraps the count to 0, so FRAME_ERROR is not set by either.
     - Minor
     - Both exceptions are stated in interface 2.3. The RTL is unchanged.
     - Documents only.
   * - V3
     - Specification 7.5 and 8.1 to 8.3 still described the design before the
       change (polled status, free-running flops and gate clock pins in idle,
       250 gates, 97.3% gated).
     - Minor
     - Sections rewritten with the figures of the clean run of record 13.
     - Documents only.
   * - V4
     - Specification 6.4 gave each TREADY as a flop driving the port, and 8.4
       gave the AND with awake as the reason no transfer is lost, although a
       TREADY flop cannot be 1 while awake falls.
     - Minor
     - 6.4 names the AND, and 8.4 gives the real reason and keeps the AND as a
       safeguard.
     - Documents only, and the wake monitor, which judges every handshake from
       the clock that the core receives.
   * - V5
     - The path from awake to the core gate's enable had no budget, and the
       floorplan stretches it from the centre of the die to the south edge.
     - Note
     - The path is reported by the tree stage (2.78 ns of setup slack on run
       t3 of record 12) and timed at sign-off like any other. The suggested
       second awake flop beside the gate was not added.
     - The sign-off command's setup check.
   * - V6
     - In capture, scan_mode holds the core gate open, so no scan pattern
       tests the path from awake to the gate's enable. A stuck-at-0 there
       stops the whole core.
     - Note
     - Listed as a test gap. The functional bench covers the path, since
       every frame needs the core to wake.
     - Every bench run (a stopped core fails each one).
   * - V7
     - Interface 3.4 said the core's first edge came one cycle after the
       release of rst_n, where it is the second clk edge after the reset
       synchronizer releases the core.
     - Note
     - Wording corrected. The 17- and 18-cycle figures were right.
     - Documents only.
   * - V8
     - Specification 8.4 left fetched out of the causes, row 4 of 3.4 left out
       the core's synchronizer time (102.6 ns, still under 153.2 ns), and at
       the lowest stated hclk period one row has no margin.
     - Note
     - Corrected and stated in the documents.
     - Documents only.

Cases that held in this review were a frame after a long idle, the wake
timing, a TUSER pair around the edge where awake falls, backpressure at a
frame's end, the gaps between wake causes (all under 16 cycles, so no strobe,
divider step, SRAM access or FIFO transfer is cut), a commit while asleep,
reads in idle, every row and formula of interface 3.4, the reset lengths, a
core reset while the core sleeps or wakes, the settings fetch across hresetn,
scan shift and capture, and four-state after reset. The top-level cases of
rst_n while asleep and of an early end right after hresetn were worked by
reasoning and in the crossing simulation only, and are covered by the bench
runs core_reset and stream_errors.

4. Findings of the FRAME_ERROR fix
==================================

The findings below came up while the FRAME_ERROR fix of specification 7.7
was written, tested and laid out on the spares of run m1 (records 20 and 21),
in the two clean runs of release 1.3 (record 22), and when the fix moved into
the RTL for release 1.4 (record 23).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - status_snapshot_error_flag is reset by rst_n, where the other
       snapshot bits have no reset, so a core reset can change it in the
       48.5 ns in which hclk may still capture a request that rst_n has
       cleared.
     - Note
     - None at release 1.3, on the reasoning that either value is correct
       there, since the core reset also clears the counts. That reasoning is
       wrong (E11): the capture takes the counts that the snapshot kept.
     - Bench run ahb_after_reset with error_resets (rst_n alone in
       mid-frame), which puts rst_n before the count and so never in a
       transfer that carries the flag. The sign-off command does not judge
       reset crossings. Superseded by E11.
   * - E2
     - The route of status_pulse to its new loads broke the antenna rule at
       one gate (cumulative Metal4 ratio 357 against 200), and the spare diode
       that mends it brings the net to 8 loads, the fanout limit.
     - Note
     - None. A later fix that taps status_pulse must buffer it first.
     - The sign-off command's antenna and electrical checks.
   * - E3
     - The spare flops of the fix are in no scan chain, so no scan pattern
       tests the flag's three registers.
     - Note
     - Listed as a test gap at release 1.3, as section 7.6 foresaw. In
       release 1.4 the three registers are RTL flops, stitched like any
       other (E13).
     - The bench's new runs on the final netlist (gate-level bench); in
       release 1.4 make scan-shift through every chain.
   * - E4
     - The detailed router reroutes nets that the fix did not touch: 541 of
       562 rerouted nets on run p3's trial, some of them clock nets on Via4
       and Metal5.
     - Note
     - None. The cells, their places, the clock tree's cells and the top
       metals are held by the frozen check, and the rerouted nets are timed
       and extracted like the rest.
     - The frozen check's nets_rerouted figure, and the sign-off command's
       slack and parasitics checks.
   * - E5
     - The spares are taken one at a time, nearest first, so some sit 85 to
       127 um from their partners.
     - Note
     - None. The fix's paths have over 4.8 ns of setup slack at the slow
       corner.
     - Flow timing of the fix's nets (record 21).
   * - E6
     - The 256th early end needs 256 frames, which cost 14 to 21 s of the
       bench's CPU budget of 40 s, so the patched bench takes about 43 s.
     - Note
     - The new tests run after three existing runs (+then=), so that the
       bench keeps 12 runs.
     - The sign-off command's bench check, which notes the time.
   * - E7
     - The test of an early end before the first status capture after
       hresetn places the end by a measured latency of 7 clk cycles from the
       second-to-last output beat to the count.
     - Note
     - None. The test checks the latency itself and fails with its own
       message if it moves.
     - Bench run handshake_resets with error_first_capture.
   * - E8
     - The frozen check holds each layer named under its layers key
       unchanged. Naming the layers that the fix may change (Metal1 to
       Metal5, Via1 to Via4) failed on each of them on run p3's trial.
     - Note
     - The fix's configuration names the layers that the fix leaves
       (contacts, TopVia1, TopMetal1, TopVia2, TopMetal2), with the reason
       written beside the key.
     - The frozen check, 12 of 12 items on run m1e (record 21).
   * - E9
     - In make signoff the two power benches each build their model with 8
       compile jobs beside the sign-off command. Runs r1 and r2 side by side
       drove the load average to about 70 on 15 cores, and r1's base
       sign-off run took over 80 minutes.
     - Note
     - The power bench compiles with POWER_JOBS jobs, 2 by default
       (commit 1348368), so one make signoff compiles with 4 beside the
       sign-off command.
     - Run r3 (record 22): alone on the machine, load near 19, each model
       compiled in 46 minutes. With one power bench from release 1.4 on, the
       default is 4 jobs: r4's model compiled in 26 minutes beside its
       sign-off run and the release run on r5's results, the load average
       between 8 and 17 (record 23). Two make signoff runs with their power
       benches side by side were not tried, since r5 was stopped after its
       views.
   * - E10
     - scripts/signoff.sh required 16 lines in its summary where it runs 14
       checks, so make signoff failed after every check had passed. It was
       first run as a whole in run r1.
     - Serious
     - The count is 14.
     - Run r3, make signoff in a clean clone of commit 1348368: all 14
       lines PASS and make exited without error (record 22).
   * - E11
     - After hresetn an early end is counted, the core loads the status
       snapshot with the flag set, and rst_n falls before the hclk capture,
       which interface 3.4 allows up to 48.5 ns after rst_n. In release 1.3
       the snapshot bit is reset by rst_n, so the capture takes the kept
       counts with the flag cleared: FRAME_COUNT[23:16] shows the early end
       and FRAME_ERROR stays 0 (the 256th early end is lost the same way),
       and a clear inside the capture window leaves error_flag sampling a
       changing input.
     - Serious
     - In release 1.4 the snapshot bit loads behind u_status_gate with the
       other snapshot bits and has no reset (specification 7.7), so a
       capture after rst_n takes the snapshot whole. Interface 2.3 and 3.4
       state the outcome: FRAME_ERROR is set exactly when FRAME_COUNT has
       shown the early end.
     - Bench run core_reset with error_core_reset: rst_n at its minimum
       length in each clk cycle from the count to ten cycles after it, alone
       and with hresetn, reads of FRAME_COUNT and STATUS in every hclk cycle.
       It passes on the RTL and both netlists of release 1.4 and fails on
       release 1.3's patched RTL at offsets 3 to 6 (record 23).
   * - E12
     - The crossing entry of the status snapshot named core_busy, frames and
       errors as its targets, and release 1.3's fix configuration gave
       error_flag a qualified entry of its own, with a second entry in shift
       because the spare flops were in no chain.
     - Note
     - u_ahb_registers.error_flag joins the targets of the status snapshot's
       qualified entry, since it now sits behind the same gate with the same
       enable. The shift entry is not carried over: its reason (spare flops
       in no chain) no longer holds.
     - The sign-off command's crossings check.
   * - E13
     - The three new flops must be scan flops in chains that keep the chain
       criterion of specification 5: chains 0 to 6 of clk flops within 5% of
       each other, chain 7 the hclk domain.
     - Note
     - None needed in the flow: scan replacement takes every flop, and
       flow/scan_stitch.tcl cuts the clk flops into seven strips of equal
       count and puts every hclk flop in chain 7. The two clk flops join
       chains 0 to 6, error_flag chain 7.
     - make scan-shift through every chain, and the scan chain report of
       the flow (record 23).
   * - E14
     - The global-route stage's fanout repair counts antenna diodes as loads
       and gave two groups of four diodes a buffer of their own (fanout18557
       and fanout18559, sg13g2_buf_1), whose nets drove nothing else. The
       detailed-route stage's diode prune took all four diodes off each net
       and left a net of one pin, which no route guide visits, and the
       detailed router stopped with DRT-0222 in both runs r4 and r5.
     - Serious
     - The prune takes such a net off whole: its diodes, the net and its
       buffer, and the buffer's input net is routed again (flow/diode_prune.tcl,
       commit b11ef03). A driver that is not a plain buffer is left as it is,
       with a warning. The fanout repair's grouping itself is not changed.
     - Runs r4 and r5 resumed at the detailed-route stage (record 23); runs
       r6 and r7 from empty build folders (record 24).
   * - E15
     - Release 1.4 was to change nothing at the ports. The pin placer places
       the pins after the first global placement, near the cells that they
       connect, so a layout built again in every layer moves them: 89 of the
       172 signal pins of run r4 lie elsewhere on their edges than in release
       1.3, by up to 84.5 um (58 south, 31 west).
     - Serious
     - None in release 1.4: the ports, edges, layers, shapes and outline are
       the same, and the integration notes (section 2.2) say that the chip
       must take release 1.4's LEF. Holding the pins to a given LEF in the
       flow is open.
     - A comparison of the LEF of release 1.3 and that of run r4 (record 23).
