// ===========================================================================
// coarse_store.v    160-entry coarse depth store with per-entry clock gates
// ===========================================================================

module coarse_store (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire [7:0]  write_bx,
    input  wire [17:0] write_data,
    input  wire [7:0]  read_bx,
    output wire [17:0] read_data
);

    localparam ENTRIES = 160;

    // Entries past the last block column read as 0
    wire [18*256-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < 256; index = index + 1) begin : gen_entry
            if (index < ENTRIES) begin : gen_used
                wire       entry_clk;
                reg [17:0] value;

                clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (write & (write_bx == index)),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    value <= write_data;
                end

                assign entries[18*index +: 18] = value;
            end else begin : gen_unused
                assign entries[18*index +: 18] = 18'd0;
            end
        end
    endgenerate

    mux_tree #(
        .WIDTH      (18),
        .INDEX_BITS (8)
    ) u_read (
        .values (entries),
        .index  (read_bx),
        .value  (read_data)
    );

endmodule
