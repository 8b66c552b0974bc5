// ===========================================================================
// four_state_tb.v    no unknown control output after reset
// ===========================================================================

`timescale 1ns/10ps

module four_state_tb;

    localparam CLK_NS  = 8.51;
    localparam HCLK_NS = 20.0;

    reg clk     = 1'b0;
    reg hclk    = 1'b0;
    reg rst_n   = 1'bx;
    reg hresetn = 1'bx;

    wire        s_left_tready;
    wire        s_right_tready;
    wire [23:0] m_depth_tdata;
    wire        m_depth_tvalid;
    wire        m_depth_tuser;
    wire        m_depth_tlast;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire [7:0]  scan_out;

    integer cycle;
    integer unknown;

    tikopia_suu dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .s_left_tdata     (20'd0),
        .s_left_tvalid    (1'b0),
        .s_left_tuser     (1'b0),
        .s_left_tlast     (1'b0),
        .s_left_tready    (s_left_tready),
        .s_right_tdata    (8'd0),
        .s_right_tvalid   (1'b0),
        .s_right_tuser    (1'b0),
        .s_right_tlast    (1'b0),
        .s_right_tready   (s_right_tready),
        .m_depth_tdata    (m_depth_tdata),
        .m_depth_tvalid   (m_depth_tvalid),
        .m_depth_tuser    (m_depth_tuser),
        .m_depth_tlast    (m_depth_tlast),
        .m_depth_tready   (1'b1),
        .hsel             (1'b0),
        .haddr            (12'd0),
        .htrans           (2'd0),
        .hwrite           (1'b0),
        .hsize            (3'd2),
        .hwdata           (32'd0),
        .hready           (1'b1),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    always #(CLK_NS / 2)  clk  = ~clk;
    always #(HCLK_NS / 2) hclk = ~hclk;

    // Every register starts unknown. Both resets are asserted at their
    // minimum lengths (3 clk cycles, 1 hclk period) and released; from then
    // on every control output is sampled on each clk edge for 200 cycles.
    initial begin
        unknown = 0;
        #(CLK_NS * 2.3);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #(HCLK_NS);
        hresetn = 1'b1;
        #(CLK_NS * 3 - HCLK_NS + 0.1);
        rst_n   = 1'b1;

        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            // awake is checked directly, because an unknown awake still gives
            // a known TREADY while the stream flop behind it holds 0
            if ((^{s_left_tready, s_right_tready, m_depth_tvalid, m_depth_tuser, m_depth_tlast, hreadyout, hresp,
                   dut.awake}) === 1'bx) begin
                if (unknown < 10) begin
                    $display("FOUR-STATE UNKNOWN cycle %0d: s_left_tready %b s_right_tready %b m_depth_tvalid %b m_depth_tuser %b m_depth_tlast %b hreadyout %b hresp %b awake %b",
                             cycle, s_left_tready, s_right_tready, m_depth_tvalid, m_depth_tuser, m_depth_tlast, hreadyout, hresp,
                             dut.awake);
                end
                unknown = unknown + 1;
            end
        end

        if (unknown == 0) begin
            $display("FOUR-STATE PASS: no unknown control output in 200 cycles after reset");
        end else begin
            $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", unknown);
        end
        $finish;
    end

endmodule
