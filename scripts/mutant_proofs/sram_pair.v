// ===========================================================================
// sram_pair.v    one SRAM array read by both copies of a miter
// ===========================================================================

module sram_pair (
    input  wire        clk,
    input  wire        power_up,
    input  wire        gold_men,
    input  wire        gold_wen,
    input  wire        gold_ren,
    input  wire [8:0]  gold_addr,
    input  wire [63:0] gold_din,
    input  wire [63:0] gold_bm,
    output reg  [63:0] gold_dout,
    input  wire        gate_men,
    input  wire        gate_wen,
    input  wire        gate_ren,
    input  wire [8:0]  gate_addr,
    input  wire [63:0] gate_din,
    input  wire [63:0] gate_bm,
    output reg  [63:0] gate_dout,
    output wire [63:0] word_0,
    output wire [63:0] word_1
);

    // Sharing the array is sound only while both copies write alike, which
    // is asserted in every cycle. Reads may differ in time and address.
    reg [63:0] memory [0:511];

    wire        gold_write   = gold_men & gold_wen;
    wire        gate_write   = gate_men & gate_wen;
    wire [63:0] gold_written = (memory[gold_addr] & ~gold_bm) | (gold_din & gold_bm);
    wire [63:0] gate_written = (memory[gate_addr] & ~gate_bm) | (gate_din & gate_bm);

    always @(posedge clk) begin
        if (gold_write)
            memory[gold_addr] <= gold_written;

        if (gold_men & gold_ren)
            gold_dout <= gold_write ? gold_written : memory[gold_addr];

        if (gate_men & gate_ren)
            gate_dout <= gate_write ? gate_written : memory[gate_addr];
    end

    assign word_0 = memory[0];
    assign word_1 = memory[1];

    always @(*) begin
        if (power_up)
            assume (gold_dout == gate_dout);
        writes_alike: assert (gold_write == gate_write);
        if (gold_write)
            write_words_alike: assert (gold_addr == gate_addr && gold_din == gate_din && gold_bm == gate_bm);
    end

endmodule
