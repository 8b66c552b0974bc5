// ===========================================================================
// tikopia_suu.v    stereo-assisted phase unwrapping block
// ===========================================================================

module tikopia_suu #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [19:0] s_left_tdata,
    input  wire        s_left_tvalid,
    output wire        s_left_tready,
    input  wire        s_left_tuser,
    input  wire        s_left_tlast,

    input  wire [7:0]  s_right_tdata,
    input  wire        s_right_tvalid,
    output wire        s_right_tready,
    input  wire        s_right_tuser,
    input  wire        s_right_tlast,

    output wire [23:0] m_depth_tdata,
    output wire        m_depth_tvalid,
    input  wire        m_depth_tready,
    output wire        m_depth_tuser,
    output wire        m_depth_tlast,

    input  wire        hclk,
    input  wire        hresetn,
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

    input  wire        scan_en,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // A block's entry can first be read by the unwrap 34 + S cycles after the
    // slot that takes its last pixel (census 3, search and block sums 9 + S,
    // winner 21 to coarse_write, and 1 because the coarse store's two-level
    // read shows the entries as they stood a cycle earlier), so L_SLOTS is
    // that time in slots, rounded up, plus 2 slots of margin.
    localparam SLOT_CYCLES  = 64 / LANES;
    localparam ENTRY_CYCLES = 34 + SLOT_CYCLES;
    localparam L_SLOTS      = (ENTRY_CYCLES + SLOT_CYCLES - 1) / SLOT_CYCLES + 2;

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // =======================================================================
    // Core reset and core clock
    // =======================================================================

    // clk splits at its root into the wake branch, which runs while the core
    // sleeps, and the core branch behind u_core_gate
    wire core_rst_n;
    wire core_clk;
    wire core_enable;
    wire awake;
    wire core_busy;
    wire handshake_active;

    reset_sync u_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .rst_n     (core_rst_n)
    );

    wake_control u_wake_control (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_mode        (scan_mode),
        .s_left_tvalid    (s_left_tvalid),
        .s_right_tvalid   (s_right_tvalid),
        .core_busy        (core_busy),
        .handshake_active (handshake_active),
        .awake            (awake),
        .core_enable      (core_enable)
    );

    clock_gate u_core_gate (
        .clk       (clk),
        .enable    (core_enable),
        .scan_en   (scan_en),
        .gated_clk (core_clk)
    );

    // =======================================================================
    // Input streams and slot bus
    // =======================================================================

    wire        start_request;
    wire        start_accept;
    wire        pair_valid;
    wire        pair_pop;
    wire [7:0]  pair_left_amp;
    wire [7:0]  pair_right_amp;
    wire [11:0] pair_phase;
    wire        input_error;
    wire [9:0]  error_x;
    wire [8:0]  error_y;

    wire        slot_go;
    wire [9:0]  slot_x;
    wire [9:0]  slot_y;
    wire        slot_pixel;
    wire [7:0]  slot_left_amp;
    wire [7:0]  slot_right_amp;
    wire [11:0] slot_phase;
    wire        frame_start;
    wire [9:0]  frame_width;
    wire [8:0]  frame_height;
    wire [13:0] frame_range;
    wire [23:0] frame_focal;
    wire [12:0] frame_delay;
    wire        frame_error;
    wire [9:0]  error_index_x;
    wire [8:0]  error_index_y;
    wire        out_room;
    wire        frame_done;

    wire        fetch;
    wire        fetched;
    wire        active_valid;
    wire [9:0]  active_width;
    wire [8:0]  active_height;
    wire [13:0] active_range;
    wire [23:0] active_focal;
    wire        status_busy;
    wire [15:0] status_frames;
    wire [7:0]  status_errors;
    wire        status_error_step;

    wire        left_ready;
    wire        right_ready;
    wire        input_busy;
    wire        slot_busy;
    wire        winner_busy;
    wire        output_busy;
    wire        handshake_busy;

    stream_input u_stream_input (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .s_left_tdata   (s_left_tdata),
        .s_left_tvalid  (s_left_tvalid),
        .s_left_tready  (left_ready),
        .s_left_tuser   (s_left_tuser),
        .s_left_tlast   (s_left_tlast),
        .s_right_tdata  (s_right_tdata),
        .s_right_tvalid (s_right_tvalid),
        .s_right_tready (right_ready),
        .s_right_tuser  (s_right_tuser),
        .s_right_tlast  (s_right_tlast),
        .frame_width    (frame_width),
        .frame_height   (frame_height),
        .start_accept   (start_accept),
        .pair_pop       (pair_pop),
        .start_request  (start_request),
        .pair_valid     (pair_valid),
        .pair_left_amp  (pair_left_amp),
        .pair_right_amp (pair_right_amp),
        .pair_phase     (pair_phase),
        .input_error    (input_error),
        .error_x        (error_x),
        .error_y        (error_y),
        .busy           (input_busy)
    );

    // A port takes a transfer only on an edge that the core sees
    assign s_left_tready  = left_ready & awake;
    assign s_right_tready = right_ready & awake;

    slot_control #(
        .LANES   (LANES),
        .L_SLOTS (L_SLOTS)
    ) u_slot_control (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start_request  (start_request),
        .pair_valid     (pair_valid),
        .pair_left_amp  (pair_left_amp),
        .pair_right_amp (pair_right_amp),
        .pair_phase     (pair_phase),
        .input_error    (input_error),
        .error_x        (error_x),
        .error_y        (error_y),
        .start_accept   (start_accept),
        .pair_pop       (pair_pop),
        .fetch          (fetch),
        .fetched        (fetched),
        .active_valid   (active_valid),
        .active_width   (active_width),
        .active_height  (active_height),
        .active_range   (active_range),
        .active_focal   (active_focal),
        .status_busy    (status_busy),
        .status_frames  (status_frames),
        .status_errors  (status_errors),
        .status_error_step (status_error_step),
        .out_room       (out_room),
        .frame_done     (frame_done),
        .slot_go        (slot_go),
        .slot_x         (slot_x),
        .slot_y         (slot_y),
        .slot_pixel     (slot_pixel),
        .slot_left_amp  (slot_left_amp),
        .slot_right_amp (slot_right_amp),
        .slot_phase     (slot_phase),
        .frame_start    (frame_start),
        .frame_width    (frame_width),
        .frame_height   (frame_height),
        .frame_range    (frame_range),
        .frame_focal    (frame_focal),
        .frame_delay    (frame_delay),
        .frame_error    (frame_error),
        .error_index_x  (error_index_x),
        .error_index_y  (error_index_y),
        .busy           (slot_busy)
    );

    // =======================================================================
    // Census
    // =======================================================================

    wire        code_go;
    wire        code_valid;
    wire [9:0]  code_x;
    wire [8:0]  code_y;
    wire [23:0] left_code;
    wire        right_code_go;
    wire        right_code_valid;
    wire [9:0]  right_code_x;
    wire [8:0]  right_code_y;
    wire [23:0] right_code;

    census u_census_left (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .slot_go      (slot_go),
        .slot_x       (slot_x),
        .slot_y       (slot_y),
        .slot_pixel   (slot_pixel),
        .pixel_amp    (slot_left_amp),
        .frame_start  (frame_start),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .code_go      (code_go),
        .code_valid   (code_valid),
        .code_x       (code_x),
        .code_y       (code_y),
        .code         (left_code)
    );

    census u_census_right (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .slot_go      (slot_go),
        .slot_x       (slot_x),
        .slot_y       (slot_y),
        .slot_pixel   (slot_pixel),
        .pixel_amp    (slot_right_amp),
        .frame_start  (frame_start),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .code_go      (right_code_go),
        .code_valid   (right_code_valid),
        .code_x       (right_code_x),
        .code_y       (right_code_y),
        .code         (right_code)
    );

    // The search takes the centre position from the left census alone
    always @(posedge clk) begin
        assert (!core_rst_n | (right_code_go == code_go));
        if (code_go) begin
            assert (!core_rst_n | (right_code_valid == code_valid));
            assert (!core_rst_n | (right_code_x == code_x));
            assert (!core_rst_n | (right_code_y == code_y));
        end
    end

    // =======================================================================
    // Search, block sums and winner
    // =======================================================================

    wire               cost_go;
    wire [4:0]         cost_group;
    wire [9:0]         cost_x;
    wire [8:0]         cost_y;
    wire [5*LANES-1:0] cost_lanes;
    wire               final_go;
    wire [7:0]         final_bx;
    wire [6:0]         final_by;
    wire [575:0]       final_sums;
    wire               coarse_write;
    wire [7:0]         coarse_write_bx;
    wire [6:0]         coarse_write_by;
    wire [7:0]         coarse_read_bx;
    wire [17:0]        coarse_read_data;

    disparity_search #(
        .LANES (LANES)
    ) u_disparity_search (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .code_go     (code_go),
        .code_valid  (code_valid),
        .code_x      (code_x),
        .code_y      (code_y),
        .left_code   (left_code),
        .right_code  (right_code),
        .frame_start (frame_start),
        .cost_go     (cost_go),
        .cost_group  (cost_group),
        .cost_x      (cost_x),
        .cost_y      (cost_y),
        .cost_lanes  (cost_lanes)
    );

    cost_accumulator #(
        .LANES (LANES)
    ) u_cost_accumulator (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .cost_go     (cost_go),
        .cost_group  (cost_group),
        .cost_x      (cost_x),
        .cost_y      (cost_y),
        .cost_lanes  (cost_lanes),
        .frame_start (frame_start),
        .final_go    (final_go),
        .final_bx    (final_bx),
        .final_by    (final_by),
        .final_sums  (final_sums)
    );

    block_winner #(
        .LANES (LANES)
    ) u_block_winner (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .final_go         (final_go),
        .final_bx         (final_bx),
        .final_by         (final_by),
        .final_sums       (final_sums),
        .frame_focal      (frame_focal),
        .frame_start      (frame_start),
        .coarse_read_bx   (coarse_read_bx),
        .coarse_write     (coarse_write),
        .coarse_write_bx  (coarse_write_bx),
        .coarse_write_by  (coarse_write_by),
        .coarse_read_data (coarse_read_data),
        .busy             (winner_busy)
    );

    // =======================================================================
    // Unwrap and depth stream
    // =======================================================================

    unwrap #(
        .LANES (LANES)
    ) u_unwrap (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .slot_go          (slot_go),
        .slot_x           (slot_x),
        .slot_y           (slot_y),
        .slot_pixel       (slot_pixel),
        .slot_phase       (slot_phase),
        .frame_start      (frame_start),
        .frame_width      (frame_width),
        .frame_height     (frame_height),
        .frame_range      (frame_range),
        .frame_delay      (frame_delay),
        .frame_error      (frame_error),
        .error_index_x    (error_index_x),
        .error_index_y    (error_index_y),
        .coarse_read_data (coarse_read_data),
        .coarse_write     (coarse_write),
        .coarse_write_bx  (coarse_write_bx),
        .coarse_write_by  (coarse_write_by),
        .m_depth_tready   (m_depth_tready),
        .coarse_read_bx   (coarse_read_bx),
        .m_depth_tdata    (m_depth_tdata),
        .m_depth_tvalid   (m_depth_tvalid),
        .m_depth_tuser    (m_depth_tuser),
        .m_depth_tlast    (m_depth_tlast),
        .out_room         (out_room),
        .frame_done       (frame_done),
        .busy             (output_busy)
    );

    // =======================================================================
    // Settings and status crossing
    // =======================================================================

    wire        settings_request;
    wire        settings_acknowledge;
    wire        settings_snapshot_valid;
    wire [9:0]  settings_snapshot_width;
    wire [8:0]  settings_snapshot_height;
    wire [13:0] settings_snapshot_range;
    wire [23:0] settings_snapshot_focal;
    wire        status_request;
    wire        status_acknowledge;
    wire        status_refresh;
    wire        status_snapshot_busy;
    wire [15:0] status_snapshot_frames;
    wire [7:0]  status_snapshot_errors;
    wire        status_snapshot_error_flag;

    settings_sync u_settings_sync (
        .clk                      (core_clk),
        .wake_clk                 (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .fetch                    (fetch),
        .fetched                  (fetched),
        .active_valid             (active_valid),
        .active_width             (active_width),
        .active_height            (active_height),
        .active_range             (active_range),
        .active_focal             (active_focal),
        .status_busy              (status_busy),
        .status_frames            (status_frames),
        .status_errors            (status_errors),
        .status_error_step        (status_error_step),
        .settings_request         (settings_request),
        .settings_acknowledge     (settings_acknowledge),
        .settings_snapshot_valid  (settings_snapshot_valid),
        .settings_snapshot_width  (settings_snapshot_width),
        .settings_snapshot_height (settings_snapshot_height),
        .settings_snapshot_range  (settings_snapshot_range),
        .settings_snapshot_focal  (settings_snapshot_focal),
        .status_request           (status_request),
        .status_acknowledge       (status_acknowledge),
        .status_refresh           (status_refresh),
        .status_snapshot_busy     (status_snapshot_busy),
        .status_snapshot_frames   (status_snapshot_frames),
        .status_snapshot_errors   (status_snapshot_errors),
        .status_snapshot_error_flag (status_snapshot_error_flag),
        .busy                     (handshake_busy),
        .handshake_active         (handshake_active)
    );

    ahb_registers u_ahb_registers (
        .hclk                     (hclk),
        .hresetn                  (hresetn),
        .scan_en                  (scan_en),
        .hsel                     (hsel),
        .haddr                    (haddr),
        .htrans                   (htrans),
        .hwrite                   (hwrite),
        .hsize                    (hsize),
        .hwdata                   (hwdata),
        .hready                   (hready),
        .hreadyout                (hreadyout),
        .hresp                    (hresp),
        .hrdata                   (hrdata),
        .core_reset_n             (core_rst_n),
        .settings_request         (settings_request),
        .settings_acknowledge     (settings_acknowledge),
        .settings_snapshot_valid  (settings_snapshot_valid),
        .settings_snapshot_width  (settings_snapshot_width),
        .settings_snapshot_height (settings_snapshot_height),
        .settings_snapshot_range  (settings_snapshot_range),
        .settings_snapshot_focal  (settings_snapshot_focal),
        .status_request           (status_request),
        .status_acknowledge       (status_acknowledge),
        .status_refresh           (status_refresh),
        .status_snapshot_busy     (status_snapshot_busy),
        .status_snapshot_frames   (status_snapshot_frames),
        .status_snapshot_errors   (status_snapshot_errors),
        .status_snapshot_error_flag (status_snapshot_error_flag)
    );

    // =======================================================================
    // Core activity
    // =======================================================================

    // Every term is a flop of the core branch, so none changes while the core
    // sleeps. right_code_go equals code_go from the first edge and synthesis
    // merges the two census control chains, so only the left one is taken:
    // with both, the netlist could not be proved equal to the RTL.
    assign core_busy = input_busy | slot_busy | code_go | cost_go | final_go
                     | winner_busy | output_busy | handshake_busy;

endmodule
