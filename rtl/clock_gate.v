// ===========================================================================
// clock_gate.v    integrated clock gate wrapper
// ===========================================================================

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
