// ===========================================================================
// sg13g2_slgcp_1.v    behavioural clock gate for local simulation
// ===========================================================================

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
