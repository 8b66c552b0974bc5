// ===========================================================================
// slot_control.v    frame start, slot raster and slot bus
// ===========================================================================

module slot_control #(
    parameter LANES   = 16,
    parameter L_SLOTS = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        start_request,
    input  wire        pair_valid,
    input  wire [7:0]  pair_left_amp,
    input  wire [7:0]  pair_right_amp,
    input  wire [11:0] pair_phase,
    input  wire        input_error,
    input  wire [9:0]  error_x,
    input  wire [8:0]  error_y,
    output reg         start_accept,
    output wire        pair_pop,

    output reg         fetch,
    input  wire        fetched,
    input  wire        active_valid,
    input  wire [9:0]  active_width,
    input  wire [8:0]  active_height,
    input  wire [13:0] active_range,
    input  wire [23:0] active_focal,
    output reg         status_busy,
    output reg  [15:0] status_frames,
    output reg  [7:0]  status_errors,
    output wire        status_error_step,

    input  wire        out_room,
    input  wire        frame_done,

    output reg         slot_go,
    output reg  [9:0]  slot_x,
    output reg  [9:0]  slot_y,
    output reg         slot_pixel,
    output reg  [7:0]  slot_left_amp,
    output reg  [7:0]  slot_right_amp,
    output reg  [11:0] slot_phase,
    output reg         frame_start,
    output reg  [9:0]  frame_width,
    output reg  [8:0]  frame_height,
    output reg  [13:0] frame_range,
    output reg  [23:0] frame_focal,
    output reg  [12:0] frame_delay,
    output reg         frame_error,
    output reg  [9:0]  error_index_x,
    output reg  [8:0]  error_index_y,
    output wire        busy
);

    localparam integer SLOT_GAP   = 64 / LANES - 1;
    localparam integer DELAY_HALF = (7 + L_SLOTS) / 2;

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] FETCH  = 3'd1;
    localparam [2:0] PERIOD = 3'd2;
    localparam [2:0] SCALE  = 3'd3;
    localparam [2:0] DELAY  = 3'd4;
    localparam [2:0] START  = 3'd5;
    localparam [2:0] RUN    = 3'd6;

    reg [2:0]  state;
    reg [2:0]  spacing;
    reg [9:0]  next_x;
    reg [9:0]  next_y;
    reg [9:0]  last_slot_column;
    reg [8:0]  half_period;
    reg [12:0] half_period_ten;
    reg        error_seen;

    // =======================================================================
    // Slot decision
    // =======================================================================

    // Every term is a flop, so neither the output ready nor an input valid
    // reaches slot_go through logic. After an error no more pairs arrive, and
    // a slot inside the frame carries a pixel only while one is still buffered.
    wire frame_end     = (state == RUN) & frame_done;
    wire next_in_frame = (next_x < frame_width) & (next_y < {1'b0, frame_height});
    wire next_pixel    = next_in_frame & pair_valid;
    wire slot_allowed  = ~next_in_frame | pair_valid | error_seen;
    wire running       = (state == RUN) & ~frame_done;
    wire slot_next     = running & (spacing == 3'd0) & out_room & slot_allowed;
    wire row_wrap      = (next_x == last_slot_column);

    wire start_next    = (state == START) & pair_valid & out_room;
    wire settings_load = (state == FETCH) & fetched & active_valid;

    assign pair_pop = slot_next & next_pixel;

    assign busy = (state != IDLE) | fetch | start_accept | frame_start | slot_go;

    // =======================================================================
    // Frame sequence
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            fetch        <= 1'b0;
            start_accept <= 1'b0;
            frame_start  <= 1'b0;
            status_busy  <= 1'b0;
        end else begin
            fetch        <= 1'b0;
            start_accept <= 1'b0;
            frame_start  <= start_next;
            case (state)
                IDLE: begin
                    if (start_request) begin
                        fetch <= 1'b1;
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    if (fetched) begin
                        if (active_valid) begin
                            state       <= PERIOD;
                            status_busy <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                PERIOD: begin
                    state <= SCALE;
                end
                SCALE: begin
                    state <= DELAY;
                end
                DELAY: begin
                    start_accept <= 1'b1;
                    state        <= START;
                end
                START: begin
                    if (start_next) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (frame_end) begin
                        state       <= IDLE;
                        status_busy <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // =======================================================================
    // Frame settings and delay
    // =======================================================================

    wire sizing = (state == PERIOD) | (state == SCALE) | (state == DELAY);

    wire settings_clk;
    wire sizing_clk;

    clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (settings_load),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    clock_gate u_sizing_gate (
        .clk       (clk),
        .enable    (sizing),
        .scan_en   (scan_en),
        .gated_clk (sizing_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_width  <= 10'd0;
            frame_height <= 9'd0;
            frame_range  <= 14'd0;
            frame_focal  <= 24'd0;
        end else begin
            frame_width  <= active_width;
            frame_height <= active_height;
            frame_range  <= active_range;
            frame_focal  <= active_focal;
        end
    end

    // P is even, so D = floor((11 P + 7 + L) / 2) = 11 P/2 + floor((7 + L) / 2)
    always @(posedge sizing_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_period      <= 9'd0;
            last_slot_column <= 10'd0;
            half_period_ten  <= 13'd0;
            frame_delay      <= 13'd0;
        end else begin
            case (state)
                PERIOD: begin
                    half_period      <= frame_width[9:1] + 9'd1;
                    last_slot_column <= frame_width + 10'd1;
                end
                SCALE: begin
                    half_period_ten <= {1'b0, half_period, 3'b000} + {3'b000, half_period, 1'b0};
                end
                default: begin
                    frame_delay <= half_period_ten + {4'd0, half_period} + DELAY_HALF[12:0];
                end
            endcase
        end
    end

    // =======================================================================
    // Slot raster
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 3'd0;
        end else if (slot_next) begin
            spacing <= SLOT_GAP[2:0];
        end else if (spacing != 3'd0) begin
            spacing <= spacing - 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_go <= 1'b0;
        end else begin
            slot_go <= slot_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_x <= 10'd0;
            next_y <= 10'd0;
        end else if (start_next) begin
            next_x <= 10'd0;
            next_y <= 10'd0;
        end else if (slot_next) begin
            if (row_wrap) begin
                next_x <= 10'd0;
                next_y <= next_y + 10'd1;
            end else begin
                next_x <= next_x + 10'd1;
            end
        end
    end

    // =======================================================================
    // Slot bus
    // =======================================================================

    wire slot_clk;

    clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_next),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_x     <= 10'd0;
            slot_y     <= 10'd0;
            slot_pixel <= 1'b0;
        end else begin
            slot_x     <= next_x;
            slot_y     <= next_y;
            slot_pixel <= next_pixel;
        end
    end

    always @(posedge slot_clk) begin
        slot_left_amp  <= pair_left_amp;
        slot_right_amp <= pair_right_amp;
        slot_phase     <= pair_phase;
    end

    // =======================================================================
    // Errors
    // =======================================================================

    // An error can arrive before frame_start, so it is held in error_seen and
    // reaches frame_error only from the frame's first slot on
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_seen <= 1'b0;
        end else if (input_error) begin
            error_seen <= 1'b1;
        end else if (start_accept) begin
            error_seen <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_error <= 1'b0;
        end else if (start_next) begin
            frame_error <= 1'b0;
        end else if (state == RUN) begin
            frame_error <= error_seen;
        end
    end

    wire error_clk;

    clock_gate u_error_gate (
        .clk       (clk),
        .enable    (input_error),
        .scan_en   (scan_en),
        .gated_clk (error_clk)
    );

    always @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_index_x <= 10'd0;
            error_index_y <= 9'd0;
        end else begin
            error_index_x <= error_x;
            error_index_y <= error_y;
        end
    end

    // =======================================================================
    // Status
    // =======================================================================

    wire status_clk;

    clock_gate u_status_gate (
        .clk       (clk),
        .enable    (frame_end),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_frames <= 16'd0;
            status_errors <= 8'd0;
        end else begin
            status_frames <= status_frames + 16'd1;
            status_errors <= status_errors + {7'd0, error_seen};
        end
    end

    assign status_error_step = frame_end & error_seen;

endmodule
