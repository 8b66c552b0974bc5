// ===========================================================================
// phase_delay.v    left phase delay line in two SRAMs
// ===========================================================================

module phase_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        frame_start,
    input  wire        push,
    input  wire [11:0] push_phase,
    input  wire        flush,
    input  wire        pop,
    output reg  [11:0] pop_phase
);

    // -----------------------------------------------------------------------
    // Write side
    // -----------------------------------------------------------------------

    reg  [3:0]   write_lane;
    reg  [8:0]   write_word;
    reg          ahead_loaded;
    wire [127:0] write_data;
    wire         write_clk;

    // A flush writes the partial word in place and leaves the pointers, so
    // pixels pushed after it still land in their own lanes.
    wire write_full = push & (write_lane == 4'd9);
    wire write_now  = write_full | flush;

    // Words 0 and 1 are read ahead while pixels 20 and 21 arrive, once both
    // are stored. The word pointer wraps at 512, so this is done once a frame.
    wire prefetch = push & ~ahead_loaded & (write_word == 9'd2) & (write_lane[3:1] == 3'd0);

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (frame_start | push),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lane   <= 4'd0;
            write_word   <= 9'd0;
            ahead_loaded <= 1'b0;
        end else if (frame_start) begin
            write_lane   <= 4'd0;
            write_word   <= 9'd0;
            ahead_loaded <= 1'b0;
        end else begin
            if (write_full) begin
                write_lane <= 4'd0;
                write_word <= write_word + 9'd1;
            end else if (push) begin
                write_lane <= write_lane + 4'd1;
            end

            if (prefetch & write_lane[0])
                ahead_loaded <= 1'b1;
        end
    end

    // write buffer, one gated lane per phase
    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : gen_lane
            wire       lane_clk;
            reg [11:0] value;

            clock_gate u_lane_gate (
                .clk       (clk),
                .enable    (push & (write_lane == lane)),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            always @(posedge lane_clk) begin
                value <= push_phase;
            end

            assign write_data[12*lane +: 12] = value;
        end
    endgenerate

    assign write_data[127:120] = 8'd0;

    // -----------------------------------------------------------------------
    // Read side
    // -----------------------------------------------------------------------

    reg  [3:0] read_lane;
    reg  [8:0] read_word;
    wire       read_clk;

    wire word_done = pop & (read_lane == 4'd9);

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (frame_start | pop),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_lane <= 4'd0;
            read_word <= 9'd0;
        end else if (frame_start) begin
            read_lane <= 4'd0;
            read_word <= 9'd0;
        end else if (word_done) begin
            read_lane <= 4'd0;
            read_word <= read_word + 9'd1;
        end else if (pop) begin
            read_lane <= read_lane + 4'd1;
        end
    end

    // fetch request, two words ahead of the word in use
    reg        read_request;
    reg  [8:0] read_address;
    reg        read_buffer;
    wire       fetch_clk;

    wire       fetch        = word_done | prefetch;
    wire [8:0] fetch_word   = prefetch ? {8'd0, write_lane[0]} : read_word + 9'd2;
    wire       fetch_buffer = prefetch ? write_lane[0] : read_word[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_request <= 1'b0;
        else
            read_request <= fetch;
    end

    clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (fetch),
        .scan_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        read_address <= fetch_word;
        read_buffer  <= fetch_buffer;
    end

    // -----------------------------------------------------------------------
    // SRAM port
    // -----------------------------------------------------------------------

    // A write is issued one cycle after its slot starts and a read two cycles
    // after, so the two never meet while slots are at least two cycles apart.
    reg          memory_enable;
    reg          memory_write;
    reg  [8:0]   memory_address;
    reg          memory_buffer;
    wire [127:0] read_data;
    wire         memory_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            memory_enable <= 1'b0;
        else
            memory_enable <= write_now | read_request;
    end

    clock_gate u_memory_gate (
        .clk       (clk),
        .enable    (write_now | read_request),
        .scan_en   (scan_en),
        .gated_clk (memory_clk)
    );

    always @(posedge memory_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_write   <= 1'b0;
            memory_address <= 9'd0;
            memory_buffer  <= 1'b0;
        end else begin
            memory_write   <= write_now;
            memory_address <= write_now ? write_word : read_address;
            memory_buffer  <= read_buffer;
        end
    end

    always @(posedge clk) begin
        assert (!rst_n | (!(write_now & read_request)));
    end

    sram_512x64 u_phase_0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (memory_enable),
        .write     (memory_write),
        .addr      (memory_address),
        .wdata     (write_data[63:0]),
        .rdata     (read_data[63:0])
    );

    sram_512x64 u_phase_1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (memory_enable),
        .write     (memory_write),
        .addr      (memory_address),
        .wdata     (write_data[127:64]),
        .rdata     (read_data[127:64])
    );

    // -----------------------------------------------------------------------
    // Read-ahead buffers
    // -----------------------------------------------------------------------

    reg         capture_0;
    reg         capture_1;
    reg [119:0] buffer_0;
    reg [119:0] buffer_1;
    wire        buffer_0_clk;
    wire        buffer_1_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_0 <= 1'b0;
            capture_1 <= 1'b0;
        end else begin
            capture_0 <= memory_enable & ~memory_write & ~memory_buffer;
            capture_1 <= memory_enable & ~memory_write & memory_buffer;
        end
    end

    clock_gate u_buffer_0_gate (
        .clk       (clk),
        .enable    (capture_0),
        .scan_en   (scan_en),
        .gated_clk (buffer_0_clk)
    );

    clock_gate u_buffer_1_gate (
        .clk       (clk),
        .enable    (capture_1),
        .scan_en   (scan_en),
        .gated_clk (buffer_1_clk)
    );

    always @(posedge buffer_0_clk) begin
        buffer_0 <= read_data[119:0];
    end

    always @(posedge buffer_1_clk) begin
        buffer_1 <= read_data[119:0];
    end

    // -----------------------------------------------------------------------
    // Phase select
    // -----------------------------------------------------------------------

    wire [119:0] current_word = read_word[0] ? buffer_1 : buffer_0;
    reg  [11:0]  lane_phase;
    wire         pop_clk;

    always @(*) begin
        case (read_lane)
            4'd0:    lane_phase = current_word[11:0];
            4'd1:    lane_phase = current_word[23:12];
            4'd2:    lane_phase = current_word[35:24];
            4'd3:    lane_phase = current_word[47:36];
            4'd4:    lane_phase = current_word[59:48];
            4'd5:    lane_phase = current_word[71:60];
            4'd6:    lane_phase = current_word[83:72];
            4'd7:    lane_phase = current_word[95:84];
            4'd8:    lane_phase = current_word[107:96];
            default: lane_phase = current_word[119:108];
        endcase
    end

    clock_gate u_pop_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (pop_clk)
    );

    always @(posedge pop_clk) begin
        pop_phase <= lane_phase;
    end

endmodule
