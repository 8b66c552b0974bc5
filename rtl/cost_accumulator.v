// ===========================================================================
// cost_accumulator.v    4x4 block cost sums with read-add-write
// ===========================================================================

module cost_accumulator #(
    parameter LANES = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 scan_mode,

    input  wire                 cost_go,
    input  wire [4:0]           cost_group,
    input  wire [9:0]           cost_x,
    input  wire [8:0]           cost_y,
    input  wire [5*LANES-1:0]   cost_lanes,
    // Every block row starts with a write that does not read, so a frame
    // start needs no action here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 frame_start,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                  final_go,
    output reg  [7:0]           final_bx,
    output reg  [6:0]           final_by,
    output reg  [575:0]         final_sums
);

    localparam         GROUPS     = 64 / LANES;
    localparam integer LAST       = GROUPS - 1;
    localparam [4:0]   LAST_GROUP = LAST[4:0];

    // =======================================================================
    // Row sums
    // =======================================================================

    // Sum of disparity d over the block's pixels so far, at bits 7d + 6 to 7d.
    // One adder a lane serves the groups in turn.
    wire [447:0]       row_sums;
    wire [7*LANES-1:0] lane_sums;
    wire [GROUPS-1:0]  group_hit;
    wire               block_start = (cost_x[1:0] == 2'd0);

    genvar g;
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            reg [6:0] previous;
            integer   j;

            always @(*) begin
                previous = 7'd0;
                for (j = 0; j < GROUPS; j = j + 1) begin
                    previous = previous | (row_sums[7*(j*LANES+l) +: 7] & {7{group_hit[j] & ~block_start}});
                end
            end

            assign lane_sums[7*l +: 7] = previous + {2'b00, cost_lanes[5*l +: 5]};
        end

        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            localparam [4:0] GROUP = g;

            assign group_hit[g] = (cost_group == GROUP);

            wire group_clk;

            clock_gate u_row_gate (
                .clk       (clk),
                .enable    (cost_go & group_hit[g]),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            reg [7*LANES-1:0] sums;

            always @(posedge group_clk) begin
                sums <= lane_sums;
            end

            assign row_sums[7*LANES*g +: 7*LANES] = sums;
        end
    endgenerate

    // =======================================================================
    // Block registers
    // =======================================================================

    wire block_done = cost_go & (cost_group == LAST_GROUP) & (cost_x[1:0] == 2'd3);
    wire block_clk;

    clock_gate u_block_gate (
        .clk       (clk),
        .enable    (block_done),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
    );

    reg [7:0] block_bx;
    reg [6:0] block_by;
    reg [8:0] block_base;
    reg       block_read;
    reg       block_write;

    // Census row 4by reads nothing, row 4by + 3 writes nothing
    always @(posedge block_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_read  <= 1'b0;
            block_write <= 1'b0;
        end else begin
            block_read  <= (cost_y[1:0] != 2'd0);
            block_write <= (cost_y[1:0] != 2'd3);
        end
    end

    always @(posedge block_clk) begin
        block_bx   <= cost_x[9:2];
        block_by   <= cost_y[8:2];
        block_base <= {cost_x[9:2], 1'b0} + {1'b0, cost_x[9:2]};
    end

    // =======================================================================
    // Sequence
    // =======================================================================

    // Step 1 holds the row sums and reads slice 0, steps 2 and 3 read slices
    // 1 and 2, steps 4 to 6 write slices 0 to 2 or present the final sums.
    reg [6:1] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 6'd0;
        end else begin
            step <= {step[5:1], block_done};
        end
    end

    // The block registers and the hold register serve a block up to step 6
    always @(posedge clk) begin
        if (block_done) begin
            assert (!rst_n | (step[5:1] == 5'd0));
        end
    end

    wire read_step  = step[1] | step[2] | step[3];
    wire write_step = step[4] | step[5] | step[6];

    // =======================================================================
    // Hold
    // =======================================================================

    // Loads one cycle after the block's last group, at the edge where the
    // next block's first group may already replace the row sums
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (step[1]),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    reg [447:0] hold;

    always @(posedge hold_clk) begin
        hold <= row_sums;
    end

    // =======================================================================
    // SRAM requests
    // =======================================================================

    reg ram_enable;
    reg ram_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= (block_read & read_step) | (block_write & write_step);
            ram_write  <= write_step;
        end
    end

    wire address_clk;

    clock_gate u_address_gate (
        .clk       (clk),
        .enable    (read_step | write_step),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    // Slice k of block bx lies at address 3bx + k in all three SRAMs
    reg [8:0] ram_address;

    always @(posedge address_clk) begin
        ram_address <= block_base + {7'd0, step[3] | step[6], step[2] | step[5]};
    end

    // =======================================================================
    // SRAMs
    // =======================================================================

    // Word w of the block vector sits in SRAM w mod 3
    reg  [191:0] ram_wdata;
    wire [191:0] ram_rdata;

    sram_512x64 u_cost_0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (ram_enable),
        .write     (ram_write),
        .addr      (ram_address),
        .wdata     (ram_wdata[63:0]),
        .rdata     (ram_rdata[63:0])
    );

    sram_512x64 u_cost_1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (ram_enable),
        .write     (ram_write),
        .addr      (ram_address),
        .wdata     (ram_wdata[127:64]),
        .rdata     (ram_rdata[127:64])
    );

    sram_512x64 u_cost_2 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (ram_enable),
        .write     (ram_write),
        .addr      (ram_address),
        .wdata     (ram_wdata[191:128]),
        .rdata     (ram_rdata[191:128])
    );

    // =======================================================================
    // Read capture
    // =======================================================================

    // Slice k returns in step k + 3 and is kept whole for the final sums
    wire [575:0] stored;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_slice
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk       (clk),
                .enable    (block_read & step[k+3]),
                .scan_en   (scan_en),
                .gated_clk (capture_clk)
            );

            reg [191:0] words;

            always @(posedge capture_clk) begin
                words <= ram_rdata;
            end

            assign stored[192*k +: 192] = words;
        end
    endgenerate

    // =======================================================================
    // Add
    // =======================================================================

    // Sums 21 and 42 straddle a slice boundary and are added in two parts, so
    // that no slice of the total waits for, or takes unknowns from, a slice
    // that has not been captured yet.
    wire [575:0] total;

    genvar d;
    generate
        for (d = 0; d < 64; d = d + 1) begin : g_disparity
            localparam SPLIT = ((9 * d) / 192 == (9 * d + 8) / 192) ? 9 : 192 * ((9 * d + 8) / 192) - 9 * d;

            // Census row 4by starts from zero
            wire [8:0] previous = stored[9*d +: 9] & {9{block_read}};
            wire [8:0] addend   = {2'b00, hold[7*d +: 7]};

            if (SPLIT == 9) begin : g_whole
                assign total[9*d +: 9] = previous + addend;
            end else begin : g_split
                wire [SPLIT:0] low = {1'b0, previous[SPLIT-1:0]} + {1'b0, addend[SPLIT-1:0]};

                assign total[9*d +: SPLIT]         = low[SPLIT-1:0];
                assign total[9*d+SPLIT +: 9-SPLIT] = previous[8:SPLIT] + addend[8:SPLIT] + {{(8 - SPLIT){1'b0}}, low[SPLIT]};
            end
        end
    endgenerate

    // =======================================================================
    // Write data
    // =======================================================================

    wire wdata_clk;

    clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (block_write & write_step),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        if (step[4]) begin
            ram_wdata <= total[191:0];
        end else if (step[5]) begin
            ram_wdata <= total[383:192];
        end else begin
            ram_wdata <= total[575:384];
        end
    end

    // =======================================================================
    // Final sums
    // =======================================================================

    wire final_step = ~block_write & step[6];
    wire final_clk;

    clock_gate u_final_gate (
        .clk       (clk),
        .enable    (final_step),
        .scan_en   (scan_en),
        .gated_clk (final_clk)
    );

    always @(posedge final_clk) begin
        final_sums <= total;
        final_bx   <= block_bx;
        final_by   <= block_by;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_go <= 1'b0;
        end else begin
            final_go <= final_step;
        end
    end

endmodule
