// ===========================================================================
// coarse_store.v    160-entry coarse depth store with a two-level read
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

    localparam ENTRIES    = 160;
    localparam GROUP_SIZE = 32;
    localparam GROUPS     = ENTRIES / GROUP_SIZE;

    // -----------------------------------------------------------------------
    // Read select
    // -----------------------------------------------------------------------

    // The index is decoded into one select flop per entry, so that the read
    // is an AND-OR with no wide select fanout. The index copy only detects a
    // change. A write reloads the select too, because after reset the copy
    // and the select flops may disagree until then, and no entry is read
    // before its first write.
    reg  [7:0] read_index;
    wire       select_load = write | (read_bx != read_index);
    wire       select_clk;

    clock_gate u_select_gate (
        .clk       (clk),
        .enable    (select_load),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always @(posedge select_clk) begin
        read_index <= read_bx;
    end

    // -----------------------------------------------------------------------
    // Entries
    // -----------------------------------------------------------------------

    // An index past the last entry selects none and reads as 0
    wire [18*ENTRIES-1:0] selected_values;

    genvar index;
    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : gen_entry
            wire       entry_clk;
            reg [17:0] value;
            reg        selected;

            clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (write & (write_bx == index)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_data;
            end

            always @(posedge select_clk) begin
                selected <= (read_bx == index);
            end

            assign selected_values[18*index +: 18] = {18{selected}} & value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Group read
    // -----------------------------------------------------------------------

    // Each group of 32 entries is read into a register placed beside it.
    // The register loads in the cycle after its entries or selects can have
    // changed, so it always holds what a free-running register would hold.
    // read_data thus follows read_bx by two cycles and shows the entry as it
    // stood in the cycle before.
    reg  group_refresh;
    wire group_clk;

    always @(posedge clk) begin
        group_refresh <= select_load;
    end

    clock_gate u_group_gate (
        .clk       (clk),
        .enable    (group_refresh),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    wire [18*GROUPS-1:0] group_values;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            reg [17:0] merged;
            reg [17:0] value;
            integer    source;

            always @(*) begin
                merged = 18'd0;
                for (source = 0; source < GROUP_SIZE; source = source + 1)
                    merged = merged | selected_values[18*(GROUP_SIZE*group+source) +: 18];
            end

            always @(posedge group_clk) begin
                value <= merged;
            end

            assign group_values[18*group +: 18] = value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Group merge
    // -----------------------------------------------------------------------

    reg [17:0] read_merged;
    integer    group_index;

    always @(*) begin
        read_merged = 18'd0;
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1)
            read_merged = read_merged | group_values[18*group_index +: 18];
    end

    assign read_data = read_merged;

endmodule
