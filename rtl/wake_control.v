// ===========================================================================
// wake_control.v    core clock enable for idle gating
// ===========================================================================

module wake_control (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    input  wire s_left_tvalid,
    input  wire s_right_tvalid,
    input  wire core_busy,
    input  wire handshake_active,
    output reg  awake,
    output wire core_enable
);

    // The core runs for the first 32 cycles after its reset is released, and
    // sleeps once every cause has been low for 16 cycles in a row
    localparam [5:0] START_CYCLES = 6'd32;
    localparam [3:0] QUIET_CYCLES = 4'd15;

    // =======================================================================
    // Causes
    // =======================================================================

    reg       left_valid;
    reg       right_valid;
    reg [5:0] start_count;
    reg [3:0] quiet_count;

    wire wake = left_valid | right_valid | core_busy | handshake_active | (start_count != 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_valid  <= 1'b0;
            right_valid <= 1'b0;
            start_count <= START_CYCLES;
            quiet_count <= 4'd0;
            awake       <= 1'b0;
        end else begin
            left_valid  <= s_left_tvalid;
            right_valid <= s_right_tvalid;

            if (start_count != 6'd0)
                start_count <= start_count - 6'd1;

            if (wake)
                quiet_count <= QUIET_CYCLES;
            else if (quiet_count != 4'd0)
                quiet_count <= quiet_count - 4'd1;

            awake <= wake | (quiet_count != 4'd0);
        end
    end

    // =======================================================================
    // Core gate enable
    // =======================================================================

    // scan_mode opens the gate so that the first capture pulse reaches every
    // core flop whatever value shift left in awake
    assign core_enable = awake | scan_mode;

    // Work never waits behind a closed gate
    always @(posedge clk) begin
        if (rst_n & ~scan_mode & ~awake & (start_count == 6'd0))
            assert (!core_busy);
    end

endmodule
