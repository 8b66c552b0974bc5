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

    // The row sums in the layout of the block vector, loaded one cycle after
    // the block's last group, at the edge where the next block's first group
    // may already replace them. Steps 4 and 5 shift the next slice down.
    wire [575:0] row_vector;

    genvar d;
    generate
        for (d = 0; d < 64; d = d + 1) begin : g_row_vector
            assign row_vector[9*d +: 9] = {2'b00, row_sums[7*d +: 7]};
        end
    endgenerate

    wire hold_clk;
    wire shift_clk;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (step[1]),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (step[1] | step[4] | step[5]),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
    );

    reg [191:0] hold_top;
    reg [383:0] hold;

    always @(posedge hold_clk) begin
        hold_top <= row_vector[575:384];
    end

    always @(posedge shift_clk) begin
        if (step[1]) begin
            hold <= row_vector[383:0];
        end else begin
            hold <= {hold_top, hold[383:192]};
        end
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

    // Slice k returns in step k + 3
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (block_read & (step[3] | step[4] | step[5])),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    reg [191:0] read_words;

    always @(posedge capture_clk) begin
        read_words <= ram_rdata;
    end

    // =======================================================================
    // Add
    // =======================================================================

    // Copies of block_read and of the slice in the add stage, one for every
    // 16 bits of the adder, so that neither adds fanout buffers to its path.
    // The keep attribute stops synthesis from merging the copies.
    wire [11:0] read_mask;
    wire [35:0] add_slices;
    wire        slice_clk;

    clock_gate u_slice_gate (
        .clk       (clk),
        .enable    (step[3] | step[4] | step[5] | step[6]),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
    );

    genvar copy;
    generate
        for (copy = 0; copy < 12; copy = copy + 1) begin : g_control
            reg       mask;
            reg [2:0] add_slice;

            (* keep *)
            always @(posedge block_clk or negedge rst_n) begin
                if (!rst_n) begin
                    mask <= 1'b0;
                end else begin
                    mask <= (cost_y[1:0] != 2'd0);
                end
            end

            (* keep *)
            always @(posedge slice_clk or negedge rst_n) begin
                if (!rst_n) begin
                    add_slice <= 3'd0;
                end else begin
                    add_slice <= step[5:3];
                end
            end

            assign read_mask[copy]         = mask;
            assign add_slices[3*copy +: 3] = add_slice;
        end
    endgenerate

    // One slice is added a cycle, slice k in step k + 4. The slices split
    // sums 21 and 42, so a sum starts at bit 0, 6 or 3 of a slice (mod 9).
    // The adder works in 3-bit chunks, and a chunk takes its carry from at
    // most the two chunks below, because a sum starts in one of every three.
    // A carry cut by the slice alone would leave a 192-bit carry chain in
    // static timing. The carry out of the top chunk goes on to the next
    // slice through the carry register, which stands for chunk -1.
    reg          carry;
    wire         carry_out;
    wire [191:0] slice_total;
    wire [64:0]  chunk_generate;
    wire [64:1]  chunk_propagate;

    // Chunk c at index c + 2
    assign chunk_generate[1:0] = {carry, 1'b0};
    assign chunk_propagate[1]  = 1'b0;

    genvar c;
    generate
        for (c = 0; c < 64; c = c + 1) begin : g_chunk
            // Slices in which a sum starts at this chunk and at the one below
            localparam START       = (3 - c % 3) % 3;
            localparam START_BELOW = (3 - (c + 2) % 3) % 3;
            localparam COPY        = (3 * c) / 16;

            // Census row 4by starts from zero
            wire [2:0] previous  = read_words[3*c +: 3] & {3{read_mask[COPY]}};
            wire [3:0] partial   = {1'b0, previous} + {1'b0, hold[3*c +: 3]};
            wire       cut       = add_slices[3*COPY+START];
            wire       cut_below = add_slices[3*COPY+START_BELOW];
            wire       carry_in  = ~cut & (chunk_generate[c+1] | (chunk_propagate[c+1] & ~cut_below & chunk_generate[c]));

            assign slice_total[3*c +: 3] = partial[2:0] + {2'b00, carry_in};

            if (c < 63) begin : g_lower
                assign chunk_generate[c+2]  = partial[3];
                assign chunk_propagate[c+2] = &partial[2:0];
            end else begin : g_top
                assign carry_out = partial[3] | (&partial[2:0] & carry_in);
            end
        end
    endgenerate

    always @(posedge shift_clk) begin
        carry <= carry_out;
    end

    // =======================================================================
    // Write data
    // =======================================================================

    // Census row 4by + 3 writes nothing, so the write register keeps its
    // slice 0 for the final sums
    wire wdata_clk;

    clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (step[4] | (block_write & (step[5] | step[6]))),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        ram_wdata <= slice_total;
    end

    // =======================================================================
    // Final sums
    // =======================================================================

    wire middle_clk;

    clock_gate u_middle_gate (
        .clk       (clk),
        .enable    (~block_write & step[5]),
        .scan_en   (scan_en),
        .gated_clk (middle_clk)
    );

    reg [191:0] middle_slice;

    always @(posedge middle_clk) begin
        middle_slice <= slice_total;
    end

    wire final_step = ~block_write & step[6];
    wire final_clk;

    clock_gate u_final_gate (
        .clk       (clk),
        .enable    (final_step),
        .scan_en   (scan_en),
        .gated_clk (final_clk)
    );

    always @(posedge final_clk) begin
        final_sums <= {slice_total, middle_slice, ram_wdata};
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
