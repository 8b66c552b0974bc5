// ===========================================================================
// ahb_registers.v    AHB-Lite calibration and status registers
// ===========================================================================

module ahb_registers (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        scan_en,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,

    input  wire        core_reset_n,

    input  wire        settings_request,
    output reg         settings_acknowledge,
    output reg         settings_snapshot_valid,
    output reg  [9:0]  settings_snapshot_width,
    output reg  [8:0]  settings_snapshot_height,
    output reg  [13:0] settings_snapshot_range,
    output reg  [23:0] settings_snapshot_focal,

    input  wire        status_request,
    output reg         status_acknowledge,
    output reg         status_refresh,
    input  wire        status_snapshot_busy,
    input  wire [15:0] status_snapshot_frames,
    input  wire [7:0]  status_snapshot_errors,
    input  wire        status_snapshot_error_flag
);

    // =======================================================================
    // Register map
    // =======================================================================

    localparam [31:0] ID_VALUE = 32'h5355_0100;

    localparam [9:0] ID                    = 10'd0;
    localparam [9:0] STATUS                = 10'd1;
    localparam [9:0] FRAME_COUNT           = 10'd2;
    localparam [9:0] FRAME_SIZE            = 10'd4;
    localparam [9:0] RANGE                 = 10'd5;
    localparam [9:0] FOCAL_BASELINE        = 10'd6;
    localparam [9:0] COMMIT                = 10'd7;
    localparam [9:0] ACTIVE_FRAME_SIZE     = 10'd8;
    localparam [9:0] ACTIVE_RANGE          = 10'd9;
    localparam [9:0] ACTIVE_FOCAL_BASELINE = 10'd10;

    // =======================================================================
    // Address phase
    // =======================================================================

    wire       transfer;
    wire       read_transfer;
    wire       write_transfer;
    wire [9:0] word_address;
    wire       wide;
    wire [3:0] lanes;

    reg        read_id;
    reg        read_status;
    reg        read_frame_count;
    reg        read_frame_size;
    reg        read_range;
    reg        read_focal;
    reg        read_active_frame_size;
    reg        read_active_range;
    reg        read_active_focal;
    reg        write_status;
    reg        write_frame_size;
    reg        write_range;
    reg        write_focal;
    reg        write_commit;
    reg  [3:0] byte_lanes;

    // The selects load in every cycle. With hready low the data phase belongs
    // to another slave, so they fall and nothing is written here.
    assign transfer       = hsel & hready & htrans[1];
    assign read_transfer  = transfer & ~hwrite;
    assign write_transfer = transfer & hwrite;
    assign word_address   = haddr[11:2];

    // Sizes above a word are not legal on a 32-bit bus and are taken as words
    assign wide  = hsize[2] | hsize[1];
    assign lanes = wide     ? 4'b1111 :
                   hsize[0] ? (haddr[1] ? 4'b1100 : 4'b0011) :
                              (4'b0001 << haddr[1:0]);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            read_id                <= 1'b0;
            read_status            <= 1'b0;
            read_frame_count       <= 1'b0;
            read_frame_size        <= 1'b0;
            read_range             <= 1'b0;
            read_focal             <= 1'b0;
            read_active_frame_size <= 1'b0;
            read_active_range      <= 1'b0;
            read_active_focal      <= 1'b0;
            write_status           <= 1'b0;
            write_frame_size       <= 1'b0;
            write_range            <= 1'b0;
            write_focal            <= 1'b0;
            write_commit           <= 1'b0;
            byte_lanes             <= 4'd0;
        end else begin
            read_id                <= read_transfer & (word_address == ID);
            read_status            <= read_transfer & (word_address == STATUS);
            read_frame_count       <= read_transfer & (word_address == FRAME_COUNT);
            read_frame_size        <= read_transfer & (word_address == FRAME_SIZE);
            read_range             <= read_transfer & (word_address == RANGE);
            read_focal             <= read_transfer & (word_address == FOCAL_BASELINE);
            read_active_frame_size <= read_transfer & (word_address == ACTIVE_FRAME_SIZE);
            read_active_range      <= read_transfer & (word_address == ACTIVE_RANGE);
            read_active_focal      <= read_transfer & (word_address == ACTIVE_FOCAL_BASELINE);
            write_status           <= write_transfer & (word_address == STATUS);
            write_frame_size       <= write_transfer & (word_address == FRAME_SIZE);
            write_range            <= write_transfer & (word_address == RANGE);
            write_focal            <= write_transfer & (word_address == FOCAL_BASELINE);
            write_commit           <= write_transfer & (word_address == COMMIT);
            byte_lanes             <= lanes;
        end
    end

    // =======================================================================
    // Data phase strobes
    // =======================================================================

    wire write_staging;
    wire clear_status;
    wire commit_request;
    wire width_in_range;
    wire height_in_range;
    wire commit_accept;
    wire commit_reject;

    reg  [9:0]  staging_width;
    reg  [8:0]  staging_height;
    reg  [13:0] staging_range;
    reg  [23:0] staging_focal;

    assign write_staging  = write_frame_size | write_range | write_focal;
    assign clear_status   = write_status & byte_lanes[1];
    assign commit_request = write_commit & byte_lanes[0] & hwdata[0];

    // W from 64 to 640 and H from 8 to 480, both multiples of 4
    assign width_in_range  = (staging_width[1:0] == 2'd0) & (staging_width >= 10'd64) & (staging_width <= 10'd640);
    assign height_in_range = (staging_height[1:0] == 2'd0) & (staging_height >= 9'd8) & (staging_height <= 9'd480);

    assign commit_accept = commit_request & width_in_range & height_in_range;
    assign commit_reject = commit_request & ~(width_in_range & height_in_range);

    // =======================================================================
    // Staging registers
    // =======================================================================

    wire staging_clk;

    clock_gate u_staging_gate (
        .clk       (hclk),
        .enable    (write_staging),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk or negedge hresetn) begin
        if (!hresetn) begin
            staging_width  <= 10'd0;
            staging_height <= 9'd0;
            staging_range  <= 14'd0;
            staging_focal  <= 24'd0;
        end else begin

            // FRAME_SIZE
            if (write_frame_size & byte_lanes[0])
                staging_width[7:0] <= hwdata[7:0];
            if (write_frame_size & byte_lanes[1])
                staging_width[9:8] <= hwdata[9:8];
            if (write_frame_size & byte_lanes[2])
                staging_height[7:0] <= hwdata[23:16];
            if (write_frame_size & byte_lanes[3])
                staging_height[8] <= hwdata[24];

            // RANGE
            if (write_range & byte_lanes[0])
                staging_range[7:0] <= hwdata[7:0];
            if (write_range & byte_lanes[1])
                staging_range[13:8] <= hwdata[13:8];

            // FOCAL_BASELINE
            if (write_focal & byte_lanes[0])
                staging_focal[7:0] <= hwdata[7:0];
            if (write_focal & byte_lanes[1])
                staging_focal[15:8] <= hwdata[15:8];
            if (write_focal & byte_lanes[2])
                staging_focal[23:16] <= hwdata[23:16];
        end
    end

    // =======================================================================
    // Published set
    // =======================================================================

    wire        published_clk;
    reg         published_valid;
    reg  [9:0]  published_width;
    reg  [8:0]  published_height;
    reg  [13:0] published_range;
    reg  [23:0] published_focal;

    // The enable depends on hwdata[0], which arrives 9 ns into the 20 ns
    // cycle. Publishing at the end of the COMMIT data phase keeps a staging
    // write that follows the commit out of the published set.
    clock_gate u_published_gate (
        .clk       (hclk),
        .enable    (commit_accept),
        .scan_en   (scan_en),
        .gated_clk (published_clk)
    );

    always @(posedge published_clk or negedge hresetn) begin
        if (!hresetn) begin
            published_valid  <= 1'b0;
            published_width  <= 10'd0;
            published_height <= 9'd0;
            published_range  <= 14'd0;
            published_focal  <= 24'd0;
        end else begin
            published_valid  <= 1'b1;
            published_width  <= staging_width;
            published_height <= staging_height;
            published_range  <= staging_range;
            published_focal  <= staging_focal;
        end
    end

    // =======================================================================
    // Settings answer
    // =======================================================================

    wire settings_request_sync;
    wire settings_load;
    reg  load_pulse;

    sync_2ff u_settings_request_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (settings_request),
        .q     (settings_request_sync)
    );

    assign settings_load = settings_request_sync & ~settings_acknowledge & ~load_pulse;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            load_pulse           <= 1'b0;
            settings_acknowledge <= 1'b0;
        end else begin
            load_pulse           <= settings_load;
            settings_acknowledge <= settings_request_sync & (settings_acknowledge | load_pulse);
        end
    end

    // =======================================================================
    // Settings snapshot
    // =======================================================================

    // No reset: only the load pulse may change what the core samples
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk       (hclk),
        .enable    (load_pulse),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        settings_snapshot_valid  <= published_valid;
        settings_snapshot_width  <= published_width;
        settings_snapshot_height <= published_height;
        settings_snapshot_range  <= published_range;
        settings_snapshot_focal  <= published_focal;
    end

    // =======================================================================
    // Status acknowledge
    // =======================================================================

    // The core sends its status on each change. status_refresh asks for it
    // once after hresetn, which cleared the copy below, and falls at the
    // first capture.
    wire status_request_sync;
    wire status_capture;
    reg  status_received;

    sync_2ff u_status_request_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (status_request),
        .q     (status_request_sync)
    );

    assign status_capture = status_request_sync & ~status_acknowledge;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            status_acknowledge <= 1'b0;
            status_refresh     <= 1'b0;
        end else begin
            status_acknowledge <= status_request_sync;
            status_refresh     <= ~status_received & ~status_capture;
        end
    end

    // =======================================================================
    // Status capture
    // =======================================================================

    wire       status_clk;
    reg        previous_received;
    reg        core_busy;
    reg [15:0] frames;
    reg [7:0]  errors;
    reg [7:0]  previous_errors;
    reg        error_flag;

    // error_flag is the core's early end flag, captured with the counts that
    // it travels with, so that each capture judges its own status
    clock_gate u_status_gate (
        .clk       (hclk),
        .enable    (status_capture),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk or negedge hresetn) begin
        if (!hresetn) begin
            status_received   <= 1'b0;
            previous_received <= 1'b0;
            core_busy         <= 1'b0;
            frames            <= 16'd0;
            errors            <= 8'd0;
            previous_errors   <= 8'd0;
            error_flag        <= 1'b0;
        end else begin
            status_received   <= 1'b1;
            previous_received <= status_received;
            core_busy         <= status_snapshot_busy;
            frames            <= status_snapshot_frames;
            errors            <= status_snapshot_errors;
            previous_errors   <= errors;
            error_flag        <= status_snapshot_error_flag;
        end
    end

    // =======================================================================
    // Status bits
    // =======================================================================

    wire core_running;
    wire frame_error_set;
    reg  status_updated;
    reg  frame_error;
    reg  config_error;

    sync_2ff u_core_reset_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_reset_n),
        .q     (core_running)
    );

    // The comparison runs one cycle after the capture, on registers of this
    // domain only. The first status after hresetn only sets the reference.
    // The early end flag sets the bit from any capture, the first included.
    assign frame_error_set = status_updated & previous_received & (errors != previous_errors) & (errors != 8'd0)
                           | (status_updated & error_flag);

    // A set wins over a clear in the same cycle
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            status_updated <= 1'b0;
            frame_error    <= 1'b0;
            config_error   <= 1'b0;
        end else begin
            status_updated <= status_capture;

            if (frame_error_set)
                frame_error <= 1'b1;
            else if (clear_status & hwdata[8])
                frame_error <= 1'b0;

            if (commit_reject)
                config_error <= 1'b1;
            else if (clear_status & hwdata[9])
                config_error <= 1'b0;
        end
    end

    // =======================================================================
    // Read data
    // =======================================================================

    wire [31:0] status_word;
    wire [31:0] frame_count_word;
    wire [31:0] frame_size_word;
    wire [31:0] range_word;
    wire [31:0] focal_word;
    wire [31:0] active_frame_size_word;
    wire [31:0] active_range_word;
    wire [31:0] active_focal_word;

    assign status_word            = {22'd0, config_error, frame_error, 5'd0, published_valid, core_busy, ~core_running};
    assign frame_count_word       = {8'd0, errors, frames};
    assign frame_size_word        = {7'd0, staging_height, 6'd0, staging_width};
    assign range_word             = {18'd0, staging_range};
    assign focal_word             = {8'd0, staging_focal};
    assign active_frame_size_word = {7'd0, published_height, 6'd0, published_width};
    assign active_range_word      = {18'd0, published_range};
    assign active_focal_word      = {8'd0, published_focal};

    assign hrdata = ({32{read_id}}                & ID_VALUE)
                  | ({32{read_status}}            & status_word)
                  | ({32{read_frame_count}}       & frame_count_word)
                  | ({32{read_frame_size}}        & frame_size_word)
                  | ({32{read_range}}             & range_word)
                  | ({32{read_focal}}             & focal_word)
                  | ({32{read_active_frame_size}} & active_frame_size_word)
                  | ({32{read_active_range}}      & active_range_word)
                  | ({32{read_active_focal}}      & active_focal_word);

    assign hreadyout = 1'b1;
    assign hresp     = 1'b0;

endmodule
