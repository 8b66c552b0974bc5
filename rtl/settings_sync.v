// ===========================================================================
// settings_sync.v    core side of the settings and status crossing
// ===========================================================================

module settings_sync (
    input  wire        clk,
    input  wire        wake_clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        fetch,
    output reg         fetched,
    output reg         active_valid,
    output reg  [9:0]  active_width,
    output reg  [8:0]  active_height,
    output reg  [13:0] active_range,
    output reg  [23:0] active_focal,

    input  wire        status_busy,
    input  wire [15:0] status_frames,
    input  wire [7:0]  status_errors,
    input  wire        status_error_step,

    output reg         settings_request,
    input  wire        settings_acknowledge,
    input  wire        settings_snapshot_valid,
    input  wire [9:0]  settings_snapshot_width,
    input  wire [8:0]  settings_snapshot_height,
    input  wire [13:0] settings_snapshot_range,
    input  wire [23:0] settings_snapshot_focal,

    output reg         status_request,
    input  wire        status_acknowledge,
    input  wire        status_refresh,
    output reg         status_snapshot_busy,
    output reg  [15:0] status_snapshot_frames,
    output reg  [7:0]  status_snapshot_errors,
    output reg         status_snapshot_error_flag,

    output wire        busy,
    output wire        handshake_active
);

    // The request stays low for 16 cycles after it falls or after rst_n, so
    // that an acknowledge still high from an earlier request (after a reset of
    // either side) has fallen and been seen to fall before the next request.
    // 16 x 8.51 ns covers the 102.6 ns that the round trip needs at most.
    localparam [3:0] RELEASE_CYCLES = 4'd15;

    // The status request also stays low for 16 cycles after rst_n and after
    // each handshake. After hresetn the hclk side can still capture a request
    // that has just fallen and acknowledge it once more, and that acknowledge
    // must have come and gone before the next request.
    localparam [3:0] HOLDOFF_CYCLES = 4'd15;

    // =======================================================================
    // Settings request
    // =======================================================================

    wire       settings_acknowledge_sync;
    wire       capture;
    wire       request_start;
    reg        fetch_pending;
    reg  [3:0] release_count;

    sync_2ff u_settings_acknowledge_sync (
        .clk   (wake_clk),
        .rst_n (rst_n),
        .d     (settings_acknowledge),
        .q     (settings_acknowledge_sync)
    );

    assign capture       = settings_request & settings_acknowledge_sync;
    assign request_start = (fetch | fetch_pending) & ~settings_request & ~settings_acknowledge_sync & (release_count == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_request <= 1'b0;
            fetch_pending    <= 1'b0;
            release_count    <= RELEASE_CYCLES;
            fetched          <= 1'b0;
        end else begin
            fetched <= capture;

            // Four-phase request
            if (request_start)
                settings_request <= 1'b1;
            else if (capture)
                settings_request <= 1'b0;

            // A fetch during a handshake waits for the next one
            if (request_start)
                fetch_pending <= 1'b0;
            else if (fetch)
                fetch_pending <= 1'b1;

            // Request low time
            if (capture)
                release_count <= RELEASE_CYCLES;
            else if (release_count != 4'd0)
                release_count <= release_count - 4'd1;
        end
    end

    // =======================================================================
    // Shadow registers
    // =======================================================================

    wire active_clk;

    clock_gate u_active_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always @(posedge active_clk) begin
        active_width  <= settings_snapshot_width;
        active_height <= settings_snapshot_height;
        active_range  <= settings_snapshot_range;
        active_focal  <= settings_snapshot_focal;
    end

    // A core reset during a capture can leave the set partly loaded, so the
    // valid bit is cleared with it
    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n)
            active_valid <= 1'b0;
        else
            active_valid <= settings_snapshot_valid;
    end

    // =======================================================================
    // Status request
    // =======================================================================

    // The core sends its status on each change of BUSY, the frame count or
    // the error count, once after rst_n, and whenever the hclk side asks by
    // status_refresh, which it raises once after hresetn
    wire       status_acknowledge_sync;
    wire       status_refresh_sync;
    wire       status_changed;
    wire       status_start;
    reg        status_sent;
    reg        status_pulse;
    reg  [3:0] holdoff_count;

    sync_2ff u_status_acknowledge_sync (
        .clk   (wake_clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_sync)
    );

    sync_2ff u_status_refresh_sync (
        .clk   (wake_clk),
        .rst_n (rst_n),
        .d     (status_refresh),
        .q     (status_refresh_sync)
    );

    assign status_changed = ~status_sent
                          | (status_busy != status_snapshot_busy)
                          | (status_frames != status_snapshot_frames)
                          | (status_errors != status_snapshot_errors);

    assign status_start = (status_changed | status_refresh_sync) & ~status_pulse & ~status_request
                        & ~status_acknowledge_sync & (holdoff_count == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sent    <= 1'b0;
            status_pulse   <= 1'b0;
            status_request <= 1'b0;
            holdoff_count  <= HOLDOFF_CYCLES;
        end else begin
            status_pulse <= status_start;

            if (status_pulse)
                status_sent <= 1'b1;

            if (status_pulse)
                status_request <= 1'b1;
            else if (status_acknowledge_sync)
                status_request <= 1'b0;

            if (status_request & status_acknowledge_sync)
                holdoff_count <= HOLDOFF_CYCLES;
            else if (holdoff_count != 4'd0)
                holdoff_count <= holdoff_count - 4'd1;
        end
    end

    // =======================================================================
    // Early end flag
    // =======================================================================

    // Set by each step of status_errors and cleared by each status pulse, so
    // that a step which leaves the count at 0 still reaches FRAME_ERROR. A
    // step in the pulse's cycle misses that snapshot and keeps the flag set.
    // The flag changes on a step or a pulse, which no gate of this unit
    // covers, and a gate of its own would load the tree as much as the one
    // flop it gates, so it runs on clk and loads by its set and clear. Its
    // snapshot bit loads with the other snapshot bits, behind u_status_gate.
    reg status_error_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_error_flag <= 1'b0;
        else
            status_error_flag <= status_error_step | (status_error_flag & ~status_pulse);
    end

    // =======================================================================
    // Status snapshot
    // =======================================================================

    // The snapshot loads with the rising request and holds until the next
    // request, so it is stable whenever the hclk side can capture it. It has
    // no reset: a core reset after the load leaves the snapshot that the hclk
    // side may still capture (section 3.4 of the interface) whole, the early
    // end flag with the counts that it belongs to.
    wire status_clk;

    clock_gate u_status_gate (
        .clk       (clk),
        .enable    (status_pulse),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk) begin
        status_snapshot_busy       <= status_busy;
        status_snapshot_frames     <= status_frames;
        status_snapshot_errors     <= status_errors;
        status_snapshot_error_flag <= status_error_flag;
    end

    // =======================================================================
    // Activity
    // =======================================================================

    // The synchronizers' outputs wake the core through handshake_active, so
    // busy holds only core flops
    assign busy = settings_request | fetch_pending | fetched | status_changed | status_pulse | status_request;

    assign handshake_active = settings_acknowledge_sync | status_acknowledge_sync | status_refresh_sync;

endmodule
