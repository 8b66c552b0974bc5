// ===========================================================================
// census.v    5x5 census transform with row buffer
// ===========================================================================

module census (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        slot_go,
    input  wire [9:0]  slot_x,
    input  wire [9:0]  slot_y,
    input  wire        slot_pixel,
    input  wire [7:0]  pixel_amp,
    input  wire        frame_start,
    input  wire [9:0]  frame_width,
    input  wire [8:0]  frame_height,

    output reg         code_go,
    output reg         code_valid,
    output reg  [9:0]  code_x,
    output reg  [8:0]  code_y,
    output reg  [23:0] code
);

    // =======================================================================
    // Frame size
    // =======================================================================

    wire size_clk;

    clock_gate u_size_gate (
        .clk       (clk),
        .enable    (frame_start),
        .scan_en   (scan_en),
        .gated_clk (size_clk)
    );

    reg [9:0] width;
    reg [8:0] height;

    always @(posedge size_clk or negedge rst_n) begin
        if (!rst_n) begin
            width  <= 10'd0;
            height <= 9'd0;
        end else begin
            width  <= frame_width;
            height <= frame_height;
        end
    end

    // =======================================================================
    // Stage strobes
    // =======================================================================

    reg shift_go;
    reg form_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_go <= 1'b0;
            form_go  <= 1'b0;
            code_go  <= 1'b0;
        end else begin
            shift_go <= slot_go;
            form_go  <= shift_go;
            code_go  <= form_go;
        end
    end

    // =======================================================================
    // Slot capture
    // =======================================================================

    wire slot_clk;

    clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_go),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    reg [9:0] column_x;
    reg [8:0] row_y;
    reg [7:0] new_pixel;
    reg       column_inside;
    reg       row_first;
    reg [4:0] row_inside;

    // Row r of the window is slot row - 4 + r. The flags shift at every row start.
    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            column_inside <= 1'b0;
            row_first     <= 1'b0;
            row_inside    <= 5'd0;
        end else begin
            column_inside <= (slot_x < width);
            row_first     <= (slot_x == 10'd0);
            if (slot_x == 10'd0) begin
                if (slot_y == 10'd0) begin
                    row_inside <= 5'b10000;
                end else begin
                    row_inside <= {(slot_y < {1'b0, height}), row_inside[4:1]};
                end
            end
        end
    end

    always @(posedge slot_clk) begin
        column_x  <= slot_x;
        row_y     <= slot_y[8:0];
        new_pixel <= slot_pixel ? pixel_amp : 8'd0;
    end

    // =======================================================================
    // Row buffer
    // =======================================================================

    // A word holds columns 2k (low half) and 2k + 1 (high half), four rows
    // each, oldest row in the low byte. An odd slot prefetches the next pair
    // (pair 0 at the row's last slot), an even slot writes back the pair that
    // the two slots before it completed.
    wire        odd_slot     = slot_x[0];
    wire        row_last     = odd_slot & (slot_x[9:1] == width[9:1]);
    wire        access       = odd_slot | (slot_x != 10'd0);
    wire [8:0]  read_address = row_last ? 9'd0 : slot_x[9:1] + 9'd1;

    reg         ram_enable;
    reg         ram_write;
    reg  [8:0]  ram_address;
    reg  [63:0] ram_wdata;
    reg         read_pending;
    reg  [199:0] window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable   <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            ram_enable   <= slot_go & access;
            read_pending <= ram_enable & ~ram_write;
        end
    end

    always @(posedge slot_clk) begin
        ram_write <= ~odd_slot;
        if (odd_slot) begin
            ram_address <= read_address;
        end else begin
            ram_address <= slot_x[9:1] - 9'd1;
        end
    end

    wire wdata_clk;

    clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (slot_go & ~odd_slot),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    // Newest two window columns, rows 1 to 4
    always @(posedge wdata_clk) begin
        ram_wdata <= {window[199:168], window[159:128]};
    end

    wire [63:0] ram_rdata;

    sram_512x64 u_row_buffer (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (ram_enable),
        .write     (ram_write),
        .addr      (ram_address),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata)
    );

    wire capture_clk;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    reg [63:0] column_pair;

    always @(posedge capture_clk) begin
        column_pair <= ram_rdata;
    end

    // =======================================================================
    // Window
    // =======================================================================

    // Column c holds slot column - 4 + c at bits 40c + 39 to 40c
    wire window_clk;

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (shift_go),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    wire [31:0] stored_rows = column_x[0] ? column_pair[63:32] : column_pair[31:0];

    reg [4:0] column_valid;

    always @(posedge window_clk) begin
        window <= {new_pixel, stored_rows, window[199:40]};
    end

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            column_valid <= 5'd0;
        end else if (row_first) begin
            column_valid <= {column_inside, 4'd0};
        end else begin
            column_valid <= {column_inside, column_valid[4:1]};
        end
    end

    // =======================================================================
    // Code
    // =======================================================================

    // Neighbours in raster order from bit 23, the centre skipped
    wire [7:0]  centre = window[103:96];
    wire [23:0] neighbour;

    genvar r;
    genvar c;
    generate
        for (r = 0; r < 5; r = r + 1) begin : g_row
            for (c = 0; c < 5; c = c + 1) begin : g_column
                if (5 * r + c < 12) begin : g_before
                    assign neighbour[23 - 5 * r - c] = row_inside[r] & column_valid[c] & (window[40 * c + 8 * r + 7 -: 8] < centre);
                end else if (5 * r + c > 12) begin : g_after
                    assign neighbour[24 - 5 * r - c] = row_inside[r] & column_valid[c] & (window[40 * c + 8 * r + 7 -: 8] < centre);
                end
            end
        end
    endgenerate

    wire code_clk;

    clock_gate u_code_gate (
        .clk       (clk),
        .enable    (form_go),
        .scan_en   (scan_en),
        .gated_clk (code_clk)
    );

    always @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= row_inside[2] & column_valid[2];
        end
    end

    always @(posedge code_clk) begin
        code   <= neighbour;
        code_x <= column_x - 10'd2;
        code_y <= row_y - 9'd2;
    end

endmodule
