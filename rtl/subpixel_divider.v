// ===========================================================================
// subpixel_divider.v    parabolic subpixel offset, four-step restoring division
// ===========================================================================

module subpixel_divider (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       start,
    input  wire [8:0] left_cost,
    input  wire [8:0] best_cost,
    input  wire [8:0] right_cost,
    output reg        busy,
    output reg        done,
    output reg  [3:0] magnitude,
    output reg        negative
);

    // -----------------------------------------------------------------------
    // Numerator and divisor
    // -----------------------------------------------------------------------

    wire [9:0] left_minus_right = {1'b0, left_cost} - {1'b0, right_cost};
    wire [8:0] right_minus_left = right_cost - left_cost;
    wire       right_higher     = left_minus_right[9];
    wire [8:0] distance         = right_higher ? right_minus_left : left_minus_right[8:0];
    wire [9:0] curvature        = {1'b0, left_cost} + {1'b0, right_cost} - {best_cost, 1'b0};

    // -----------------------------------------------------------------------
    // Division steps
    // -----------------------------------------------------------------------

    // The numerator 8 x distance never exceeds 8 x divisor, so four quotient
    // bits suffice and the remainder starts at distance itself.
    reg  [10:0] remainder;
    reg  [9:0]  divisor;
    reg  [1:0]  step;
    wire        datapath_clk;

    // A kept remainder is below the divisor, so bit 10 of trial is unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] trial = {1'b0, remainder} - {2'b00, divisor};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits  = ~trial[11];
    wire [9:0]  kept  = fits ? trial[9:0] : remainder[9:0];

    clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (start | busy),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    always @(posedge datapath_clk) begin
        if (start) begin
            remainder <= {2'b00, distance};
            divisor   <= curvature;
            negative  <= right_higher;
        end else begin
            remainder <= {kept, 1'b0};
            magnitude <= {magnitude[2:0], fits};
        end
    end

    // -----------------------------------------------------------------------
    // Step control
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 2'd0;
            done <= 1'b0;
        end else begin
            busy <= start | (busy & (step != 2'd3));
            done <= busy & (step == 2'd3);
            if (busy)
                step <= step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (start)
            assert (!rst_n | (!busy));
    end

endmodule
