// ===========================================================================
// stream_input.v    input stream alignment and pair buffer
// ===========================================================================

module stream_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [19:0] s_left_tdata,
    input  wire        s_left_tvalid,
    output reg         s_left_tready,
    input  wire        s_left_tuser,
    input  wire        s_left_tlast,

    input  wire [7:0]  s_right_tdata,
    input  wire        s_right_tvalid,
    output reg         s_right_tready,
    input  wire        s_right_tuser,
    input  wire        s_right_tlast,

    input  wire [9:0]  frame_width,
    input  wire [8:0]  frame_height,
    input  wire        start_accept,
    input  wire        pair_pop,

    output reg         start_request,
    output wire        pair_valid,
    output wire [7:0]  pair_left_amp,
    output wire [7:0]  pair_right_amp,
    output wire [11:0] pair_phase,
    output reg         input_error,
    output wire [9:0]  error_x,
    output wire [8:0]  error_y,
    output wire        busy
);

    // =======================================================================
    // Port copies
    // =======================================================================

    reg [19:0] left_data;
    reg        left_user;
    reg        left_last;
    reg [7:0]  right_data;
    reg        right_user;
    reg        right_last;

    // The copies sample every cycle. A transfer that is not taken stays on
    // its port, so the copy equals the port in the cycle it is taken.
    always @(posedge clk) begin
        left_data  <= s_left_tdata;
        left_user  <= s_left_tuser;
        left_last  <= s_left_tlast;
        right_data <= s_right_tdata;
        right_user <= s_right_tuser;
        right_last <= s_right_tlast;
    end

    reg left_seen;
    reg right_seen;
    reg left_taken;
    reg right_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_seen   <= 1'b0;
            right_seen  <= 1'b0;
            left_taken  <= 1'b0;
            right_taken <= 1'b0;
        end else begin
            left_seen   <= s_left_tvalid;
            right_seen  <= s_right_tvalid;
            left_taken  <= s_left_tready;
            right_taken <= s_right_tready;
        end
    end

    // A copy is fresh when it holds a transfer that is still on the port and
    // is not being taken in this cycle
    wire left_fresh  = left_seen & ~left_taken & ~s_left_tready;
    wire right_fresh = right_seen & ~right_taken & ~s_right_tready;

    // =======================================================================
    // Frame position
    // =======================================================================

    reg        in_frame;
    reg [9:0]  pixel_x;
    reg [8:0]  pixel_y;
    reg [9:0]  penultimate_column;
    reg [8:0]  penultimate_row;
    reg        column_end;
    reg        row_end;
    reg        head_full;
    reg        tail_full;


    // =======================================================================
    // Checks and decisions
    // =======================================================================

    wire left_bad  = left_fresh & (left_user | (left_last != column_end));
    wire right_bad = right_fresh & (right_user | (right_last != column_end));
    wire frame_bad = in_frame & (left_bad | right_bad);

    // Pixel 0 is the TUSER pair and is taken without a TLAST check, so a TUSER
    // transfer left on its port after an error always starts the next frame
    wire both_fresh  = left_fresh & right_fresh;
    wire frame_take  = in_frame & both_fresh & ~left_bad & ~right_bad & ~tail_full;
    wire both_marked = both_fresh & left_user & right_user;
    wire start_take  = ~in_frame & start_accept & both_marked & ~tail_full;

    wire left_discard  = ~in_frame & left_fresh & ~left_user;
    wire right_discard = ~in_frame & right_fresh & ~right_user;

    wire pair_take = frame_take | start_take;

    // =======================================================================
    // Ready and frame state
    // =======================================================================

    // TREADY is a one-cycle pulse from a flop. The copy of the next transfer is
    // fresh one cycle after the take, so a port takes one transfer in three cycles.
    reg pair_push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_left_tready  <= 1'b0;
            s_right_tready <= 1'b0;
            pair_push      <= 1'b0;
            start_request  <= 1'b0;
            input_error    <= 1'b0;
        end else begin
            s_left_tready  <= pair_take | left_discard;
            s_right_tready <= pair_take | right_discard;
            pair_push      <= pair_take;
            start_request  <= ~in_frame & both_marked & ~start_accept;
            input_error    <= frame_bad;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame   <= 1'b0;
            pixel_x    <= 10'd0;
            pixel_y    <= 9'd0;
            column_end <= 1'b0;
            row_end    <= 1'b0;
        end else if (start_take) begin
            in_frame   <= 1'b1;
            pixel_x    <= 10'd1;
            pixel_y    <= 9'd0;
            column_end <= 1'b0;
            row_end    <= 1'b0;
        end else if (frame_bad) begin
            in_frame <= 1'b0;
        end else if (frame_take) begin
            if (column_end) begin
                pixel_x    <= 10'd0;
                pixel_y    <= pixel_y + 9'd1;
                column_end <= 1'b0;
                row_end    <= (pixel_y == penultimate_row);
                if (row_end) begin
                    in_frame <= 1'b0;
                end
            end else begin
                pixel_x    <= pixel_x + 10'd1;
                column_end <= (pixel_x == penultimate_column);
            end
        end
    end

    // Frame limits
    wire limits_clk;

    clock_gate u_limits_gate (
        .clk       (clk),
        .enable    (start_accept),
        .scan_en   (scan_en),
        .gated_clk (limits_clk)
    );

    always @(posedge limits_clk or negedge rst_n) begin
        if (!rst_n) begin
            penultimate_column <= 10'd0;
            penultimate_row    <= 9'd0;
        end else begin
            penultimate_column <= frame_width - 10'd2;
            penultimate_row    <= frame_height - 9'd2;
        end
    end

    // The position stops at a failed check, so it is the error index
    assign error_x = pixel_x;
    assign error_y = pixel_y;

    // =======================================================================
    // Pair buffer
    // =======================================================================

    // Two entries, the head first
    wire pop          = pair_pop & head_full;
    wire push_to_head = pair_push & (~head_full | (~tail_full & pop));
    wire head_load    = push_to_head | (pop & tail_full);
    wire tail_load    = pair_push & ~push_to_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            tail_full <= 1'b0;
        end else begin
            head_full <= pair_push | tail_full | (head_full & ~pop);
            tail_full <= (~pop & (tail_full | (pair_push & head_full))) | (pop & pair_push & tail_full);
        end
    end

    wire [27:0] incoming = {left_data[19:8], right_data, left_data[7:0]};

    wire head_clk;
    wire tail_clk;

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    clock_gate u_tail_gate (
        .clk       (clk),
        .enable    (tail_load),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    reg [27:0] head_entry;
    reg [27:0] tail_entry;

    always @(posedge head_clk) begin
        if (push_to_head) begin
            head_entry <= incoming;
        end else begin
            head_entry <= tail_entry;
        end
    end

    always @(posedge tail_clk) begin
        tail_entry <= incoming;
    end

    assign busy = in_frame | head_full | tail_full | pair_push | start_request | input_error
                | s_left_tready | s_right_tready;

    assign pair_valid     = head_full;
    assign pair_phase     = head_entry[27:16];
    assign pair_right_amp = head_entry[15:8];
    assign pair_left_amp  = head_entry[7:0];

endmodule
