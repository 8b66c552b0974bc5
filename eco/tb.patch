diff -ruN a/tb/tikopia_suu_tb.sv b/tb/tikopia_suu_tb.sv
--- a/tb/tikopia_suu_tb.sv
+++ b/tb/tikopia_suu_tb.sv
@@ -1117,25 +1117,40 @@
     // Tests
     // ========================================================================
 
+    task automatic run_test(input string name);
+        case (name)
+            "workload":            test_workload();
+            "backpressure":        test_backpressure();
+            "single_frame":        test_single_frame();
+            "frame_sizes":         test_frame_sizes();
+            "stream_errors":       test_stream_errors();
+            "core_reset":          test_core_reset();
+            "handshake_resets":    test_handshake_resets();
+            "fetch_resets":        test_fetch_resets();
+            "ahb_after_reset":     test_ahb_after_reset();
+            "min_resets":          test_min_resets();
+            "config":              test_config();
+            "winner_edges":        test_winner_edges();
+            "error_wrap":          test_error_wrap();
+            "error_first_capture": test_error_first_capture();
+            "error_resets":        test_error_resets();
+            default:               fail($sformatf("unknown test %s", name));
+        endcase
+    endtask
+
+    // +then names a second test, which follows in the same run from its own
+    // start_up, so that a new test can join a run without another run
     initial begin
+        string next_test;
+
         #1.0;
         $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.1f ns", test_name, seed, clk_period_ns,
                  hclk_period_ns);
-        case (test_name)
-            "workload":         test_workload();
-            "backpressure":     test_backpressure();
-            "single_frame":     test_single_frame();
-            "frame_sizes":      test_frame_sizes();
-            "stream_errors":    test_stream_errors();
-            "core_reset":       test_core_reset();
-            "handshake_resets": test_handshake_resets();
-            "fetch_resets":     test_fetch_resets();
-            "ahb_after_reset":  test_ahb_after_reset();
-            "min_resets":       test_min_resets();
-            "config":           test_config();
-            "winner_edges":     test_winner_edges();
-            default:            fail($sformatf("unknown test %s", test_name));
-        endcase
+        run_test(test_name);
+        if ($value$plusargs("then=%s", next_test)) begin
+            $display("then test %s at %0.1f ns", next_test, $realtime);
+            run_test(next_test);
+        end
         finish_run();
     end
 
@@ -2437,4 +2452,294 @@
         check_frame_count(2, 0);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Frames that end at pixel 1
