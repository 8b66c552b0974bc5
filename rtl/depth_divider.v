// ===========================================================================
// depth_divider.v    radix-4 divider for coarse depth
// ===========================================================================

module depth_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [9:0]  disparity,
    input  wire [23:0] focal,
    output reg         busy,
    output wire        last,
    output wire [15:0] quotient,
    output reg         overflow
);

    // -----------------------------------------------------------------------
    // Load
    // -----------------------------------------------------------------------

    // The quotient exceeds 16 bits exactly when focal[23:16] >= disparity,
    // which also covers a zero disparity. Otherwise focal[23:16] is a valid
    // first remainder and eight radix-4 steps take the low 16 bits.
    wire [11:0] load_triple   = {2'b00, disparity} + {1'b0, disparity, 1'b0};
    wire        load_overflow = {2'b00, focal[23:16]} >= disparity;

    // -----------------------------------------------------------------------
    // Radix-4 step
    // -----------------------------------------------------------------------

    reg  [9:0]  divisor;
    reg  [11:0] triple;
    reg  [9:0]  remainder;
    reg  [15:0] dividend;
    reg  [2:0]  step;
    wire        datapath_clk;

    // A kept difference is below the divisor, so bits 11 and 10 are unused
    wire [11:0] partial    = {remainder, dividend[15:14]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] less_one   = {1'b0, partial} - {3'b000, divisor};
    wire [12:0] less_two   = {1'b0, partial} - {2'b00, divisor, 1'b0};
    wire [12:0] less_three = {1'b0, partial} - {1'b0, triple};
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [1:0]  digit;
    reg  [9:0]  next_remainder;

    always @(*) begin
        if (!less_three[12]) begin
            digit          = 2'd3;
            next_remainder = less_three[9:0];
        end else if (!less_two[12]) begin
            digit          = 2'd2;
            next_remainder = less_two[9:0];
        end else if (!less_one[12]) begin
            digit          = 2'd1;
            next_remainder = less_one[9:0];
        end else begin
            digit          = 2'd0;
            next_remainder = partial[9:0];
        end
    end

    assign last     = busy & (step == 3'd7);
    assign quotient = {dividend[13:0], digit};

    // The dividend register takes the quotient digits as it shifts
    clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (start | (busy & ~last)),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    always @(posedge datapath_clk) begin
        if (start) begin
            divisor   <= disparity;
            triple    <= load_triple;
            overflow  <= load_overflow;
            remainder <= {2'b00, focal[23:16]};
            dividend  <= focal[15:0];
        end else begin
            remainder <= next_remainder;
            dividend  <= {dividend[13:0], digit};
        end
    end

    // -----------------------------------------------------------------------
    // Step control
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 3'd0;
        end else begin
            busy <= start | (busy & ~last);
            if (busy)
                step <= step + 3'd1;
        end
    end

    // A new block may load in the cycle of the last step, which reads only
    // the registers that the load replaces at the clock edge.
    always @(posedge clk) begin
        if (start)
            assert (!rst_n | (!busy | last));
    end

endmodule
