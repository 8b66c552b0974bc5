// ===========================================================================
// sram_model.v    512x64 SRAM macro model for the proofs
// ===========================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    // The wrappers tie the BIST port off, so only port A is modelled
    reg [63:0] memory [0:511];
    reg [63:0] read_data;

    wire [63:0] written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

    always @(posedge A_CLK) begin
        if (A_MEN & A_WEN) begin
            memory[A_ADDR] <= written;
            if (A_REN)
                read_data <= written;
        end else if (A_MEN & A_REN) begin
            read_data <= memory[A_ADDR];
        end
    end

    assign A_DOUT = read_data;

endmodule
