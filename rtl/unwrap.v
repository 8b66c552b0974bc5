// ===========================================================================
// unwrap.v    wrap count selection, depth and output stream
// ===========================================================================

module unwrap #(
    parameter LANES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        slot_go,
    input  wire [9:0]  slot_x,
    input  wire [9:0]  slot_y,
    input  wire        slot_pixel,
    input  wire [11:0] slot_phase,
    input  wire        frame_start,
    input  wire [9:0]  frame_width,
    input  wire [8:0]  frame_height,
    input  wire [13:0] frame_range,
    input  wire [12:0] frame_delay,
    input  wire        frame_error,
    input  wire [9:0]  error_index_x,
    input  wire [8:0]  error_index_y,
    input  wire [17:0] coarse_read_data,
    input  wire        coarse_write,
    input  wire [7:0]  coarse_write_bx,
    input  wire [6:0]  coarse_write_by,
    input  wire        m_depth_tready,
    output wire [7:0]  coarse_read_bx,
    output wire [23:0] m_depth_tdata,
    output wire        m_depth_tvalid,
    output wire        m_depth_tuser,
    output wire        m_depth_tlast,
    output wire        out_room,
    output reg         frame_done,
    output wire        busy
);

    // cycles between slots less one, S = 64 / LANES
    localparam [3:0] SLOT_GAP = (LANES == 32) ? 4'd1 : (LANES == 16) ? 4'd3 : 4'd7;

    // -----------------------------------------------------------------------
    // Frame settings
    // -----------------------------------------------------------------------

    // Loaded at the first slot of the frame, so the settings need to be
    // valid from that slot rather than from frame_start.
    reg        first_slot;
    reg [9:0]  width_last;
    reg [9:0]  row_last;
    reg [8:0]  height_last;
    reg [13:0] range_value;
    reg [15:0] range_times_3;
    reg [16:0] range_times_5;
    reg        range_zero;
    wire       settings_clk;

    clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (slot_go & first_slot),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    always @(posedge settings_clk) begin
        width_last    <= frame_width - 10'd1;
        row_last      <= frame_width + 10'd1;
        height_last   <= frame_height - 9'd1;
        range_value   <= frame_range;
        range_times_3 <= {2'd0, frame_range} + {1'd0, frame_range, 1'd0};
        range_times_5 <= {3'd0, frame_range} + {1'd0, frame_range, 2'd0};
        range_zero    <= (frame_range == 14'd0);
    end

    // -----------------------------------------------------------------------
    // Output slot position
    // -----------------------------------------------------------------------

    // The unwrap counts the first D slots of a frame, then follows the input
    // raster D slots behind it until the frame's last pixel.
    reg        lead;
    reg        run;
    reg [12:0] slot_count;
    reg [9:0]  out_x;
    reg [8:0]  out_y;
    reg        error_seen;
    wire       control_clk;

    wire delay_reached = (slot_count == frame_delay);
    wire output_ahead  = run | (lead & delay_reached);
    wire pixel_ahead   = output_ahead & (out_x <= width_last);

    // The slot state settles one cycle after each slot_go, and slots are at
    // least two cycles apart, so the next slot's kind is taken from a flop
    // and slot_go reaches out_room through one gate. The first slot of a frame
    // never outputs, so frame_start clears both.
    reg slot_is_output;
    reg slot_is_pixel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_is_output <= 1'b0;
            slot_is_pixel  <= 1'b0;
        end else begin
            slot_is_output <= ~frame_start & output_ahead;
            slot_is_pixel  <= ~frame_start & pixel_ahead;
        end
    end

    wire out_slot  = slot_go & slot_is_output;
    wire out_pixel = slot_go & slot_is_pixel;
    wire line_end      = (out_x == width_last);
    wire frame_end     = line_end & (out_y == height_last);

    clock_gate u_control_gate (
        .clk       (clk),
        .enable    (frame_start | slot_go),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_slot <= 1'b0;
            lead       <= 1'b0;
            run        <= 1'b0;
            slot_count <= 13'd0;
            out_x      <= 10'd0;
            out_y      <= 9'd0;
            error_seen <= 1'b0;
        end else if (frame_start) begin
            first_slot <= 1'b1;
            lead       <= 1'b1;
            run        <= 1'b0;
            slot_count <= 13'd0;
            out_x      <= 10'd0;
            out_y      <= 9'd0;
            error_seen <= 1'b0;
        end else if (slot_go) begin
            first_slot <= 1'b0;

            if (frame_error)
                error_seen <= 1'b1;

            if (lead & delay_reached) begin
                lead <= 1'b0;
                run  <= 1'b1;
            end else if (lead) begin
                slot_count <= slot_count + 13'd1;
            end

            if (out_pixel & frame_end)
                run <= 1'b0;

            if (out_slot & (out_x == row_last)) begin
                out_x <= 10'd0;
                out_y <= out_y + 9'd1;
            end else if (out_slot) begin
                out_x <= out_x + 10'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Phase delay
    // -----------------------------------------------------------------------

    // The partial word is written at the frame's last pixel, and at the first
    // slot that sees an error so that complete pixels near the error find it.
    // The settings are loaded at the first slot, so that slot is kept out.
    wire        input_last  = ~first_slot & (slot_x == width_last) & (slot_y == {1'd0, height_last});
    wire        phase_push  = slot_go & slot_pixel;
    wire        phase_flush = slot_go & ((slot_pixel & input_last) | (frame_error & ~error_seen));
    wire [11:0] phase;

    phase_delay u_phase_delay (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .frame_start (frame_start),
        .push        (phase_push),
        .push_phase  (slot_phase),
        .flush       (phase_flush),
        .pop         (out_pixel),
        .pop_phase   (phase)
    );

    // -----------------------------------------------------------------------
    // Stage A: position, block limits, store address
    // -----------------------------------------------------------------------

    reg        a_valid;
    reg [8:0]  a_row_limit;
    reg [9:0]  a_column_limit;
    reg [6:0]  a_block_row;
    reg [7:0]  a_block_column;
    reg        a_first;
    reg        a_line_end;
    reg        a_frame_end;
    wire       stage_a_clk;

    // last input row and column that the block's census codes read
    wire [8:0] row_block_end    = {out_y[8:2], 2'd0} + 9'd5;
    wire [9:0] column_block_end = {out_x[9:2], 2'd0} + 10'd5;
    wire [8:0] row_limit        = (row_block_end > height_last) ? height_last : row_block_end;
    wire [9:0] column_limit     = (column_block_end > width_last) ? width_last : column_block_end;

    // The coarse store reads in two registered levels, so the block column
    // goes out straight from out_x and its entry arrives two cycles later,
    // in time for stage B. out_x holds the column for the cycle before
    // out_pixel as well, because slots are at least two cycles apart.
    assign coarse_read_bx = out_x[9:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= out_pixel;
    end

    clock_gate u_stage_a_gate (
        .clk       (clk),
        .enable    (out_pixel),
        .scan_en   (scan_en),
        .gated_clk (stage_a_clk)
    );

    always @(posedge stage_a_clk) begin
        a_row_limit    <= row_limit;
        a_column_limit <= column_limit;
        a_block_row    <= out_y[8:2];
        a_block_column <= out_x[9:2];
        a_first        <= (out_x == 10'd0) & (out_y == 9'd0);
        a_line_end     <= line_end;
        a_frame_end    <= frame_end;
    end

    // -----------------------------------------------------------------------
    // Stage B: coarse depth, partial products, fill
    // -----------------------------------------------------------------------

    reg        b_valid;
    reg [11:0] b_product_low;
    reg [18:0] b_product_high;
    reg [15:0] b_coarse_depth;
    reg        b_confident;
    reg        b_fill;
    reg        b_first;
    reg        b_line_end;
    reg        b_frame_end;
    wire       stage_b_clk;

    // The low seven bits of p x R[6:0] never carry into bit 12 of the sum
    wire [18:0] product_low  = {7'd0, phase} * {12'd0, range_value[6:0]};
    wire [18:0] product_high = {7'd0, phase} * {12'd0, range_value[13:7]};

    // i > row x W + column, compared on (y, x) so that no multiply is needed
    wire complete = ~frame_error
                  | (error_index_y > a_row_limit)
                  | ((error_index_y == a_row_limit) & (error_index_x > a_column_limit));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    clock_gate u_stage_b_gate (
        .clk       (clk),
        .enable    (a_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_b_clk)
    );

    always @(posedge stage_b_clk) begin
        b_product_low  <= product_low[18:7];
        b_product_high <= product_high;
        b_coarse_depth <= coarse_read_data[15:0];
        b_confident    <= coarse_read_data[17] & coarse_read_data[16];
        b_fill         <= ~complete;
        b_first        <= a_first;
        b_line_end     <= a_line_end;
        b_frame_end    <= a_frame_end;
    end

    // -----------------------------------------------------------------------
    // Coarse store order check
    // -----------------------------------------------------------------------

    // Block row last written to each entry, for the assertion only. Stage B
    // takes the entries as they were in the out_pixel cycle, so a write
    // counts here one cycle late.
    reg         seen_write;
    reg [7:0]   seen_bx;
    reg [6:0]   seen_by;
    reg [6:0]   entry_row [0:159];
    reg [159:0] entry_written;

    always @(posedge clk) begin
        seen_write <= coarse_write;
        seen_bx    <= coarse_write_bx;
        seen_by    <= coarse_write_by;
    end

    always @(posedge clk) begin
        if (frame_start)
            entry_written <= 160'd0;
        else if (seen_write)
            entry_written[seen_bx] <= 1'b1;
    end

    always @(posedge clk) begin
        if (seen_write)
            entry_row[seen_bx] <= seen_by;
    end

    always @(posedge clk) begin
        if (a_valid & complete)
            assert (!rst_n | (entry_written[a_block_column] & (entry_row[a_block_column] == a_block_row)));
    end

    // -----------------------------------------------------------------------
    // Stage C: base depth and selection bounds
    // -----------------------------------------------------------------------

    // Wrap count n is taken over n + 1 exactly when 2G exceeds the midpoint
    // D(n) + D(n + 1) = 2 base + (2n + 1) R, so each bound is 2G - (2n + 1) R.
    reg               c_valid;
    reg        [13:0] c_base;
    reg signed [18:0] c_bound_0;
    reg signed [18:0] c_bound_1;
    reg signed [18:0] c_bound_2;
    reg               c_confident;
    reg               c_fill;
    reg               c_first;
    reg               c_line_end;
    reg               c_frame_end;
    wire              stage_c_clk;

    // (p x R + 2048) >> 12 with the sum taken from bit 7 up
    wire [19:0] product_sum  = {1'd0, b_product_high} + {8'd0, b_product_low} + 20'd16;
    wire [18:0] coarse_twice = {2'd0, b_coarse_depth, 1'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
    end

    clock_gate u_stage_c_gate (
        .clk       (clk),
        .enable    (b_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_c_clk)
    );

    always @(posedge stage_c_clk) begin
        c_base      <= product_sum[18:5];
        c_bound_0   <= coarse_twice - {5'd0, range_value};
        c_bound_1   <= coarse_twice - {3'd0, range_times_3};
        c_bound_2   <= coarse_twice - {2'd0, range_times_5};
        c_confident <= b_confident;
        c_fill      <= b_fill;
        c_first     <= b_first;
        c_line_end  <= b_line_end;
        c_frame_end <= b_frame_end;
    end

    // -----------------------------------------------------------------------
    // Stage D: wrap count and depth into the FIFO
    // -----------------------------------------------------------------------

    // With R = 0 every candidate ties and n = 0
    wire signed [18:0] base_twice = {4'd0, c_base, 1'd0};
    wire               step_1     = ~range_zero & (base_twice < c_bound_0);
    wire               step_2     = ~range_zero & (base_twice < c_bound_1);
    wire               step_3     = ~range_zero & (base_twice < c_bound_2);

    wire [15:0] candidate_1 = {2'd0, c_base} + {2'd0, range_value};
    wire [15:0] candidate_2 = {2'd0, c_base} + {1'd0, range_value, 1'd0};
    wire [15:0] candidate_3 = {2'd0, c_base} + range_times_3;

    reg [1:0]  wrap;
    reg [15:0] depth;

    always @(*) begin
        if (step_3) begin
            wrap  = 2'd3;
            depth = candidate_3;
        end else if (step_2) begin
            wrap  = 2'd2;
            depth = candidate_2;
        end else if (step_1) begin
            wrap  = 2'd1;
            depth = candidate_1;
        end else begin
            wrap  = 2'd0;
            depth = {2'd0, c_base};
        end
    end

    wire [20:0] result = c_fill ? {c_first, c_line_end, 19'd0}
                                : {c_first, c_line_end, c_confident, wrap, depth};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_done <= 1'b0;
        else
            frame_done <= c_valid & c_frame_end;
    end

    // -----------------------------------------------------------------------
    // Output FIFO
    // -----------------------------------------------------------------------

    wire output_busy;

    depth_fifo u_depth_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .reserve        (out_pixel),
        .write          (c_valid),
        .write_data     (result),
        .m_depth_tready (m_depth_tready),
        .m_depth_tdata  (m_depth_tdata),
        .m_depth_tvalid (m_depth_tvalid),
        .m_depth_tuser  (m_depth_tuser),
        .m_depth_tlast  (m_depth_tlast),
        .out_room       (out_room),
        .busy           (output_busy)
    );

    assign busy = output_busy | frame_done;

    // -----------------------------------------------------------------------
    // Slot bus checks
    // -----------------------------------------------------------------------

    // Cycles since the last slot_go, for the assertions only
    reg [3:0] slot_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_age <= 4'd15;
        else if (slot_go)
            slot_age <= 4'd0;
        else if (slot_age != 4'd15)
            slot_age <= slot_age + 4'd1;
    end

    always @(posedge clk) begin
        if (slot_go)
            assert (!rst_n | (slot_age >= SLOT_GAP));
    end

endmodule