+    // ------------------------------------------------------------------------
+
+    // A start of frame followed by a transfer with TLAST at x = 1 ends the
+    // frame at pixel 1, the cheapest early end at the smallest size. No
+    // pixel is complete, so every output beat carries depth 0. The beat with
+    // TLAST is discarded, and the next start of frame waits on the port.
+    localparam int BLANK_WIDTH  = 64;
+    localparam int BLANK_HEIGHT = 8;
+
+    task automatic load_blank_case();
+        case_name            = "blank";
+        frame_total          = 1;
+        frame_width[0]       = BLANK_WIDTH;
+        frame_height[0]      = BLANK_HEIGHT;
+        frame_range[0]       = 10000;
+        frame_focal[0]       = 24'h18_6A00;
+        frame_output_base[0] = 0;
+        frame_pause[0]       = 1'b0;
+        left_rank[0]         = 0;
+        right_rank[0]        = 0;
+        left_rank[1]         = -1;
+        right_rank[1]        = -1;
+        for (int i = 0; i < BLANK_WIDTH * BLANK_HEIGHT; i++)
+            depth_memory[i] = {6'd0, i % BLANK_WIDTH == BLANK_WIDTH - 1, i == 0, 24'h0};
+        u_left.gap_percent   = 0;
+        u_right.gap_percent  = 0;
+        u_sink.stall_percent = 0;
+    endtask
+
+    // Returns once both TLAST transfers are discarded
+    task automatic send_blank_frame();
+        fork
+            begin
+                u_left.send(20'h0_0000, 1'b1, 1'b0, 0);
+                u_left.send(20'h0_0000, 1'b0, 1'b1, 1);
+                u_left.idle();
+            end
+            begin
+                u_right.send(8'h00, 1'b1, 1'b0, 0);
+                u_right.send(8'h00, 1'b0, 1'b1, 1);
+                u_right.idle();
+            end
+        join
+    endtask
+
+    task automatic blank_frame();
+        int completed_before;
+
+        completed_before = frames_completed;
+        send_blank_frame();
+        while (frames_completed == completed_before)
+            @(posedge clk);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // error_wrap
+    // ------------------------------------------------------------------------
+
+    // The 256th early end wraps FRAME_COUNT[23:16] to 0 and must still set
+    // FRAME_ERROR, as each early end before it does
+    task automatic test_error_wrap();
+        start_up();
+        load_blank_case();
+        commit_frame_settings(0);
+        for (int early = 1; early <= 256; early++) begin
+            blank_frame();
+            expect_counts_after(last_output_time, early, early % 256, 1'b1, $sformatf("early end %0d", early), -1);
+            ahb_write(ADDR_STATUS, 32'h0000_0100);
+            check_status_bit(STATUS_FRAME_ERROR, 1'b0, $sformatf("FRAME_ERROR cleared after early end %0d", early));
+        end
+        expect_quiet(5000.0);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // error_first_capture
+    // ------------------------------------------------------------------------
+
+    // Waits for the next-to-last output beat of the frame in progress and
+    // returns when the core will count the frame's end, STEP_AFTER_BEAT_CYCLES
+    // edges later with the sink always ready
+    localparam int STEP_AFTER_BEAT_CYCLES = 7;
+
+    task automatic wait_frame_end_beat(output realtime step_time);
+        while (!(expected_frames.size() != 0 && output_position == BLANK_WIDTH * BLANK_HEIGHT - 1))
+            @(posedge clk);
+        step_time = last_output_time + real'(STEP_AFTER_BEAT_CYCLES) * clk_period_ns;
+    endtask
+
+    // hresetn rises lead_ns or up to one hclk period more before the early
+    // end is counted. Reads from the first cycle after it, the last sampled
+    // at the first hclk edge after the count, show FRAME_COUNT still 0, so
+    // the early end falls between the end of hresetn and the first status
+    // capture.
+    task automatic early_end_after_bus_reset(input real lead_ns, input int early);
+        realtime     step_time;
+        realtime     released;
+        logic [31:0] status;
+        int          reads;
+        int          late_read;
+
+        fork
+            send_blank_frame();
+            begin
+                wait_frame_end_beat(step_time);
+                hresetn = 1'b0;
+                #(HRESETN_MIN_NS);
+                @(posedge hclk);
+                while ($realtime + hclk_period_ns + DRIVE_DELAY_NS < step_time - lead_ns)
+                    @(posedge hclk);
+                #(DRIVE_DELAY_NS);
+                hresetn  = 1'b1;
+                released = $realtime;
+                $display("error_first_capture: hresetn rose %0.1f ns before the early end", step_time - released);
+
+                reads = 1;
+                while (released - DRIVE_DELAY_NS + real'(reads + 2) * hclk_period_ns < step_time)
+                    reads++;
+                u_ahb.clear();
+                u_ahb.add_read(ADDR_STATUS);
+                for (int i = 0; i < reads; i++)
+                    u_ahb.add_read(ADDR_FRAME_COUNT);
+                u_ahb.run(1'b1);
+                status = u_ahb.list_rdata[0];
+                if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b1 ||
+                    status[STATUS_ACTIVE_VALID] !== 1'b0)
+                    fail($sformatf("STATUS 0x%08h in the first cycle after hresetn", status));
+                late_read = 0;
+                for (int i = 1; i <= reads; i++)
+                    if (u_ahb.list_rdata[i] !== 32'h0)
+                        late_read = i;
+                if (late_read != 0)
+                    fail($sformatf("FRAME_COUNT 0x%08h in read %0d of %0d after hresetn: the first status capture came before the early end was counted",
+                                   u_ahb.list_rdata[late_read], late_read, reads));
+            end
+        join
+        recover_bus_reset();
+        expect_counts_after(step_time, early, early, 1'b1,
+                            $sformatf("early end %0.1f ns after hresetn rose", step_time - released), -1);
+        commit_frame_settings(0);
+        while (expected_frames.size() != 0)
+            @(posedge clk);
+    endtask
+
+    task automatic test_error_first_capture();
+        start_up();
+        load_blank_case();
+        commit_frame_settings(0);
+
+        // One early end reported as usual, then cleared
+        blank_frame();
+        expect_counts_after(last_output_time, 1, 1, 1'b1, "early end before hresetn", -1);
+        ahb_write(ADDR_STATUS, 32'h0000_0100);
+
+        early_end_after_bus_reset(2.0, 2);
+        early_end_after_bus_reset(12.0, 3);
+        expect_quiet(5000.0);
+        check_frame_count(3, 3);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // error_resets
+    // ------------------------------------------------------------------------
+
+    // Reads STATUS and FRAME_COUNT from the first hclk cycle after a reset
+    task automatic read_counts_at_once(output logic [31:0] status, output logic [31:0] count);
+        u_ahb.clear();
+        u_ahb.add_read(ADDR_STATUS);
+        u_ahb.add_read(ADDR_FRAME_COUNT);
+        u_ahb.run(1'b1);
+        status = u_ahb.list_rdata[0];
+        count  = u_ahb.list_rdata[1];
+    endtask
+
+    task automatic wait_output_position(input int position);
+        while (!(expected_frames.size() != 0 && output_position >= position))
+            @(posedge clk);
+    endtask
+
+    // rst_n alone in the middle of a frame that has ended early but is not
+    // yet counted. The count returns to 0, which sets nothing.
+    task automatic core_reset_in_frame();
+        logic [31:0] status;
+        logic [31:0] count;
+        realtime     released;
+
+        fork
+            send_blank_frame();
+            begin
+                wait_output_position(BLANK_WIDTH * BLANK_HEIGHT / 2);
+                #(real'(random_range(5, 70)) / 10.0);
+                $display("error_resets: rst_n at %0.1f ns, %0d beats of the frame out", $realtime, output_position);
+                pulse_core_reset(RST_N_MIN_NS);
+                released = $realtime;
+                @(posedge hclk);
+                #(DRIVE_DELAY_NS);
+                read_counts_at_once(status, count);
+                if (status[STATUS_FRAME_ERROR] !== 1'b0 || count !== 32'h0001_0001)
+                    fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h in the first cycle after rst_n, expected FRAME_ERROR 0 and the last count, 1 early end of 1",
+                                   status, count));
+            end
+        join
+        wait_core_reset_status(1'b0);
+        expect_counts_after(released, 0, 0, 1'b0, "rst_n in a frame that ended early");
+    endtask
+
+    // hresetn alone in the middle of a frame that has ended early but is not
+    // yet counted. The early end reported before hresetn sets nothing again,
+    // and the frame's own sets FRAME_ERROR when it is counted.
+    task automatic bus_reset_in_frame(input int early);
+        logic [31:0] status;
+        logic [31:0] count;
+        realtime     released;
+
+        fork
+            send_blank_frame();
+            begin
+                wait_output_position(BLANK_WIDTH * BLANK_HEIGHT / 2);
+                #(real'(random_range(5, 70)) / 10.0);
+                $display("error_resets: hresetn at %0.1f ns, %0d beats of the frame out", $realtime, output_position);
+                pulse_bus_reset(HRESETN_MIN_NS);
+                released = $realtime;
+                read_counts_at_once(status, count);
+                if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b1 || count !== 32'h0)
+                    fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h in the first cycle after hresetn", status, count));
+                expect_counts_after(released, early, early, 1'b0, "hresetn after a reported early end", -1);
+                recover_bus_reset();
+                commit_frame_settings(0);
+            end
+        join
+        while (expected_frames.size() != 0)
+            @(posedge clk);
+        expect_counts_after(last_output_time, early + 1, early + 1, 1'b1, "early end of the frame that hresetn crossed", -1);
+    endtask
+
+    // hresetn alone over the count of an early end. The status it sends
+    // waits for the end of hresetn and its capture is the first, which sets
+    // FRAME_ERROR.
+    task automatic bus_reset_over_early_end(input int early);
+        logic [31:0] status;
+        logic [31:0] count;
+        realtime     step_time;
+        realtime     released;
+
+        fork
+            send_blank_frame();
+            begin
+                wait_output_position(BLANK_WIDTH * BLANK_HEIGHT - 12);
+                hresetn = 1'b0;
+                $display("error_resets: hresetn at %0.1f ns, %0d beats of the frame out", $realtime, output_position);
+                wait_frame_end_beat(step_time);
+                while ($realtime < step_time + 100.0)
+                    @(posedge hclk);
+                #(DRIVE_DELAY_NS);
+                hresetn  = 1'b1;
+                released = $realtime;
+                read_counts_at_once(status, count);
+                if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b1 || count !== 32'h0)
+                    fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h in the first cycle after hresetn", status, count));
+            end
+        join
+        while (expected_frames.size() != 0)
+            @(posedge clk);
+        expect_counts_after(released, early, early, 1'b1, "early end counted while hresetn was low");
+        recover_bus_reset();
+        commit_frame_settings(0);
+    endtask
+
+    task automatic test_error_resets();
+        start_up();
+        load_blank_case();
+        commit_frame_settings(0);
+
+        // rst_n alone
+        blank_frame();
+        expect_counts_after(last_output_time, 1, 1, 1'b1, "early end before rst_n", -1);
+        ahb_write(ADDR_STATUS, 32'h0000_0100);
+        core_reset_in_frame();
+        blank_frame();
+        expect_counts_after(last_output_time, 1, 1, 1'b1, "first early end after rst_n", -1);
+
+        // hresetn alone, FRAME_ERROR left set from the early end before it
+        bus_reset_in_frame(1);
+        ahb_write(ADDR_STATUS, 32'h0000_0100);
+        bus_reset_over_early_end(3);
+        expect_quiet(5000.0);
+        check_frame_count(3, 3);
+    endtask
+
 endmodule
