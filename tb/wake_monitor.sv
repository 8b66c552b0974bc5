// ===========================================================================
// wake_monitor.sv    core gate checks on internal signals
// ===========================================================================

`timescale 1ns/1ps

// The sign-off bench may not look inside the design, so these checks are
// bound into it only by tb/run_bench.sh
module wake_monitor (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_mode,
    input  bit         checks_on,
    input  logic       awake,
    input  logic       core_clk,
    input  logic       start_done,
    input  logic [3:0] quiet_count,
    input  logic       s_left_tvalid,
    input  logic       s_left_tready,
    input  logic       s_left_tuser,
    input  logic       s_right_tvalid,
    input  logic       s_right_tready,
    input  logic       s_right_tuser,
    input  logic       m_depth_tvalid,
    input  int         frames_outstanding,
    input  bit         idle_window,
    input  logic       hresetn,
    input  logic [24:0] core_status,
    input  logic [24:0] bus_status,
    input  real        latency_bound_ns,
    output int         errors
);

    localparam int ERRORS_SHOWN = 10;

    initial errors = 0;

    function automatic void fail(input string message);
        errors = errors + 1;
        if (errors <= ERRORS_SHOWN)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    // ========================================================================
    // Handshakes behind a closed gate
    // ========================================================================

    // The core clock is sampled inside the high phase of clk, so the check
    // judges the edge that the core flops see rather than the AND with awake
    always @(posedge clk) begin
        bit left_taken;
        bit right_taken;

        left_taken  = s_left_tvalid && s_left_tready;
        right_taken = s_right_tvalid && s_right_tready;
        if (checks_on && rst_n && (left_taken || right_taken)) begin
            #1.0;
            if (core_clk !== 1'b1)
                fail($sformatf("handshake on an edge the core did not see (left %0b, right %0b)", left_taken, right_taken));
        end
    end

    // ========================================================================
    // Sleep only with nothing in flight
    // ========================================================================

    always @(posedge clk) begin
        if (checks_on && rst_n && !scan_mode && start_done && awake !== 1'b1) begin
            if (m_depth_tvalid !== 1'b0)
                fail("core asleep with m_depth_tvalid high");
            if (frames_outstanding != 0)
                fail($sformatf("core asleep with %0d frames in progress", frames_outstanding));
        end
    end

    // ========================================================================
    // Idle window
    // ========================================================================

    int idle_edges      = 0;
    int idle_core_edges = 0;

    always @(posedge clk) begin
        if (idle_window) begin
            idle_edges = idle_edges + 1;
            #1.0;
            if (core_clk === 1'b1) begin
                idle_core_edges = idle_core_edges + 1;
                if (idle_core_edges == 1)
                    fail("core clock running in the idle window");
            end
        end
    end

    always @(negedge idle_window)
        $display("FIGURE idle_gate_closed_percent %0.2f",
                 idle_edges == 0 ? 0.0 : 100.0 * real'(idle_edges - idle_core_edges) / real'(idle_edges));

    // ========================================================================
    // Wake latency
    // ========================================================================

    // Cycles from the first edge that samples a TVALID offered to a sleeping
    // core to the edge of that port's first handshake
    int left_wait      = -1;
    int right_wait     = -1;
    bit left_start     = 1'b0;
    bit right_start    = 1'b0;
    bit left_before    = 1'b0;
    bit right_before   = 1'b0;
    int plain_longest  = -1;
    int start_longest  = -1;
    int plain_count    = 0;
    int start_count    = 0;

    task automatic record_wait(input int cycles, input bit start);
        if (start) begin
            start_count   = start_count + 1;
            start_longest = cycles > start_longest ? cycles : start_longest;
        end else begin
            plain_count   = plain_count + 1;
            plain_longest = cycles > plain_longest ? cycles : plain_longest;
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            left_wait  = -1;
            right_wait = -1;
        end else begin
            if (left_wait >= 0)
                left_wait = left_wait + 1;
            if (right_wait >= 0)
                right_wait = right_wait + 1;

            if (s_left_tvalid && !left_before && start_done && awake !== 1'b1) begin
                left_wait  = 0;
                left_start = s_left_tuser;
            end
            if (s_right_tvalid && !right_before && start_done && awake !== 1'b1) begin
                right_wait  = 0;
                right_start = s_right_tuser;
            end

            if (left_wait >= 0 && s_left_tvalid && s_left_tready) begin
                record_wait(left_wait, left_start);
                left_wait = -1;
            end
            if (right_wait >= 0 && s_right_tvalid && s_right_tready) begin
                record_wait(right_wait, right_start);
                right_wait = -1;
            end
        end
        left_before  = s_left_tvalid;
        right_before = s_right_tvalid;
    end

    // ========================================================================
    // Status latency
    // ========================================================================

    // Time from a change of BUSY or a count in the core, or from the end of
    // hresetn, to the hclk copy showing that value or a later one
    realtime change_times  [$];
    logic [24:0] change_values [$];
    real     latency_longest = -1.0;

    always @(core_status or negedge rst_n or negedge hresetn or posedge hresetn) begin
        if (!rst_n || !hresetn) begin
            change_times.delete();
            change_values.delete();
        end else if (core_status != bus_status) begin
            change_times.push_back($realtime);
            change_values.push_back(core_status);
        end
    end

    always @(bus_status) begin
        int found;

        found = -1;
        foreach (change_values[i])
            if (change_values[i] == bus_status)
                found = i;
        for (int i = 0; i <= found; i++) begin
            if ($realtime - change_times[0] > latency_longest)
                latency_longest = $realtime - change_times[0];
            if ($realtime - change_times[0] > latency_bound_ns)
                fail($sformatf("status 0x%07h from %0.1f ns reached the hclk side after %0.1f ns, over %0.1f",
                               change_values[0], change_times[0], $realtime - change_times[0], latency_bound_ns));
            void'(change_times.pop_front());
            void'(change_values.pop_front());
        end
    end

    // ========================================================================
    // Offers around the sleep edge
    // ========================================================================

    // Edges from the one where awake falls to the first edge that samples a
    // TVALID after both ports were idle. At and before the fall the offset is
    // taken from the quiet count.
    localparam int NEAR = 8;

    int edges_asleep = 0;
    int near_count [-NEAR:NEAR];
    bit any_before   = 1'b0;

    initial
        foreach (near_count[i])
            near_count[i] = 0;

    always @(posedge clk) begin
        bit any_valid;
        int offset;

        any_valid = s_left_tvalid || s_right_tvalid;
        if (awake === 1'b1)
            edges_asleep = 0;
        else
            edges_asleep = edges_asleep + 1;

        if (rst_n && checks_on && !scan_mode && start_done && any_valid && !any_before) begin
            offset = (awake === 1'b1) ? -int'(quiet_count) : edges_asleep;
            if ((awake !== 1'b1 || quiet_count != 4'd15) && offset >= -NEAR && offset <= NEAR)
                near_count[offset] = near_count[offset] + 1;
        end
        any_before = any_valid;
    end

    final begin
        string offsets;

        offsets = "";
        for (int i = -NEAR; i <= NEAR; i++)
            if (near_count[i] > 0)
                offsets = {offsets, $sformatf(" %0d (%0d)", i, near_count[i])};
        if (offsets != "")
            $display("wake_monitor: offers at edges from the sleep edge (count):%s", offsets);
        if (latency_longest >= 0.0)
            $display("FIGURE status_latency_ns %0.1f", latency_longest);
        if (plain_count > 0)
            $display("FIGURE wake_ready_cycles %0d", plain_longest);
        if (start_count > 0)
            $display("FIGURE wake_start_ready_cycles %0d", start_longest);
    end

endmodule

bind tikopia_suu_tb wake_monitor u_wake_monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .checks_on          (checks_on),
    .awake              (dut.awake),
    .core_clk           (dut.core_clk),
    .start_done         (dut.u_wake_control.start_count == 6'd0),
    .quiet_count        (dut.u_wake_control.quiet_count),
    .s_left_tvalid      (s_left_tvalid),
    .s_left_tready      (s_left_tready),
    .s_left_tuser       (s_left_tuser),
    .s_right_tvalid     (s_right_tvalid),
    .s_right_tready     (s_right_tready),
    .s_right_tuser      (s_right_tuser),
    .m_depth_tvalid     (m_depth_tvalid),
    .frames_outstanding (expected_frames.size()),
    .idle_window        (idle_window),
    .hresetn            (hresetn),
    .core_status        ({dut.status_busy, dut.status_errors, dut.status_frames}),
    .bus_status         ({dut.u_ahb_registers.core_busy, dut.u_ahb_registers.errors, dut.u_ahb_registers.frames}),
    .latency_bound_ns   (23.0 * clk_period_ns + 6.0 * hclk_period_ns),
    .errors             (probe_errors)
);
