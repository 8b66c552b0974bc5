// ===========================================================================
// block_winner.v    block disparity search, subpixel offset and coarse depth
// ===========================================================================

module block_winner #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         final_go,
    input  wire [7:0]   final_bx,
    input  wire [6:0]   final_by,
    input  wire [575:0] final_sums,
    input  wire [23:0]  frame_focal,
    input  wire         frame_start,
    input  wire [7:0]   coarse_read_bx,
    output reg          coarse_write,
    output reg  [7:0]   coarse_write_bx,
    output reg  [6:0]   coarse_write_by,
    output wire [17:0]  coarse_read_data,
    output wire         busy
);

    // Blocks arrive at most once every four slots
    localparam integer SPACING      = 256 / LANES;
    localparam [5:0]   BLOCK_CYCLES = SPACING[5:0];

    // =======================================================================
    // Best and second-best cost
    // =======================================================================

    // -----------------------------------------------------------------------
    // Chunk feed
    // -----------------------------------------------------------------------

    // Sixteen costs enter the tree each cycle for four cycles. The one-hot
    // chunk select rests on chunk 0, so chunk 0 enters in the final_go cycle
    // itself, and no decode sits in front of its wide fanout.
    reg  [3:0] chunk_select;
    reg        feeding;
    wire       feed  = final_go | feeding;
    wire [1:0] chunk = {chunk_select[3] | chunk_select[2], chunk_select[3] | chunk_select[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_select <= 4'b0001;
            feeding      <= 1'b0;
        end else begin
            feeding <= feed & ~chunk_select[3];
            if (feed)
                chunk_select <= {chunk_select[2:0], chunk_select[3]};
        end
    end

    // -----------------------------------------------------------------------
    // Tree control
    // -----------------------------------------------------------------------

    reg       pair_valid;
    reg [1:0] pair_chunk;
    reg       half_valid;
    reg [1:0] half_chunk;
    reg       search_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid  <= 1'b0;
            pair_chunk  <= 2'd0;
            half_valid  <= 1'b0;
            half_chunk  <= 2'd0;
            search_done <= 1'b0;
        end else begin
            pair_valid  <= feed;
            pair_chunk  <= chunk;
            half_valid  <= pair_valid;
            half_chunk  <= pair_chunk;
            search_done <= half_valid & (half_chunk == 2'd3);
        end
    end

    // -----------------------------------------------------------------------
    // Pairs
    // -----------------------------------------------------------------------

    wire [71:0] pair_best;
    wire [71:0] pair_second;
    wire [7:0]  pair_right;

    // Each pair has its own copy of the chunk select, so that a select bit
    // drives 18 gates rather than 144. keep on each copy's process stops
    // synthesis from merging the copies into one register.
    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : gen_pair
            reg [3:0] pair_select;

            (* keep *) always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pair_select <= 4'b0001;
                else if (feed)
                    pair_select <= {pair_select[2:0], pair_select[3]};
            end

            wire [17:0] pair_costs = ({18{pair_select[0]}} & final_sums[18*pair +: 18]) | ({18{pair_select[1]}} & final_sums[144+18*pair +: 18]) | ({18{pair_select[2]}} & final_sums[288+18*pair +: 18]) | ({18{pair_select[3]}} & final_sums[432+18*pair +: 18]);
            wire [8:0]  left_cost  = pair_costs[8:0];
            wire [8:0]  right_cost = pair_costs[17:9];

            assign pair_right[pair]         = right_cost < left_cost;
            assign pair_best[9*pair +: 9]   = pair_right[pair] ? right_cost : left_cost;
            assign pair_second[9*pair +: 9] = pair_right[pair] ? left_cost : right_cost;
        end
    endgenerate

    // The chunk select fans out to every pair, so the pairs get a stage of their own
    reg  [71:0] pair_best_q;
    reg  [71:0] pair_second_q;
    reg  [7:0]  pair_right_q;
    wire        pair_clk;

    clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (feed),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_best_q   <= pair_best;
        pair_second_q <= pair_second;
        pair_right_q  <= pair_right;
    end

    // -----------------------------------------------------------------------
    // Quads and halves
    // -----------------------------------------------------------------------

    wire [35:0] quad_best;
    wire [35:0] quad_second;
    wire [7:0]  quad_index;

    genvar quad;
    generate
        for (quad = 0; quad < 4; quad = quad + 1) begin : gen_quad
            wire left_wins;

            cost_merge u_merge (
                .left_best     (pair_best_q[18*quad +: 9]),
                .left_second   (pair_second_q[18*quad +: 9]),
                .right_best    (pair_best_q[18*quad+9 +: 9]),
                .right_second  (pair_second_q[18*quad+9 +: 9]),
                .left_wins     (left_wins),
                .merged_best   (quad_best[9*quad +: 9]),
                .merged_second (quad_second[9*quad +: 9])
            );

            assign quad_index[2*quad +: 2] = left_wins ? {1'b0, pair_right_q[2*quad]} : {1'b1, pair_right_q[2*quad+1]};
        end
    endgenerate

    wire [17:0] half_best;
    wire [17:0] half_second;
    wire [5:0]  half_index;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_half
            wire left_wins;

            cost_merge u_merge (
                .left_best     (quad_best[18*half +: 9]),
                .left_second   (quad_second[18*half +: 9]),
                .right_best    (quad_best[18*half+9 +: 9]),
                .right_second  (quad_second[18*half+9 +: 9]),
                .left_wins     (left_wins),
                .merged_best   (half_best[9*half +: 9]),
                .merged_second (half_second[9*half +: 9])
            );

            assign half_index[3*half +: 3] = left_wins ? {1'b0, quad_index[4*half +: 2]} : {1'b1, quad_index[4*half+2 +: 2]};
        end
    endgenerate

    reg  [17:0] half_best_q;
    reg  [17:0] half_second_q;
    reg  [5:0]  half_index_q;
    wire        half_clk;

    clock_gate u_half_gate (
        .clk       (clk),
        .enable    (pair_valid),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
    );

    always @(posedge half_clk) begin
        half_best_q   <= half_best;
        half_second_q <= half_second;
        half_index_q  <= half_index;
    end

    // -----------------------------------------------------------------------
    // Chunk result and running result
    // -----------------------------------------------------------------------

    wire       chunk_left_wins;
    wire [8:0] chunk_best;
    wire [8:0] chunk_second;

    cost_merge u_chunk_merge (
        .left_best     (half_best_q[8:0]),
        .left_second   (half_second_q[8:0]),
        .right_best    (half_best_q[17:9]),
        .right_second  (half_second_q[17:9]),
        .left_wins     (chunk_left_wins),
        .merged_best   (chunk_best),
        .merged_second (chunk_second)
    );

    wire [3:0] chunk_index = chunk_left_wins ? {1'b0, half_index_q[2:0]} : {1'b1, half_index_q[5:3]};

    // Earlier chunks hold smaller disparities and win ties
    reg  [8:0] best_cost;
    reg  [8:0] second_cost;
    reg  [5:0] best_disparity;
    wire       running_wins;
    wire [8:0] merged_best;
    wire [8:0] merged_second;
    wire       running_clk;

    cost_merge u_running_merge (
        .left_best     (best_cost),
        .left_second   (second_cost),
        .right_best    (chunk_best),
        .right_second  (chunk_second),
        .left_wins     (running_wins),
        .merged_best   (merged_best),
        .merged_second (merged_second)
    );

    clock_gate u_running_gate (
        .clk       (clk),
        .enable    (half_valid),
        .scan_en   (scan_en),
        .gated_clk (running_clk)
    );

    always @(posedge running_clk) begin
        if (half_chunk == 2'd0) begin
            best_cost      <= chunk_best;
            second_cost    <= chunk_second;
            best_disparity <= {2'b00, chunk_index};
        end else begin
            best_cost   <= merged_best;
            second_cost <= merged_second;
            if (!running_wins)
                best_disparity <= {half_chunk, chunk_index};
        end
    end

    // =======================================================================
    // Subpixel offset
    // =======================================================================

    // -----------------------------------------------------------------------
    // Neighbour costs
    // -----------------------------------------------------------------------

    // Entry d holds {C(d + 1), C(d - 1)}, with 0 past either end. The costs
    // are taken six cycles after final_go, and final_sums holds until the
    // next final_go, eight cycles or more after it.
    wire [593:0]  padded_sums = {9'd0, final_sums, 9'd0};
    wire [1151:0] neighbour_pairs;

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : gen_neighbours
            assign neighbour_pairs[18*index +: 18] = {padded_sums[9*index+18 +: 9], padded_sums[9*index +: 9]};
        end
    endgenerate

    wire [17:0] neighbours;

    mux_tree #(
        .WIDTH      (18),
        .INDEX_BITS (6)
    ) u_neighbour_select (
        .values (neighbour_pairs),
        .index  (best_disparity),
        .value  (neighbours)
    );

    reg  [8:0] left_cost;
    reg  [8:0] right_cost;
    wire       neighbour_clk;

    clock_gate u_neighbour_gate (
        .clk       (clk),
        .enable    (search_done),
        .scan_en   (scan_en),
        .gated_clk (neighbour_clk)
    );

    always @(posedge neighbour_clk) begin
        left_cost  <= neighbours[8:0];
        right_cost <= neighbours[17:9];
    end

    // -----------------------------------------------------------------------
    // Block state and uniqueness
    // -----------------------------------------------------------------------

    // Unique when 8 x (C2 - C1) > C1, that is when 8 x C2 > 9 x C1
    wire [12:0] second_times_8 = {1'b0, second_cost, 3'b000};
    wire [12:0] best_times_9   = {4'b0000, best_cost} + {1'b0, best_cost, 3'b000};
    wire        block_unique   = second_times_8 > best_times_9;

    reg        offset_start;
    reg  [5:0] offset_disparity;
    reg        offset_unique;
    reg  [7:0] offset_bx;
    reg  [6:0] offset_by;
    wire       offset_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            offset_start <= 1'b0;
        else
            offset_start <= search_done;
    end

    clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (offset_start),
        .scan_en   (scan_en),
        .gated_clk (offset_clk)
    );

    always @(posedge offset_clk) begin
        offset_disparity <= best_disparity;
        offset_unique    <= block_unique;
        offset_bx        <= final_bx;
        offset_by        <= final_by;
    end

    // -----------------------------------------------------------------------
    // Offset division
    // -----------------------------------------------------------------------

    wire       offset_busy;
    wire       offset_done;
    wire [3:0] offset_magnitude;
    wire       offset_negative;

    subpixel_divider u_subpixel (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (offset_start),
        .left_cost  (left_cost),
        .best_cost  (best_cost),
        .right_cost (right_cost),
        .busy       (offset_busy),
        .done       (offset_done),
        .magnitude  (offset_magnitude),
        .negative   (offset_negative)
    );

    // =======================================================================
    // Coarse depth
    // =======================================================================

    // -----------------------------------------------------------------------
    // Subpixel disparity
    // -----------------------------------------------------------------------

    // Q = 16 x dB + offset with the offset from -8 to 8, so a negative offset
    // borrows one from dB and leaves 16 - |offset| below it.
    wire       edge_disparity = (offset_disparity == 6'd0) | (offset_disparity == 6'd63);
    wire [3:0] magnitude      = edge_disparity ? 4'd0 : offset_magnitude;
    wire       borrow         = offset_negative & (magnitude != 4'd0);
    wire [5:0] whole          = borrow ? offset_disparity - 6'd1 : offset_disparity;
    wire [3:0] fraction       = borrow ? 4'd0 - magnitude : magnitude;

    // -----------------------------------------------------------------------
    // Division
    // -----------------------------------------------------------------------

    wire        depth_busy;
    wire        depth_last;
    wire [15:0] depth_quotient;
    wire        depth_overflow;

    depth_divider u_depth (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (offset_done),
        .disparity ({whole, fraction}),
        .focal     (frame_focal),
        .busy      (depth_busy),
        .last      (depth_last),
        .quotient  (depth_quotient),
        .overflow  (depth_overflow)
    );

    reg  [7:0] depth_bx;
    reg  [6:0] depth_by;
    reg        depth_unique;
    wire       depth_clk;

    clock_gate u_depth_gate (
        .clk       (clk),
        .enable    (offset_done),
        .scan_en   (scan_en),
        .gated_clk (depth_clk)
    );

    always @(posedge depth_clk) begin
        depth_bx     <= offset_bx;
        depth_by     <= offset_by;
        depth_unique <= offset_unique;
    end

    // =======================================================================
    // Coarse store
    // =======================================================================

    reg  [17:0] entry;
    wire        entry_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            coarse_write <= 1'b0;
        else
            coarse_write <= depth_last;
    end

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (depth_last),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry           <= {~depth_overflow, depth_unique, depth_overflow ? 16'hFFFF : depth_quotient};
        coarse_write_bx <= depth_bx;
        coarse_write_by <= depth_by;
    end

    // The store reads in two registered levels, so coarse_read_data follows
    // coarse_read_bx two cycles later
    coarse_store u_store (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (coarse_write),
        .write_bx   (coarse_write_bx),
        .write_data (entry),
        .read_bx    (coarse_read_bx),
        .read_data  (coarse_read_data)
    );

    // =======================================================================
    // Checks
    // =======================================================================

    reg [5:0] go_spacing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            go_spacing <= BLOCK_CYCLES;
        else if (final_go)
            go_spacing <= 6'd1;
        else if (go_spacing != BLOCK_CYCLES)
            go_spacing <= go_spacing + 6'd1;
    end

    // The search reads final_sums until the neighbour costs are taken and
    // final_bx until offset_start, so a block may not arrive before then.
    // The dividers check their own stages.
    wire search_busy = feeding | pair_valid | half_valid | search_done | offset_start;
    wire any_busy    = search_busy | offset_busy | offset_done | depth_busy | coarse_write;

    assign busy = any_busy;

    always @(posedge clk) begin
        if (final_go) begin
            assert (!rst_n | (go_spacing >= BLOCK_CYCLES));
            assert (!rst_n | (!search_busy));
        end
        if (frame_start)
            assert (!rst_n | (!(final_go | any_busy)));
    end

endmodule
