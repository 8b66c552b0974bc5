// ===========================================================================
// tikopia_suu_tb.sv    self-checking top-level testbench of tikopia_suu
// ===========================================================================

`timescale 1ns/1ps

module tikopia_suu_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [11:0] ADDR_ID                    = 12'h000;
    localparam logic [11:0] ADDR_STATUS                = 12'h004;
    localparam logic [11:0] ADDR_FRAME_COUNT           = 12'h008;
    localparam logic [11:0] ADDR_FRAME_SIZE            = 12'h010;
    localparam logic [11:0] ADDR_RANGE                 = 12'h014;
    localparam logic [11:0] ADDR_FOCAL_BASELINE        = 12'h018;
    localparam logic [11:0] ADDR_COMMIT                = 12'h01C;
    localparam logic [11:0] ADDR_ACTIVE_FRAME_SIZE     = 12'h020;
    localparam logic [11:0] ADDR_ACTIVE_RANGE          = 12'h024;
    localparam logic [11:0] ADDR_ACTIVE_FOCAL_BASELINE = 12'h028;

    localparam logic [31:0] ID_VALUE          = 32'h5355_0100;
    localparam logic [31:0] FRAME_SIZE_MASK   = 32'h01FF_03FF;
    localparam logic [31:0] RANGE_MASK        = 32'h0000_3FFF;
    localparam logic [31:0] FOCAL_MASK        = 32'h00FF_FFFF;

    localparam int STATUS_CORE_RESET   = 0;
    localparam int STATUS_BUSY         = 1;
    localparam int STATUS_ACTIVE_VALID = 2;
    localparam int STATUS_FRAME_ERROR  = 8;
    localparam int STATUS_CONFIG_ERROR = 9;

    localparam int MAX_BEATS  = 65536;
    localparam int MAX_FRAMES = 64;

    // Minimum reset lengths from the interface document, section 3.5
    localparam real RST_N_MIN_NS   = 25.6;
    localparam real HRESETN_MIN_NS = 20.0;

    localparam real DRIVE_DELAY_NS      = 1.0;
    localparam real RESET_AFTER_EDGE_NS = 0.2;
    localparam real WATCHDOG_QUIET_NS   = 200_000.0;
    localparam real WATCHDOG_TOTAL_NS   = 40_000_000.0;
    localparam real IDLE_WINDOW_NS      = 20_000.0;
    localparam int  MISMATCHES_SHOWN    = 8;
    localparam int  ERRORS_BEFORE_STOP  = 40;

    // A change of BUSY or of either count reaches STATUS and FRAME_COUNT
    // within 3d + 6Th + 20T, and so does the core's status after hresetn
    localparam real STATUS_LATENCY_NS   = 315.7;

    // Quiet time after which the core is certainly asleep: the last status
    // handshake, then 16 quiet cycles
    localparam real SLEEP_WAIT_NS       = 2000.0;

    // A transfer offered to a sleeping core outside a frame is taken four
    // cycles after the first edge that samples it, two more than when awake
    localparam int  WAKE_TAKE_CYCLES    = 4;

    // Edges from one handshake to the first edge that samples the next
    // offer are QUIET_OFFER_CYCLES + 2, well inside the 16 quiet cycles
    localparam int  QUIET_OFFER_CYCLES  = 8;

    // The core is released two edges after rst_n rises, raises its first
    // settings request 17 cycles after that and captures the set at least
    // 10 cycles later, so no frame can start on an earlier edge
    localparam int  RESET_START_EDGES   = 2 + 17 + 10;

    // Longer than the sleep delay and the status handshake together
    localparam int  OUTPUT_HOLD_CYCLES  = 200;

    // Offsets from the last output beat of a frame to the first edge that
    // samples the next start of frame, spanning the edge where the core
    // falls asleep
    localparam int  SLEEP_EDGE_FIRST    = 28;
    localparam int  SLEEP_EDGE_LAST     = 37;

    // ========================================================================
    // Run options
    // ========================================================================

    string       test_name;
    string       case_root;
    int          seed;
    real         clk_period_ns;
    real         hclk_period_ns;
    int unsigned random_state;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("case_root=%s", case_root))
            case_root = "tests/cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 8.51;
        if (!$value$plusargs("hclk_ns=%f", hclk_period_ns))
            hclk_period_ns = 20.0;
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        foreach (test_name[i])
            random_state = (random_state * 32'd31) ^ 32'(test_name[i]);
        if (random_state == 0)
            random_state = 32'h2545_F491;
    end

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // ========================================================================
    // State
    // ========================================================================

    // Verdict
    int          error_count        = 0;
    bit          checks_on          = 1'b0;
    realtime     last_activity      = 0.0;
    int          mismatches         = 0;

    // Hooks of tb/wake_monitor.sv, which only tb/run_bench.sh binds in
    int          probe_errors;
    bit          idle_window        = 1'b0;

    // Frames and transfers
    int          expected_frames [$];
    int          expected_serials [$];
    int          output_position    = 0;
    int          output_beats       = 0;
    int          frames_started     = 0;
    int          frames_completed   = 0;
    int          completed_serial   = -1;
    int          pixels_accepted    = 0;
    realtime     first_pixel_time   = -1.0;
    realtime     last_pixel_time    = -1.0;
    realtime     last_output_time   = -1.0;
    realtime     tuser_offer_time   = -1.0;
    realtime     tuser_take_time    = -1.0;
    bit          left_taken_before  = 1'b0;
    bit          right_taken_before = 1'b0;

    // Core reset
    int          edges_after_reset  = 2;
    int          edges_since_reset  = 0;
    int          start_edges        = -1;
    realtime     clk_edge_time      = -1.0;
    realtime     hclk_edge_time     = -1.0;

    // Published set, as the bench last committed it
    bit          active_valid       = 1'b0;
    logic [31:0] active_size        = 32'h0;
    logic [31:0] active_range       = 32'h0;
    logic [31:0] active_focal       = 32'h0;

    // Case streaming
    int          frame_release      = 0;
    int          frame_hold         = -1;
    int          frame_stop         = MAX_FRAMES;
    int          left_parked        = -1;
    int          right_parked       = -1;
    int          case_frames_start  = 0;

    // Random traffic
    bit          random_bus_stop    = 1'b0;
    bit          random_bus_running = 1'b0;
    bit          random_feed_stop   = 1'b0;
    logic [31:0] staging_size       = 32'h0;
    logic [31:0] staging_range      = 32'h0;
    logic [31:0] staging_focal      = 32'h0;

    logic [11:0] unmapped_addresses [8] = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    // ========================================================================
    // Clocks, resets and design
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        hclk;
    logic        hresetn;

    logic [19:0] s_left_tdata;
    logic        s_left_tvalid;
    logic        s_left_tready;
    logic        s_left_tuser;
    logic        s_left_tlast;
    logic [7:0]  s_right_tdata;
    logic        s_right_tvalid;
    logic        s_right_tready;
    logic        s_right_tuser;
    logic        s_right_tlast;
    logic [23:0] m_depth_tdata;
    logic        m_depth_tvalid;
    logic        m_depth_tready;
    logic        m_depth_tuser;
    logic        m_depth_tlast;

    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    // hready_hold stands for another slave's wait state on the shared bus
    logic        hready_hold = 1'b0;

    assign hready = hreadyout && !hready_hold;

    initial begin
        clk       = 1'b0;
        rst_n     = 1'b1;
        hresetn   = 1'b1;
        scan_en   = 1'b0;
        scan_mode = 1'b0;
        scan_in   = 8'h00;
        #0.5;
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // hclk starts at a random phase, and 20 ns against 8.51 ns never lines up
    initial begin
        real phase_ns;

        hclk = 1'b0;
        #0.1;
        phase_ns = real'(random_next() % 20000) / 1000.0;
        #(phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
    end

    tikopia_suu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_left_tdata   (s_left_tdata),
        .s_left_tvalid  (s_left_tvalid),
        .s_left_tready  (s_left_tready),
        .s_left_tuser   (s_left_tuser),
        .s_left_tlast   (s_left_tlast),
        .s_right_tdata  (s_right_tdata),
        .s_right_tvalid (s_right_tvalid),
        .s_right_tready (s_right_tready),
        .s_right_tuser  (s_right_tuser),
        .s_right_tlast  (s_right_tlast),
        .m_depth_tdata  (m_depth_tdata),
        .m_depth_tvalid (m_depth_tvalid),
        .m_depth_tready (m_depth_tready),
        .m_depth_tuser  (m_depth_tuser),
        .m_depth_tlast  (m_depth_tlast),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    axis_source #(.WIDTH(20)) u_left (
        .clk    (clk),
        .tdata  (s_left_tdata),
        .tvalid (s_left_tvalid),
        .tuser  (s_left_tuser),
        .tlast  (s_left_tlast),
        .tready (s_left_tready)
    );

    axis_source #(.WIDTH(8)) u_right (
        .clk    (clk),
        .tdata  (s_right_tdata),
        .tvalid (s_right_tvalid),
        .tuser  (s_right_tuser),
        .tlast  (s_right_tlast),
        .tready (s_right_tready)
    );

    axis_sink #(.WIDTH(24)) u_sink (
        .clk    (clk),
        .rst_n  (rst_n),
        .tdata  (m_depth_tdata),
        .tvalid (m_depth_tvalid),
        .tuser  (m_depth_tuser),
        .tlast  (m_depth_tlast),
        .tready (m_depth_tready)
    );

    ahb_master u_ahb (
        .hclk    (hclk),
        .hresetn (hresetn),
        .hsel    (hsel),
        .haddr   (haddr),
        .htrans  (htrans),
        .hwrite  (hwrite),
        .hsize   (hsize),
        .hwdata  (hwdata),
        .hready  (hready),
        .hrdata  (hrdata),
        .hresp   (hresp)
    );

    // ========================================================================
    // Verdict
    // ========================================================================

    task automatic finish_run();
        int total;

        total = error_count + u_sink.error_count + u_ahb.error_count + probe_errors;
        $display("run %s: %0d errors, %0d output beats, %0.1f us simulated",
                 test_name, total, output_beats, $realtime / 1000.0);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;

        // The run ends with this time step, so the caller goes no further
        #1.0;
    endtask

    function automatic void fail(input string message);
        error_count = error_count + 1;
        if (error_count <= ERRORS_BEFORE_STOP)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic bit close_to(input realtime time_ns, input realtime planned_ns);
        return time_ns - planned_ns < 0.001 && planned_ns - time_ns < 0.001;
    endfunction

    function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
        if (got !== expected)
            fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
    endfunction

    always @(posedge clk)
        if (error_count + u_sink.error_count + u_ahb.error_count + probe_errors >= ERRORS_BEFORE_STOP) begin
            $display("stopping after %0d errors", ERRORS_BEFORE_STOP);
            finish_run();
        end

    // Watchdogs
    initial begin
        forever begin
            #10_000.0;
            if ($realtime - last_activity > WATCHDOG_QUIET_NS) begin
                fail($sformatf("watchdog: no transfer on any port for %0.0f us", WATCHDOG_QUIET_NS / 1000.0));
                report_state();
                finish_run();
            end
            if ($realtime > WATCHDOG_TOTAL_NS) begin
                fail("watchdog: run exceeded its simulated time");
                report_state();
                finish_run();
            end
        end
    end

    // ========================================================================
    // Test vectors
    // ========================================================================

    logic [31:0] meta_memory     [0:3];
    logic [31:0] settings_memory [0:3*MAX_FRAMES-1];
    logic [31:0] left_memory     [0:MAX_BEATS-1];
    logic [31:0] right_memory    [0:MAX_BEATS-1];
    logic [31:0] depth_memory    [0:MAX_BEATS-1];

    string case_name = "";
    int    frame_total;
    int    left_total;
    int    right_total;
    int    output_total;

    int    frame_width       [MAX_FRAMES];
    int    frame_height      [MAX_FRAMES];
    int    frame_range       [MAX_FRAMES];
    int    frame_focal       [MAX_FRAMES];
    int    frame_output_base [MAX_FRAMES];
    bit    frame_pause       [MAX_FRAMES];
    int    left_rank         [MAX_BEATS];
    int    right_rank        [MAX_BEATS];
    int    error_left_beat   [MAX_FRAMES];
    int    error_right_beat  [MAX_FRAMES];
    int    expected_ended;
    int    expected_early;

    function automatic bit file_exists(input string path);
        int handle;

        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    logic [31:0] vector_memory   [0:MAX_BEATS-1];

    // Reads one file of the case into vector_memory. Words past the end keep
    // all ones, which no field of the format allows.
    task automatic read_vector(input string file, input int count, input logic [31:0] legal_mask, output bit ok);
        string path;

        path = {case_root, "/", case_name, "/", file};
        ok   = 1'b0;
        if (!file_exists(path)) begin
            fail($sformatf("vector file %s is missing", path));
            return;
        end
        if (count >= MAX_BEATS) begin
            fail($sformatf("%s holds %0d words, more than the bench keeps", path, count));
            return;
        end
        for (int i = 0; i < MAX_BEATS; i++)
            vector_memory[i] = '1;
        $readmemh(path, vector_memory);

        for (int i = 0; i < count; i++) begin
            if ((vector_memory[i] & ~legal_mask) != 0) begin
                fail($sformatf("%s word %0d is 0x%08h, outside the format", path, i, vector_memory[i]));
                return;
            end
        end
        if (vector_memory[count] != '1) begin
            fail($sformatf("%s holds more than the %0d words that meta.hex gives", path, count));
            return;
        end
        ok = 1'b1;
    endtask

    task automatic load_case(input string name);
        bit    ok;
        string path;
        int    base;

        case_name = name;
        path      = {case_root, "/", name, "/meta.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("vector file %s is missing", path));
            finish_run();
        end
        for (int i = 0; i < 4; i++)
            meta_memory[i] = '1;
        $readmemh(path, meta_memory);
        frame_total  = int'(meta_memory[0]);
        left_total   = int'(meta_memory[1]);
        right_total  = int'(meta_memory[2]);
        output_total = int'(meta_memory[3]);
        if (meta_memory[3] == '1 || frame_total < 1 || frame_total > MAX_FRAMES) begin
            fail($sformatf("%s does not hold four valid counts", path));
            finish_run();
        end

        path = {case_root, "/", name, "/settings.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("vector file %s is missing", path));
            finish_run();
        end
        for (int i = 0; i < 3 * MAX_FRAMES; i++)
            settings_memory[i] = '1;
        $readmemh(path, settings_memory);
        base = 0;
        for (int k = 0; k < frame_total; k++) begin
            frame_width[k]       = int'(settings_memory[3*k][9:0]);
            frame_height[k]      = int'(settings_memory[3*k][24:16]);
            frame_range[k]       = int'(settings_memory[3*k+1]);
            frame_focal[k]       = int'(settings_memory[3*k+2]);
            frame_output_base[k] = base;
            base                 = base + frame_width[k] * frame_height[k];
            if (!size_legal(settings_memory[3*k]) || (settings_memory[3*k] & ~FRAME_SIZE_MASK) != 0 ||
                (settings_memory[3*k+1] & ~RANGE_MASK) != 0 || (settings_memory[3*k+2] & ~FOCAL_MASK) != 0) begin
                fail($sformatf("settings of frame %0d of case %s are outside the specification", k, name));
                finish_run();
            end
            frame_pause[k] = (k > 0) && (frame_width[k] != frame_width[k-1] || frame_height[k] != frame_height[k-1] ||
                                         frame_range[k] != frame_range[k-1] || frame_focal[k] != frame_focal[k-1]);
        end
        if (base != output_total) begin
            fail($sformatf("case %s: settings give %0d output beats, meta.hex %0d", name, base, output_total));
            finish_run();
        end

        read_vector("left.hex", left_total, 32'h003F_FFFF, ok);
        if (!ok)
            finish_run();
        left_memory = vector_memory;
        read_vector("right.hex", right_total, 32'h0030_00FF, ok);
        if (!ok)
            finish_run();
        right_memory = vector_memory;
        read_vector("depth.hex", output_total, 32'h03FF_FFFF, ok);
        if (!ok)
            finish_run();
        depth_memory = vector_memory;

        walk_case(ok);
        if (!ok)
            finish_run();
        $display("case %s: %0d frames, %0d left and %0d right beats, %0d output beats, %0d frames expected to end early",
                 name, frame_total, left_total, right_total, output_total, expected_early);
    endtask

    function automatic bit size_legal(input logic [31:0] frame_size);
        int width;
        int height;

        width  = int'(frame_size[9:0]);
        height = int'(frame_size[24:16]);
        return width % 4 == 0 && width >= 64 && width <= 640 && height % 4 == 0 && height >= 8 && height <= 480;
    endfunction

    // ------------------------------------------------------------------------
    // Stream alignment of the vectors
    // ------------------------------------------------------------------------

    // Pairs the two streams as the specification's stream rules do, to find
    // each frame's first transfer and the frames that must end early.
    task automatic walk_case(output bit ok);
        int left_index;
        int right_index;
        int tuser_count;

        ok          = 1'b0;
        tuser_count = 0;
        for (int i = 0; i < left_total; i++) begin
            left_rank[i] = left_memory[i][20] ? tuser_count : -1;
            tuser_count  = tuser_count + (left_memory[i][20] ? 1 : 0);
        end
        tuser_count = 0;
        for (int i = 0; i < right_total; i++) begin
            right_rank[i] = right_memory[i][20] ? tuser_count : -1;
            tuser_count   = tuser_count + (right_memory[i][20] ? 1 : 0);
        end

        left_index     = 0;
        right_index    = 0;
        expected_ended = 0;
        expected_early = 0;
        for (int k = 0; k < frame_total; k++) begin
            int pixels;
            int pixel;

            while (left_index < left_total && !left_memory[left_index][20])
                left_index++;
            while (right_index < right_total && !right_memory[right_index][20])
                right_index++;
            if (left_index >= left_total || right_index >= right_total) begin
                fail($sformatf("case %s: frame %0d has no start of frame on both streams", case_name, k));
                return;
            end
            if (left_rank[left_index] != k || right_rank[right_index] != k) begin
                fail($sformatf("case %s: frame %0d does not start at start of frame %0d of each stream", case_name, k, k));
                return;
            end

            pixels = frame_width[k] * frame_height[k];
            pixel  = 0;
            while (pixel < pixels) begin
                int  x;
                bit  line_end;
                bit  good;

                if (left_index >= left_total || right_index >= right_total) begin
                    fail($sformatf("case %s: frame %0d runs out of input at pixel %0d", case_name, k, pixel));
                    return;
                end
                x        = pixel % frame_width[k];
                line_end = (x == frame_width[k] - 1);
                good     = (left_memory[left_index][20] == (pixel == 0)) && (right_memory[right_index][20] == (pixel == 0)) &&
                           (left_memory[left_index][21] == line_end) && (right_memory[right_index][21] == line_end);
                if (!good)
                    break;
                left_index++;
                right_index++;
                pixel++;
            end
            expected_ended      = expected_ended + 1;
            error_left_beat[k]  = (pixel < pixels) ? left_index : -1;
            error_right_beat[k] = (pixel < pixels) ? right_index : -1;
            if (pixel < pixels)
                expected_early = expected_early + 1;
        end
        ok = 1'b1;
    endtask

    // ========================================================================
    // Port monitors
    // ========================================================================

    // ------------------------------------------------------------------------
    // Input transfers and frame starts
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        bit left_taken;
        bit right_taken;
        bit left_start;
        bit right_start;

        left_taken  = s_left_tvalid && s_left_tready;
        right_taken = s_right_tvalid && s_right_tready;
        left_start  = left_taken && s_left_tuser;
        right_start = right_taken && s_right_tuser;
        if (rst_n)
            edges_since_reset = edges_since_reset + 1;

        if (checks_on && rst_n) begin
            if (left_taken && left_taken_before)
                fail("s_left took transfers in two successive cycles");
            if (right_taken && right_taken_before)
                fail("s_right took transfers in two successive cycles");

            if (left_start != right_start)
                fail($sformatf("start of frame taken on one stream alone (left %0b, right %0b)", left_start, right_start));

            if (left_start && right_start) begin
                int rank;

                rank = (u_left.tag >= 0) ? left_rank[u_left.tag] : -1;
                if (rank < 0 || rank >= frame_total)
                    fail($sformatf("frame start on left beat %0d, which starts no frame of case %s", u_left.tag, case_name));
                else if (u_right.tag < 0 || right_rank[u_right.tag] != rank)
                    fail($sformatf("frame %0d of the left stream paired with right beat %0d", rank, u_right.tag));
                else begin
                    expected_frames.push_back(rank);
                    expected_serials.push_back(frames_started);
                end
                frames_started   = frames_started + 1;
                start_edges      = edges_since_reset;
                tuser_offer_time = (u_left.offer_time > u_right.offer_time) ? u_left.offer_time : u_right.offer_time;
                tuser_take_time  = $realtime;
            end
        end

        if (left_taken && rst_n) begin
            pixels_accepted = pixels_accepted + 1;
            if (first_pixel_time < 0.0)
                first_pixel_time = $realtime;
            last_pixel_time = $realtime;
        end
        if ((left_taken || right_taken) && rst_n)
            last_activity = $realtime;

        left_taken_before  = left_taken && rst_n;
        right_taken_before = right_taken && rst_n;
    end

    // ------------------------------------------------------------------------
    // Output comparison
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (checks_on && rst_n && m_depth_tvalid && m_depth_tready) begin
            logic [25:0] got;

            got              = {m_depth_tlast, m_depth_tuser, m_depth_tdata};
            output_beats     = output_beats + 1;
            last_output_time = $realtime;
            last_activity    = $realtime;

            if (expected_frames.size() == 0) begin
                fail($sformatf("output beat with no frame outstanding: data 0x%06h tuser %0b tlast %0b",
                               m_depth_tdata, m_depth_tuser, m_depth_tlast));
            end else begin
                int          frame;
                int          width;
                int          index;
                logic [25:0] expected;

                frame    = expected_frames[0];
                width    = frame_width[frame];
                index    = frame_output_base[frame] + output_position;
                expected = depth_memory[index][25:0];
                if (got !== expected) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= MISMATCHES_SHOWN)
                        fail($sformatf("case %s frame %0d beat %0d (x %0d, y %0d): expected %s, got %s", case_name, frame,
                                       output_position, output_position % width, output_position / width,
                                       beat_text(expected), beat_text(got)));
                    else
                        error_count = error_count + 1;
                end
                output_position = output_position + 1;
                if (output_position == width * frame_height[frame]) begin
                    void'(expected_frames.pop_front());
                    completed_serial = expected_serials.pop_front();
                    output_position  = 0;
                    frames_completed = frames_completed + 1;
                end
            end
        end
    end

    function automatic string beat_text(input logic [25:0] beat);
        return $sformatf("data 0x%06h tuser %0b tlast %0b", beat[23:0], beat[24], beat[25]);
    endfunction

    // A core reset abandons every frame started before it
    always @(negedge rst_n) begin
        expected_frames.delete();
        expected_serials.delete();
        output_position = 0;
    end

    // ------------------------------------------------------------------------
    // Ports during and after a core reset
    // ------------------------------------------------------------------------

    always @(negedge rst_n) begin
        edges_after_reset = 0;
        edges_since_reset = 0;
        #0.1;
        if (checks_on && (s_left_tready || s_right_tready || m_depth_tvalid))
            fail("a stream port still takes or offers a transfer after rst_n fell");
    end

    always @(posedge clk) begin
        clk_edge_time = $realtime;
        if (checks_on && (!rst_n || edges_after_reset < 2)) begin
            if (s_left_tready || s_right_tready || m_depth_tvalid)
                fail($sformatf("stream handshake signal high %s (left ready %0b, right ready %0b, depth valid %0b)",
                               rst_n ? "within two clk cycles after rst_n rose" : "while rst_n is low",
                               s_left_tready, s_right_tready, m_depth_tvalid));
        end
        if (rst_n && edges_after_reset < 2)
            edges_after_reset = edges_after_reset + 1;
    end

    // Stream outputs come from flops, so out of reset they change only on a
    // clk edge. The bench changes its inputs between edges.
    always @(s_left_tready or s_right_tready or m_depth_tvalid or m_depth_tdata or m_depth_tuser or m_depth_tlast) begin
        if (checks_on && rst_n && $realtime != clk_edge_time)
            fail($sformatf("a stream output changed between clk edges (left ready %0b, right ready %0b, depth valid %0b)",
                           s_left_tready, s_right_tready, m_depth_tvalid));
        if (checks_on && !rst_n && (s_left_tready || s_right_tready || m_depth_tvalid))
            fail("a stream handshake signal rose while rst_n is low");
    end

    // ------------------------------------------------------------------------
    // AHB-Lite response
    // ------------------------------------------------------------------------

    always @(posedge hclk)
        if (checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0))
            fail($sformatf("hreadyout %0b and hresp %0b, where the slave has no wait states and answers OKAY", hreadyout, hresp));

    always @(posedge hclk)
        if (u_ahb.busy)
            last_activity = $realtime;

    always @(posedge hclk)
        hclk_edge_time = $realtime;

    // hrdata is 0 outside the data phase of a read
    logic read_data_phase = 1'b0;

    always @(posedge hclk) begin
        if (checks_on && hresetn && !read_data_phase && hrdata !== 32'h0)
            fail($sformatf("hrdata 0x%08h outside a read data phase", hrdata));
        read_data_phase <= hresetn && hsel && hready && htrans[1] && !hwrite;
    end

    task automatic report_state();
        $display("state: case %s, frames started %0d, completed %0d, outstanding %0d, output beats %0d, pixels accepted %0d",
                 case_name, frames_started, frames_completed, expected_frames.size(), output_beats, pixels_accepted);
        $display("state: left valid %0b ready %0b beat %0d, right valid %0b ready %0b beat %0d, depth valid %0b ready %0b",
                 s_left_tvalid, s_left_tready, u_left.tag, s_right_tvalid, s_right_tready, u_right.tag,
                 m_depth_tvalid, m_depth_tready);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_core_reset(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    // hresetn falls at any time and rises just after an hclk edge, as the bus
    // releases it, once length_ns have passed
    task automatic pulse_bus_reset(input real length_ns);
        hresetn = 1'b0;
        #(length_ns - DRIVE_DELAY_NS - 0.001);
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
    endtask

    task automatic start_up();
        u_left.drive_delay_ns  = DRIVE_DELAY_NS;
        u_right.drive_delay_ns = DRIVE_DELAY_NS;
        u_sink.drive_delay_ns  = DRIVE_DELAY_NS;
        u_ahb.drive_delay_ns   = DRIVE_DELAY_NS;
        u_left.set_seed(random_next());
        u_right.set_seed(random_next());
        u_sink.set_seed(random_next());

        // From a random start the synchronized core reset may already be
        // low, and an event-driven simulator then never sees it fall. One
        // pulse before the real one raises it first.
        #2.0;
        rst_n = 1'b0;
        #(RST_N_MIN_NS);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #(DRIVE_DELAY_NS);

        rst_n   = 1'b0;
        hresetn = 1'b0;
        #0.2;
        checks_on = 1'b1;
        #(RST_N_MIN_NS > HRESETN_MIN_NS ? RST_N_MIN_NS : HRESETN_MIN_NS);
        rst_n = 1'b1;
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;

        expect_register(ADDR_ID, ID_VALUE, "ID after reset");
        wait_core_reset_status(1'b0);
        check_status_bit(STATUS_ACTIVE_VALID, 1'b0, "ACTIVE_VALID after hresetn");
        active_valid = 1'b0;
    endtask

    // ========================================================================
    // AHB-Lite access
    // ========================================================================

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
        u_ahb.clear();
        u_ahb.add_write(addr, data, 3'd2);
        u_ahb.run(1'b0);
    endtask

    // Places a byte or halfword on the lanes that haddr[1:0] selects
    task automatic ahb_write_sized(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size);
        u_ahb.clear();
        u_ahb.add_write(addr, value << (8 * addr[1:0]), size);
        u_ahb.run(1'b0);
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
        u_ahb.clear();
        u_ahb.add_read(addr);
        u_ahb.run(1'b0);
        data = u_ahb.list_rdata[0];
    endtask

    task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;

        ahb_read(addr, data);
        expect_equal($sformatf("%s (0x%03h)", what, addr), data, expected);
    endtask

    task automatic read_status(output logic [31:0] status);
        ahb_read(ADDR_STATUS, status);
    endtask

    task automatic check_status_bit(input int bit_index, input logic expected, input string what);
        logic [31:0] status;

        read_status(status);
        if (status[bit_index] !== expected)
            fail($sformatf("STATUS bit %0d (%s) is %0b, expected %0b; STATUS 0x%08h", bit_index, what, status[bit_index],
                           expected, status));
    endtask

    // STATUS.CORE_RESET follows rst_n through a synchronizer, so allow it time
    task automatic wait_core_reset_status(input logic expected);
        logic [31:0] status;

        for (int attempt = 0; attempt < 50; attempt++) begin
            read_status(status);
            if (status[STATUS_CORE_RESET] === expected)
                return;
        end
        fail($sformatf("STATUS.CORE_RESET stayed %0b for 50 reads", status[STATUS_CORE_RESET]));
    endtask

    // Writes and publishes a set, and checks that exactly this set is active
    task automatic commit_settings(input int width, input int height, input int range_value, input int focal);
        logic [31:0] size;
        logic [31:0] status;

        size = (32'(height) << 16) | 32'(width);
        u_ahb.clear();
        u_ahb.add_write(ADDR_FRAME_SIZE, size, 3'd2);
        u_ahb.add_write(ADDR_RANGE, 32'(range_value), 3'd2);
        u_ahb.add_write(ADDR_FOCAL_BASELINE, 32'(focal), 3'd2);
        u_ahb.add_write(ADDR_COMMIT, 32'h1, 3'd2);
        u_ahb.add_read(ADDR_ACTIVE_FRAME_SIZE);
        u_ahb.add_read(ADDR_ACTIVE_RANGE);
        u_ahb.add_read(ADDR_ACTIVE_FOCAL_BASELINE);
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.run(1'b0);
        if (u_ahb.aborted) begin
            fail("settings commit cut short by hresetn");
            return;
        end
        expect_equal("ACTIVE_FRAME_SIZE after commit", u_ahb.list_rdata[4], size);
        expect_equal("ACTIVE_RANGE after commit", u_ahb.list_rdata[5], 32'(range_value));
        expect_equal("ACTIVE_FOCAL_BASELINE after commit", u_ahb.list_rdata[6], 32'(focal));
        status = u_ahb.list_rdata[7];
        if (!status[STATUS_ACTIVE_VALID] || status[STATUS_CONFIG_ERROR])
            fail($sformatf("STATUS 0x%08h after a valid commit", status));
        active_valid = 1'b1;
        active_size  = size;
        active_range = 32'(range_value);
        active_focal = 32'(focal);
    endtask

    task automatic commit_frame_settings(input int frame);
        commit_settings(frame_width[frame], frame_height[frame], frame_range[frame], frame_focal[frame]);
    endtask

    function automatic bit frame_settings_active(input int frame);
        return active_valid && active_size == ((32'(frame_height[frame]) << 16) | 32'(frame_width[frame])) &&
               active_range == 32'(frame_range[frame]) && active_focal == 32'(frame_focal[frame]);
    endfunction

    task automatic wait_frame_count(input int ended);
        logic [31:0] count;

        for (int attempt = 0; attempt < 100; attempt++) begin
            ahb_read(ADDR_FRAME_COUNT, count);
            if (count == 32'(ended))
                return;
        end
        fail($sformatf("FRAME_COUNT 0x%08h, expected %0d frames ended and none early", count, ended));
    endtask

    task automatic check_frame_count(input int ended, input int early);
        logic [31:0] count;
        logic [31:0] status;

        ahb_read(ADDR_FRAME_COUNT, count);
        if (count[15:0] !== 16'(ended) || count[23:16] !== 8'(early) || count[31:24] !== 8'd0)
            fail($sformatf("FRAME_COUNT 0x%08h: expected %0d frames ended and %0d ended early", count, ended, early));
        read_status(status);
        if (status[STATUS_FRAME_ERROR] !== (early > 0))
            fail($sformatf("STATUS.FRAME_ERROR is %0b after %0d frames ended early", status[STATUS_FRAME_ERROR], early));
        if (status[STATUS_BUSY] !== 1'b0)
            fail("STATUS.BUSY set with no frame in progress");
    endtask

    // ------------------------------------------------------------------------
    // Status at a known time
    // ------------------------------------------------------------------------

    // Reads STATUS and FRAME_COUNT back to back, the first data phase
    // starting no earlier than not_before
    task automatic read_counts_after(input realtime not_before, output logic [31:0] status,
                                     output logic [31:0] count);
        @(posedge hclk);
        while ($realtime + hclk_period_ns < not_before)
            @(posedge hclk);
        #(DRIVE_DELAY_NS);
        u_ahb.clear();
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.add_read(ADDR_FRAME_COUNT);
        u_ahb.run(1'b1);
        status = u_ahb.list_rdata[0];
        count  = u_ahb.list_rdata[1];
    endtask

    // The core's counts, read STATUS_LATENCY_NS after the last change. BUSY
    // is not judged when busy is -1, for a frame that may start in that time.
    task automatic expect_counts_after(input realtime change_time, input int ended, input int early,
                                       input logic frame_error, input string what, input int busy = 0);
        logic [31:0] status;
        logic [31:0] count;

        read_counts_after(change_time + STATUS_LATENCY_NS, status, count);
        if (count !== {8'd0, 8'(early), 16'(ended)})
            fail($sformatf("%s: FRAME_COUNT 0x%08h, expected %0d frames ended and %0d early", what, count, ended, early));
        if ((busy >= 0 && status[STATUS_BUSY] !== 1'(busy)) || status[STATUS_CORE_RESET] !== 1'b0 ||
            status[STATUS_FRAME_ERROR] !== frame_error)
            fail($sformatf("%s: STATUS 0x%08h, expected %sCORE_RESET 0 and FRAME_ERROR %0b", what, status,
                           busy >= 0 ? $sformatf("BUSY %0d, ", busy) : "", frame_error));
    endtask

    // The ports and the bus have been quiet long enough for the core to sleep
    task automatic wait_asleep();
        while ($realtime - last_activity < SLEEP_WAIT_NS || u_ahb.busy)
            #100.0;
    endtask

    // ========================================================================
    // Streaming a case
    // ========================================================================

    task automatic feed_left();
        for (int i = 0; i < left_total; i++) begin
            int rank;

            rank = left_rank[i];
            if (rank >= frame_stop)
                break;
            if (rank >= 1 && rank < frame_total && (frame_pause[rank] || rank == frame_hold)) begin
                u_left.idle();
                left_parked = rank;
                while ((frame_pause[rank] && frame_release < rank) || rank == frame_hold)
                    @(posedge clk);
            end
            u_left.send(left_memory[i][19:0], left_memory[i][20], left_memory[i][21], i);
        end
        u_left.idle();
    endtask

    task automatic feed_right();
        for (int i = 0; i < right_total; i++) begin
            int rank;

            rank = right_rank[i];
            if (rank >= frame_stop)
                break;
            if (rank >= 1 && rank < frame_total && (frame_pause[rank] || rank == frame_hold)) begin
                u_right.idle();
                right_parked = rank;
                while ((frame_pause[rank] && frame_release < rank) || rank == frame_hold)
                    @(posedge clk);
            end
            u_right.send(right_memory[i][7:0], right_memory[i][20], right_memory[i][21], i);
        end
        u_right.idle();
    endtask

    // A changed set is published only once both streams wait at the frame's
    // start of frame and every output of the earlier frames has left
    task automatic publish_changes();
        for (int k = 1; k < frame_total && k < frame_stop; k++) begin
            if (frame_pause[k]) begin
                while (!(left_parked == k && right_parked == k && frames_started - case_frames_start == k &&
                         expected_frames.size() == 0))
                    @(posedge clk);
                commit_frame_settings(k);
                frame_release = k;
            end
        end
    endtask

    task automatic feed_case();
        frame_release     = 0;
        left_parked       = -1;
        right_parked      = -1;
        case_frames_start = frames_started;
        fork
            feed_left();
            feed_right();
            publish_changes();
        join
    endtask

    task automatic wait_outputs();
        while (expected_frames.size() != 0)
            @(posedge clk);
    endtask

    // Streams every frame of a loaded case, or those before frame_stop, and
    // waits for all of their output
    task automatic stream_case();
        int completed_before;
        int frames;

        completed_before = frames_completed;
        frames           = (frame_stop < frame_total) ? frame_stop : frame_total;
        if (!frame_settings_active(0))
            commit_frame_settings(0);
        feed_case();
        wait_outputs();
        if (frames_completed - completed_before != frames)
            fail($sformatf("case %s: %0d of %0d frames completed", case_name, frames_completed - completed_before,
                           frames));
    endtask

    // No output may follow once every frame has completed
    task automatic expect_quiet(input real length_ns);
        int beats;

        beats = output_beats;
        #(length_ns);
        if (output_beats != beats)
            fail("output beats after every frame had completed");
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic run_test(input string name);
        case (name)
            "workload":            test_workload();
            "backpressure":        test_backpressure();
            "single_frame":        test_single_frame();
            "frame_sizes":         test_frame_sizes();
            "stream_errors":       test_stream_errors();
            "core_reset":          test_core_reset();
            "handshake_resets":    test_handshake_resets();
            "fetch_resets":        test_fetch_resets();
            "ahb_after_reset":     test_ahb_after_reset();
            "min_resets":          test_min_resets();
            "config":              test_config();
            "winner_edges":        test_winner_edges();
            "error_wrap":          test_error_wrap();
            "error_first_capture": test_error_first_capture();
            "error_resets":        test_error_resets();
            "error_core_reset":    test_error_core_reset();
            default:               fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // +then names a second test, which follows in the same run from its own
    // start_up, so that a new test can join a run without another run
    initial begin
        string next_test;

        #1.0;
        $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.1f ns", test_name, seed, clk_period_ns,
                 hclk_period_ns);
        run_test(test_name);
        if ($value$plusargs("then=%s", next_test)) begin
            $display("then test %s at %0.1f ns", next_test, $realtime);
            run_test(next_test);
        end
        finish_run();
    end

    // ------------------------------------------------------------------------
    // workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
        realtime idle_start;
        realtime idle_end;
        real     rate;
        int      beats;
        int      accepted;

        start_up();
        load_case("workload");
        commit_frame_settings(0);
        pixels_accepted  = 0;
        first_pixel_time = -1.0;
        stream_case();

        accepted = pixels_accepted;
        if (accepted < 2 || last_output_time < 0.0) begin
            fail("the workload gave no throughput to measure");
            return;
        end
        rate = real'(accepted - 1) * 1000.0 / (last_pixel_time - first_pixel_time);
        $display("workload: %0d pixels accepted from %0.1f ns to %0.1f ns, last output at %0.1f ns", accepted,
                 first_pixel_time, last_pixel_time, last_output_time);
        $display("FIGURE mpixel_per_s %0.3f", rate);
        $display("FIGURE cycles %0d", int'((last_output_time - first_pixel_time) / clk_period_ns));
        $display("FIGURE load_start_ns %0.1f", first_pixel_time);
        $display("FIGURE load_end_ns %0.1f", last_output_time);

        #2000.0;
        check_frame_count(frame_total, 0);
        #1000.0;
        idle_start  = $realtime;
        beats       = output_beats;
        accepted    = pixels_accepted;
        idle_window = 1'b1;
        #(IDLE_WINDOW_NS);
        idle_window = 1'b0;
        idle_end    = $realtime;
        if (output_beats != beats || pixels_accepted != accepted)
            fail("transfers during the idle window");
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", idle_end);
        if (rate < 9.2)
            $display("note: %0.3f Mpixel/s is below the goal of 9.2", rate);
    endtask

    // ------------------------------------------------------------------------
    // backpressure
    // ------------------------------------------------------------------------

    // m_depth_tready stays low over the last beats of each frame for longer
    // than the sleep delay, and the beat on the port must stay offered
    task automatic hold_output_at_frame_ends();
        for (int k = 0; k < frame_total; k++) begin
            int beats_left;

            beats_left = (k == frame_total - 1) ? 1 : 3;
            while (!(expected_frames.size() != 0 && expected_frames[0] == k &&
                     output_position >= frame_width[k] * frame_height[k] - beats_left))
                @(posedge clk);
            u_sink.hold = 1'b1;
            repeat (OUTPUT_HOLD_CYCLES) @(posedge clk);
            if (m_depth_tvalid !== 1'b1)
                fail($sformatf("frame %0d: no beat offered after %0d cycles of m_depth_tready low with %0d beats to go",
                               k, OUTPUT_HOLD_CYCLES, frame_width[k] * frame_height[k] - output_position));
            u_sink.hold = 1'b0;
        end
    endtask

    task automatic test_backpressure();
        start_up();
        load_case("backpressure");
        u_left.gap_percent   = 30;
        u_left.gap_longest   = 7;
        u_right.gap_percent  = 45;
        u_right.gap_longest  = 11;
        u_sink.stall_percent   = 60;
        u_sink.burst_per_mille = 2;
        u_sink.burst_longest   = 4000;
        fork
            stream_case();
            hold_output_at_frame_ends();
        join
        u_sink.stall_percent   = 0;
        u_sink.burst_per_mille = 0;
        expect_quiet(5000.0);
        check_frame_count(frame_total, expected_early);
    endtask

    // ------------------------------------------------------------------------
    // single_frame
    // ------------------------------------------------------------------------

    // Offers one transfer that starts no frame and returns the cycles from
    // the first edge that samples it to its handshake
    task automatic offer_plain(input bit left, output int cycles);
        realtime offered;
        realtime taken;

        if (left) begin
            u_left.send(20'h0_0000, 1'b0, 1'b0, -1);
            u_left.idle();
            offered = u_left.offer_time;
            taken   = u_left.handshake_time;
        end else begin
            u_right.send(8'h00, 1'b0, 1'b0, -1);
            u_right.idle();
            offered = u_right.offer_time;
            taken   = u_right.handshake_time;
        end
        cycles = int'((taken - offered + DRIVE_DELAY_NS) / clk_period_ns) - 1;
    endtask

    // A transfer offered to a sleeping core waits two cycles longer than one
    // offered while the core runs through its quiet cycles after a transfer
    task automatic offer_while_asleep(input bit left);
        int    asleep_cycles;
        int    awake_cycles;
        string port;

        port = left ? "left" : "right";
        wait_asleep();
        offer_plain(left, asleep_cycles);
        repeat (QUIET_OFFER_CYCLES) @(posedge clk);
        offer_plain(left, awake_cycles);
        $display("single_frame: %s transfer taken %0d cycles after the first edge that sampled it while asleep, %0d while awake",
                 port, asleep_cycles, awake_cycles);
        if (asleep_cycles != WAKE_TAKE_CYCLES)
            fail($sformatf("%s transfer offered while asleep taken after %0d cycles, expected %0d", port,
                           asleep_cycles, WAKE_TAKE_CYCLES));
        if (awake_cycles != WAKE_TAKE_CYCLES - 2)
            fail($sformatf("%s transfer sampled %0d edges after the previous handshake taken after %0d cycles, expected %0d while the core still runs",
                           port, QUIET_OFFER_CYCLES + 2, awake_cycles, WAKE_TAKE_CYCLES - 2));
    endtask

    // One stream offers its start of frame offset cycles after the last
    // output beat and the other lag cycles later. Every beat of the frame
    // must be taken once.
    task automatic staggered_frame(input bit left_first, input int offset, input int lag);
        int    left_before;
        int    right_before;
        int    completed_before;
        string first;

        first = "right";
        if (left_first)
            first = "left";

        left_before       = u_left.transfers;
        right_before      = u_right.transfers;
        completed_before  = frames_completed;
        frame_release     = 0;
        left_parked       = -1;
        right_parked      = -1;
        case_frames_start = frames_started;

        // The source drives at the edge after the call, and the next edge
        // samples it
        while ($realtime < last_output_time + (real'(offset) - 2.5) * clk_period_ns)
            @(posedge clk);
        fork
            begin
                if (!left_first)
                    repeat (lag) @(posedge clk);
                feed_left();
            end
            begin
                if (left_first)
                    repeat (lag) @(posedge clk);
                feed_right();
            end
        join
        wait_outputs();

        if (u_left.transfers - left_before != left_total || u_right.transfers - right_before != right_total)
            fail($sformatf("start %0d cycles after the last output, %s first by %0d: %0d left and %0d right transfers taken, expected %0d and %0d",
                           offset, first, lag, u_left.transfers - left_before, u_right.transfers - right_before,
                           left_total, right_total));
        if (frames_completed - completed_before != 1)
            fail($sformatf("start %0d cycles after the last output, %s first by %0d: %0d frames completed", offset,
                           first, lag, frames_completed - completed_before));
    endtask

    task automatic test_single_frame();
        int ended;

        start_up();
        load_case("single_frame");
        stream_case();
        expect_quiet(20_000.0);
        check_frame_count(frame_total, 0);
        ended = frame_total;

        // Wake by a transfer outside a frame
        offer_while_asleep(1'b1);
        offer_while_asleep(1'b0);

        // Starts of frame around the edge where the core falls asleep
        load_case("smallest");
        stream_case();
        ended = ended + 1;
        for (int offset = SLEEP_EDGE_FIRST; offset <= SLEEP_EDGE_LAST; offset++) begin
            staggered_frame(1'b1, offset, 1 + offset % 3);
            staggered_frame(1'b0, offset, 1 + (offset + 1) % 3);
            ended = ended + 2;
        end
        expect_quiet(5000.0);
        check_frame_count(ended, 0);
    endtask

    // ------------------------------------------------------------------------
    // winner_edges
    // ------------------------------------------------------------------------

    // BUSY rises before the start of frame is taken
    task automatic expect_busy_in_frame(input int started, input int ended);
        logic [31:0] status;
        logic [31:0] count;

        while (frames_started == started)
            @(posedge clk);
        read_counts_after(tuser_take_time + STATUS_LATENCY_NS, status, count);
        if (status[STATUS_BUSY] !== 1'b1 || count !== 32'(ended))
            fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h during a frame, expected BUSY and %0d frames ended",
                           status, count, ended));
    endtask

    // coarse_depth sets two phases in each block so that a coarse depth one
    // above or one below the model's changes a wrap count
    task automatic test_winner_edges();
        int ended;

        start_up();
        load_case("winner_edges");
        stream_case();
        ended = frame_total;
        expect_counts_after(last_output_time, ended, 0, 1'b0, "after the last frame of winner_edges");

        // The next set is committed while the core sleeps, and its first
        // frame must fetch it
        wait_asleep();
        expect_counts_after($realtime, ended, 0, 1'b0, "read while the core sleeps");
        load_case("coarse_depth");
        commit_frame_settings(0);
        wait_asleep();
        fork
            stream_case();
            expect_busy_in_frame(frames_started, ended);
        join
        ended = ended + frame_total;
        expect_counts_after(last_output_time, ended, 0, 1'b0, "after the last frame of coarse_depth");
        expect_quiet(5000.0);
        check_frame_count(ended, 0);
    endtask

    // ------------------------------------------------------------------------
    // stream_errors
    // ------------------------------------------------------------------------

    // A set and a clear of FRAME_ERROR in one hclk cycle leave the bit set.
    // The set comes from the status crossing at a time the ports do not
    // show, so W1C writes alternate with reads of STATUS until the early
    // count arrives. A set at the end of a W1C cycle shows in the read after
    // it, which happens in about half of the trials and never if the clear
    // wins. A set at any other edge is cleared unseen by the next W1C.
    task automatic race_frame_error(input int frame, input int early_target, output bit valid, output bit seen);
        logic [31:0] count;

        valid = 1'b0;
        seen  = 1'b0;
        while (frames_started - case_frames_start <= frame)
            @(posedge clk);

        ahb_read(ADDR_FRAME_COUNT, count);
        if (int'(count[23:16]) >= early_target)
            return;
        for (int list = 0; list < 400; list++) begin
            u_ahb.clear();
            for (int j = 0; j < 10; j++) begin
                u_ahb.add_write(ADDR_STATUS, 32'h0000_0100, 3'd2);
                u_ahb.add_read(ADDR_STATUS);
            end
            u_ahb.add_read(ADDR_FRAME_COUNT);
            u_ahb.run(1'b0);
            for (int j = 0; j < 10; j++)
                if (u_ahb.list_rdata[2*j+1][STATUS_FRAME_ERROR])
                    seen = 1'b1;
            if (int'(u_ahb.list_rdata[20][23:16]) >= early_target) begin
                valid = 1'b1;
                return;
            end
        end
    endtask

    task automatic race_frame_errors(input int early_base, inout int trials, inout int seen_count);
        int early_target;

        early_target = early_base;
        for (int k = 0; k < frame_total; k++) begin
            bit valid;
            bit seen;

            if (error_left_beat[k] < 0)
                continue;
            early_target = early_target + 1;
            race_frame_error(k, early_target, valid, seen);
            trials     = trials + (valid ? 1 : 0);
            seen_count = seen_count + ((valid && seen) ? 1 : 0);
        end
    endtask

    // hresetn at its minimum length while the core sleeps. The core's counts
    // come back within the status latency, as the reference for FRAME_ERROR.
    task automatic bus_reset_while_asleep(input int ended, input int early, input string what);
        realtime released;

        wait_asleep();
        $display("stream_errors: hresetn while asleep %s at %0.1f ns", what, $realtime);
        pulse_bus_reset(HRESETN_MIN_NS);
        released = $realtime;
        expect_counts_after(released, ended, early, 1'b0, {"hresetn while asleep ", what});
        recover_bus_reset();
        commit_frame_settings(0);
    endtask

    task automatic test_stream_errors();
        logic [31:0] status;
        int          trials;
        int          seen_count;

        start_up();
        load_case("stream_errors");
        if (expected_early == 0)
            fail("case stream_errors holds no frame that ends early");
        u_left.gap_percent   = 15;
        u_left.gap_longest   = 6;
        u_right.gap_percent  = 15;
        u_right.gap_longest  = 6;
        u_sink.stall_percent = 20;

        // W1C trials over two passes, and a third pass without W1C writes
        // after which FRAME_ERROR must be set
        trials     = 0;
        seen_count = 0;
        for (int pass = 0; pass < 2; pass++) begin
            fork
                stream_case();
                race_frame_errors(pass * expected_early, trials, seen_count);
            join
        end
        ahb_write(ADDR_STATUS, 32'h0000_0100);
        check_status_bit(STATUS_FRAME_ERROR, 1'b0, "FRAME_ERROR cleared before the third pass");
        bus_reset_while_asleep(2 * frame_total, 2 * expected_early, "after frame 8, which ended normally");

        // The third pass stops before frame 4 for another hresetn, after
        // frame 3, which ends early by its own misplaced TLAST. Frames 1 and
        // 4 are the first early ends after each hresetn. It ends after frame
        // 4, since frames 5 to 8 would only repeat the first two passes.
        frame_hold = 4;
        frame_stop = 5;
        fork
            stream_case();
            begin
                int completed_before;

                completed_before = frames_completed;
                while (frames_completed - completed_before < 2)
                    @(posedge clk);
                expect_counts_after(last_output_time, 2 * frame_total + 2, 2 * expected_early + 1, 1'b1,
                                    "early end of frame 1 after hresetn", -1);
                while (!(left_parked == 4 && right_parked == 4 && expected_frames.size() == 0))
                    @(posedge clk);
                bus_reset_while_asleep(2 * frame_total + 4, 2 * expected_early + 3, "after frame 3, which ended early");
                completed_before = frames_completed;
                frame_hold       = -1;
                while (frames_completed == completed_before)
                    @(posedge clk);
                expect_counts_after(last_output_time, 2 * frame_total + 5, 2 * expected_early + 4, 1'b1,
                                    "early end of frame 4 after hresetn", -1);
            end
        join
        frame_stop = MAX_FRAMES;
        $display("stream_errors: FRAME_ERROR seen set between W1C writes in %0d of %0d trials", seen_count, trials);
        if (trials < 8)
            fail($sformatf("the early count arrived during W1C writes in only %0d trials", trials));
        else if (seen_count == 0)
            fail("FRAME_ERROR never seen set between W1C writes, as if a clear in its set cycle wins");
        expect_quiet(5000.0);
        check_frame_count(2 * frame_total + 5, 2 * expected_early + 4);

        ahb_write(ADDR_STATUS, 32'h0000_0000);
        check_status_bit(STATUS_FRAME_ERROR, 1'b1, "FRAME_ERROR after writing 0");
        ahb_write(ADDR_STATUS, 32'h0000_0100);
        read_status(status);
        if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CONFIG_ERROR] !== 1'b0)
            fail($sformatf("STATUS 0x%08h after clearing FRAME_ERROR", status));

        // The count is unchanged, so the cleared bit must stay clear
        #5000.0;
        check_status_bit(STATUS_FRAME_ERROR, 1'b0, "FRAME_ERROR after the count settled");
    endtask

    // ------------------------------------------------------------------------
    // frame_sizes
    // ------------------------------------------------------------------------

    task automatic reject_size(input int width, input int height);
        logic [31:0] size;
        logic [31:0] status;

        size = (32'(height) << 16) | 32'(width);
        u_ahb.clear();
        u_ahb.add_write(ADDR_FRAME_SIZE, size, 3'd2);
        u_ahb.add_write(ADDR_RANGE, 32'h0000_1234, 3'd2);
        u_ahb.add_write(ADDR_FOCAL_BASELINE, 32'h0054_3210, 3'd2);
        u_ahb.add_write(ADDR_COMMIT, 32'h1, 3'd2);
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.add_read(ADDR_ACTIVE_FRAME_SIZE);
        u_ahb.add_read(ADDR_ACTIVE_RANGE);
        u_ahb.add_read(ADDR_ACTIVE_FOCAL_BASELINE);
        u_ahb.run(1'b0);
        status = u_ahb.list_rdata[4];
        if (status[STATUS_CONFIG_ERROR] !== 1'b1 || status[STATUS_ACTIVE_VALID] !== 1'b1)
            fail($sformatf("commit of %0dx%0d: STATUS 0x%08h, expected CONFIG_ERROR and ACTIVE_VALID", width, height, status));
        expect_equal($sformatf("ACTIVE_FRAME_SIZE after rejecting %0dx%0d", width, height), u_ahb.list_rdata[5], active_size);
        expect_equal($sformatf("ACTIVE_RANGE after rejecting %0dx%0d", width, height), u_ahb.list_rdata[6], active_range);
        expect_equal($sformatf("ACTIVE_FOCAL_BASELINE after rejecting %0dx%0d", width, height), u_ahb.list_rdata[7], active_focal);

        ahb_write(ADDR_STATUS, 32'h0000_0200);
        check_status_bit(STATUS_CONFIG_ERROR, 1'b0, "CONFIG_ERROR after its W1C");
    endtask

    task automatic test_frame_sizes();
        int ended;

        start_up();
        load_case("smallest");
        stream_case();
        ended = frame_total;

        load_case("width_change");
        stream_case();
        ended = ended + frame_total;

        reject_size(60, 8);
        reject_size(644, 8);
        reject_size(64, 4);
        reject_size(66, 8);
        reject_size(64, 10);
        reject_size(64, 484);
        reject_size(0, 0);
        reject_size(1020, 8);
        commit_settings(640, 480, 16383, 24'hFF_FFFF);
        commit_settings(64, 8, 1, 1);

        load_case("smallest");
        stream_case();
        ended = ended + frame_total;
        expect_quiet(5000.0);
        check_frame_count(ended, 0);
    endtask

    // ------------------------------------------------------------------------
    // core_reset
    // ------------------------------------------------------------------------

    task automatic core_reset_mid_frame(input int frame, input int beat);
        int first;

        first = tuser_beat_of(frame);
        while (!(frames_started - case_frames_start == frame + 1 && u_left.tag - first >= beat))
            @(posedge clk);
        #(real'(random_range(5, 70)) / 10.0);
        $display("core reset at %0.1f ns in frame %0d, left beat %0d offered, %0d beats of the frame out",
                 $realtime, frame, u_left.tag - first, output_position);
        pulse_core_reset(RST_N_MIN_NS);
    endtask

    // Both streams wait at the next frame's start while the core resets
    task automatic core_reset_after_input(input int frame, input real delay_ns);
        while (!(left_parked == frame + 1 && right_parked == frame + 1))
            @(posedge clk);
        #(delay_ns);
        $display("core reset at %0.1f ns after the input of frame %0d, %0d beats of the frame out",
                 $realtime, frame, output_position);
        pulse_core_reset(RST_N_MIN_NS);
        #(real'(random_range(0, 2000)));
        frame_hold = -1;
    endtask

    function automatic int tuser_beat_of(input int frame);
        for (int i = 0; i < left_total; i++)
            if (left_rank[i] == frame)
                return i;
        return 0;
    endfunction

    task automatic test_core_reset();
        int completed_before;

        start_up();
        load_case("workload");
        commit_frame_settings(0);
        u_left.gap_percent  = 20;
        u_left.gap_longest  = 9;
        u_right.gap_percent = 5;
        u_right.gap_longest = 3;
        completed_before    = frames_completed;
        frame_hold          = 2;

        // Mid-frame with output under way, then once frame 1 has all its
        // input and its last rows are still inside
        fork
            feed_case();
            begin
                core_reset_mid_frame(0, 2000);
                core_reset_after_input(1, real'(random_range(500, 3000)));
            end
        join
        wait_outputs();
        if (frames_completed - completed_before != 1)
            fail($sformatf("%0d frames completed after the core resets, expected 1 (frame 2)",
                           frames_completed - completed_before));
        expect_quiet(5000.0);

        // Resets at the minimum length while the core sleeps and while it
        // wakes for a start of frame, alone and with hresetn
        load_case("smallest");
        commit_frame_settings(0);
        u_left.gap_percent  = 0;
        u_right.gap_percent = 0;
        reset_while_asleep(1'b0);
        reset_while_asleep(1'b1);
        for (int cycles = 0; cycles < 4; cycles++)
            reset_while_waking(1'b0, cycles);
        reset_while_waking(1'b1, 1);
        expect_quiet(5000.0);
    endtask

    task automatic pulse_resets(input bit with_bus);
        if (with_bus) begin
            fork
                pulse_core_reset(RST_N_MIN_NS);
                pulse_bus_reset(HRESETN_MIN_NS);
            join
        end else begin
            pulse_core_reset(RST_N_MIN_NS);
        end
    endtask

    // The core reset clears both counts, so the next frame is the first
    task automatic frame_after_reset(input string what);
        int completed_before;

        completed_before = frames_completed;
        stream_case();
        if (frames_completed - completed_before != 1)
            fail($sformatf("%s: %0d frames completed", what, frames_completed - completed_before));
        expect_counts_after(last_output_time, 1, 0, 1'b0, what);
    endtask

    task automatic reset_while_asleep(input bit with_bus);
        string what;

        what = "rst_n while asleep";
        if (with_bus)
            what = "rst_n and hresetn while asleep";
        wait_asleep();
        $display("core_reset: %s at %0.1f ns", what, $realtime);
        pulse_resets(with_bus);
        if (with_bus)
            recover_bus_reset();
        wait_core_reset_status(1'b0);
        frame_after_reset(what);
    endtask

    // The reset falls a given number of edges after the sleeping core first
    // samples the start of frame on both ports
    task automatic reset_while_waking(input bit with_bus, input int cycles);
        string what;
        int    completed_before;

        what = $sformatf("rst_n %0d cycles into waking", cycles);
        if (with_bus)
            what = $sformatf("rst_n and hresetn %0d cycles into waking", cycles);
        wait_asleep();
        completed_before = frames_completed;
        fork
            feed_case();
            begin
                while (!(s_left_tvalid && s_right_tvalid))
                    #0.5;
                @(posedge clk);
                repeat (cycles) @(posedge clk);
                #(real'(random_range(5, 75)) / 10.0);
                $display("core_reset: %s at %0.1f ns", what, $realtime);
                pulse_resets(with_bus);
                if (with_bus) begin
                    recover_bus_reset();
                    commit_frame_settings(0);
                end
            end
        join
        wait_outputs();
        if (frames_completed - completed_before != 1)
            fail($sformatf("%s: %0d frames completed", what, frames_completed - completed_before));
        $display("core_reset: %s, start of frame taken on edge %0d after rst_n rose", what, start_edges);
        if (start_edges < RESET_START_EDGES)
            fail($sformatf("%s: start of frame taken on edge %0d after rst_n rose, before the settings fetch can end (edge %0d)",
                           what, start_edges, RESET_START_EDGES));
        expect_counts_after(last_output_time, 1, 0, 1'b0, what);
    endtask

    // ------------------------------------------------------------------------
    // handshake_resets
    // ------------------------------------------------------------------------

    // After hresetn the staging registers hold 0 and no set is published
    task automatic recover_bus_reset();
        logic [31:0] status;

        expect_register(ADDR_RANGE, 32'h0, "RANGE written while hresetn was low");
        read_status(status);
        if (status[STATUS_ACTIVE_VALID] !== 1'b0 || status[STATUS_CONFIG_ERROR] !== 1'b0)
            fail($sformatf("STATUS 0x%08h after hresetn", status));
        active_valid = 1'b0;
    endtask

    task automatic bus_reset_with_write(input real length_ns);
        fork
            pulse_bus_reset(length_ns);
            u_ahb.offer_write(ADDR_RANGE, 32'h0000_2BCD, 1'b1, 2'b10, 1'b1);
        join
    endtask

    // Sends one frame of the loaded case, with a reset offset_ns after both
    // start of frame transfers are offered, and resends it until one frame
    // completes after the reset
    task automatic frame_with_reset(input bit bus_reset, input real offset_ns);
        int completed_before;
        int attempts;

        completed_before = frames_completed;
        fork
            feed_case();
            begin
                while (!(s_left_tvalid && s_right_tvalid))
                    #0.5;
                #(offset_ns);
                if (bus_reset) begin
                    bus_reset_with_write(HRESETN_MIN_NS);
                    recover_bus_reset();
                    commit_frame_settings(0);
                end else begin
                    pulse_core_reset(RST_N_MIN_NS);
                end
            end
        join
        wait_outputs();

        attempts = 0;
        while (frames_completed == completed_before && attempts < 2) begin
            feed_case();
            wait_outputs();
            attempts++;
        end
        if (frames_completed == completed_before)
            fail($sformatf("no frame completed after a %s reset at offset %0.2f ns", bus_reset ? "bus" : "core", offset_ns));

        // hresetn leaves the core alone, so the status crossing must resume
        // with the core's whole count
        if (bus_reset)
            wait_frame_count(frames_completed);
    endtask

    task automatic test_handshake_resets();
        real window_ns;
        real step_ns;
        int  offsets;

        start_up();
        load_case("smallest");
        commit_frame_settings(0);

        // The fetch runs from the offer of both start of frame transfers to
        // their acceptance, and its return to zero takes a few more hclk cycles
        feed_case();
        wait_outputs();
        window_ns = (tuser_take_time - tuser_offer_time) + 10.0 * hclk_period_ns;
        step_ns   = 0.9 * clk_period_ns;
        offsets   = int'(window_ns / step_ns) + 1;
        $display("handshake_resets: start of frame taken %0.1f ns after its offer, %0d offsets of %0.2f ns each",
                 tuser_take_time - tuser_offer_time, offsets, step_ns);

        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < offsets; k++) begin
                #(real'(random_range(0, 4000)) / 100.0);
                frame_with_reset(pass == 0, real'(k) * step_ns);
            end
            $display("handshake_resets: %s sweep done, %0d output beats so far", pass == 0 ? "hresetn" : "rst_n",
                     output_beats);
        end
    endtask

    // ------------------------------------------------------------------------
    // fetch_resets
    // ------------------------------------------------------------------------

    // Writes a set into staging without publishing it
    task automatic stage_settings(input int width, input int height, input int range_value, input int focal);
        u_ahb.clear();
        u_ahb.add_write(ADDR_FRAME_SIZE, (32'(height) << 16) | 32'(width), 3'd2);
        u_ahb.add_write(ADDR_RANGE, 32'(range_value), 3'd2);
        u_ahb.add_write(ADDR_FOCAL_BASELINE, 32'(focal), 3'd2);
        u_ahb.run(1'b0);
    endtask

    // The core fetches a decoy set for the offered frame. offset_ns after
    // both start of frame transfers are offered, rst_n pulses, and the
    // frame's own set is published within 16 clk cycles of the release, so
    // before the core can raise its next request. The frame must run with
    // its own set, whatever snapshot the crossing loaded around the reset.
    task automatic frame_with_fetch_reset(input real offset_ns, input int decoy_range);
        int completed_before;
        int attempts;

        commit_settings(frame_width[0], frame_height[0], decoy_range, frame_focal[0]);
        stage_settings(frame_width[0], frame_height[0], frame_range[0], frame_focal[0]);

        completed_before = frames_completed;
        fork
            feed_case();
            begin
                while (!(s_left_tvalid && s_right_tvalid))
                    #0.5;
                #(offset_ns);
                pulse_core_reset(RST_N_MIN_NS);
                #(hclk_period_ns / 2.0);
                ahb_write(ADDR_COMMIT, 32'h1);
                active_range = 32'(frame_range[0]);
            end
        join
        wait_outputs();

        attempts = 0;
        while (frames_completed == completed_before && attempts < 2) begin
            feed_case();
            wait_outputs();
            attempts++;
        end
        if (frames_completed == completed_before)
            fail($sformatf("no frame completed after a commit and core reset at offset %0.2f ns", offset_ns));
    endtask

    // ahb_registers can take the request at the hclk edge just before rst_n
    // falls and raise its acknowledge two hclk edges later. With an hclk
    // period above 29.8 ns and a minimum rst_n that rises just before a clk
    // edge, that acknowledge can rise between the core's samples at the
    // third and fourth clk edges after the release. The core would then
    // raise its first request on the low sample and capture the snapshot
    // loaded before the reset on the high one, if the request's low time did
    // not hold it back. rise_edge counts clk edges from the first that
    // samples the offer to the first after rst_n rises, and each frame covers
    // a request that rises on one of the edges rise_edge - 10 to rise_edge - 7.
    task automatic frame_with_late_acknowledge(input int rise_edge, input int decoy_range);
        real     window_ns;
        realtime sample_time;
        realtime rise_edge_time;
        realtime edge_time;
        realtime fall_time;
        realtime rise_time;
        int      completed_before;

        window_ns = 2.0 * hclk_period_ns - 4.0 * clk_period_ns - RST_N_MIN_NS - RESET_AFTER_EDGE_NS;
        if (window_ns < 1.0) begin
            fail($sformatf("fetch_resets: an hclk period of %0.1f ns leaves no time for a late acknowledge", hclk_period_ns));
            return;
        end

        commit_settings(frame_width[0], frame_height[0], decoy_range, frame_focal[0]);
        stage_settings(frame_width[0], frame_height[0], frame_range[0], frame_focal[0]);
        wait_asleep();

        // Offer edge, with rst_n rising in the middle of the window
        do begin
            @(posedge clk);
            sample_time    = $realtime + 2.0 * clk_period_ns;
            rise_edge_time = sample_time + real'(rise_edge) * clk_period_ns;
            edge_time      = hclk_edge_time;
            while (rise_edge_time - (edge_time + RESET_AFTER_EDGE_NS + RST_N_MIN_NS) > 0.5 * window_ns + 0.4)
                edge_time = edge_time + hclk_period_ns;
        end while (rise_edge_time - (edge_time + RESET_AFTER_EDGE_NS + RST_N_MIN_NS) < 0.5 * window_ns - 0.4);
        #(DRIVE_DELAY_NS);

        completed_before = frames_completed;
        fork
            feed_case();
            begin
                #(edge_time + RESET_AFTER_EDGE_NS - $realtime);
                fall_time = $realtime;
                if (!close_to(u_left.offer_time, sample_time - clk_period_ns + DRIVE_DELAY_NS) ||
                    !close_to(u_right.offer_time, sample_time - clk_period_ns + DRIVE_DELAY_NS) ||
                    !close_to(hclk_edge_time, edge_time))
                    fail($sformatf("fetch_resets: offers at %0.3f and %0.3f ns and hclk edge at %0.3f ns, planned at %0.3f and %0.3f ns",
                                   u_left.offer_time, u_right.offer_time, hclk_edge_time,
                                   sample_time - clk_period_ns + DRIVE_DELAY_NS, edge_time));
                $display("fetch_resets: rst_n falls at %0.2f ns, %0.2f ns after an hclk edge, and rises %0.2f ns before clk edge %0d of the offer",
                         fall_time, RESET_AFTER_EDGE_NS, rise_edge_time - fall_time - RST_N_MIN_NS, rise_edge);
                pulse_core_reset(RST_N_MIN_NS);
                rise_time = $realtime;
                @(posedge clk);
                if (!close_to($realtime, rise_edge_time))
                    fail($sformatf("fetch_resets: first clk edge after rst_n rose at %0.3f ns, planned at %0.3f ns", $realtime,
                                   rise_edge_time));
                #(rise_time + hclk_period_ns / 2.0 - $realtime);
                ahb_write(ADDR_COMMIT, 32'h1);
                active_range = 32'(frame_range[0]);
            end
        join
        wait_outputs();

        if (frames_completed - completed_before != 1)
            fail($sformatf("fetch_resets: %0d frames completed after rst_n fell at %0.2f ns", frames_completed - completed_before,
                           fall_time));
    endtask

    // With hclk near the slowest period that the crossing allows (31.2 ns),
    // the acknowledge of a handshake that rst_n cut short can still rise
    // when the core asks again, which the request's low time after a reset
    // has to cover
    task automatic test_fetch_resets();
        real window_ns;
        real step_ns;
        int  offsets;
        int  decoy_range;

        start_up();
        load_case("smallest");
        commit_frame_settings(0);
        feed_case();
        wait_outputs();

        decoy_range = (frame_range[0] + 1000) % 16384;
        window_ns   = tuser_take_time - tuser_offer_time;
        step_ns     = 0.9 * clk_period_ns;
        offsets     = int'(window_ns / step_ns) + 1;
        $display("fetch_resets: hclk period %0.1f ns, start of frame taken %0.1f ns after its offer, %0d offsets of %0.2f ns each",
                 hclk_period_ns, tuser_take_time - tuser_offer_time, offsets, step_ns);
        for (int k = 0; k < offsets; k++) begin
            #(real'(random_range(0, 4000)) / 100.0);
            frame_with_fetch_reset(real'(k) * step_ns, decoy_range);
        end

        // Late acknowledge, for requests in the first twelve cycles after the offer
        for (int rise_edge = 10; rise_edge <= 18; rise_edge += 4)
            frame_with_late_acknowledge(rise_edge, decoy_range);
        expect_quiet(5000.0);
    endtask

    // ------------------------------------------------------------------------
    // ahb_after_reset
    // ------------------------------------------------------------------------

    task automatic bus_reset_then_commit();
        logic [31:0] size;

        size = (32'(frame_height[0]) << 16) | 32'(frame_width[0]);
        #(real'(random_range(100, 4000)) / 100.0);
        hresetn = 1'b0;
        #(HRESETN_MIN_NS);
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
        u_ahb.clear();
        u_ahb.add_write(ADDR_FRAME_SIZE, size, 3'd2);
        u_ahb.add_write(ADDR_RANGE, 32'(frame_range[0]), 3'd2);
        u_ahb.add_write(ADDR_FOCAL_BASELINE, 32'(frame_focal[0]), 3'd2);
        u_ahb.add_write(ADDR_COMMIT, 32'h1, 3'd2);
        u_ahb.add_read(ADDR_ACTIVE_FRAME_SIZE);
        u_ahb.add_read(ADDR_ACTIVE_RANGE);
        u_ahb.add_read(ADDR_ACTIVE_FOCAL_BASELINE);
        u_ahb.run(1'b1);
        expect_equal("ACTIVE_FRAME_SIZE committed from the first cycle", u_ahb.list_rdata[4], size);
        expect_equal("ACTIVE_RANGE committed from the first cycle", u_ahb.list_rdata[5], 32'(frame_range[0]));
        expect_equal("ACTIVE_FOCAL_BASELINE committed from the first cycle", u_ahb.list_rdata[6], 32'(frame_focal[0]));
        active_valid = 1'b1;
        active_size  = size;
        active_range = 32'(frame_range[0]);
        active_focal = 32'(frame_focal[0]);
    endtask

    task automatic test_ahb_after_reset();
        logic [31:0] status;
        int          completed_before;
        int          transfers_before;

        start_up();
        load_case("smallest");
        commit_frame_settings(0);

        // Write and read back from the first hclk cycle after hresetn
        for (int trial = 0; trial < 4; trial++) begin
            #(real'(random_range(100, 4000)) / 100.0);
            fork
                begin
                    hresetn = 1'b0;
                    #(HRESETN_MIN_NS);
                end
                u_ahb.offer_write(ADDR_FOCAL_BASELINE, 32'h00AB_CDEF, 1'b1, 2'b10);
            join
            @(posedge hclk);
            #(DRIVE_DELAY_NS);
            hresetn = 1'b1;
            u_ahb.clear();
            u_ahb.add_write(ADDR_FRAME_SIZE, 32'h0008_0040 + 32'(trial * 4), 3'd2);
            u_ahb.add_read(ADDR_FRAME_SIZE);
            u_ahb.add_read(ADDR_FOCAL_BASELINE);
            u_ahb.add_read(ADDR_STATUS);
            u_ahb.run(1'b1);
            expect_equal("FRAME_SIZE written in the first cycle after hresetn", u_ahb.list_rdata[1],
                         32'h0008_0040 + 32'(trial * 4));
            expect_equal("FOCAL_BASELINE written while hresetn was low", u_ahb.list_rdata[2], 32'h0);
            status = u_ahb.list_rdata[3];
            if (status[STATUS_ACTIVE_VALID] !== 1'b0)
                fail("ACTIVE_VALID set after hresetn");
            active_valid = 1'b0;
        end

        // No frame starts after hresetn until a set is committed again, and
        // a whole set can be published from the first cycle after hresetn
        completed_before = frames_completed;
        transfers_before = u_left.transfers + u_right.transfers;
        fork
            feed_case();
            begin
                #20_000.0;
                if (u_left.transfers + u_right.transfers != transfers_before)
                    fail("a frame started after hresetn with no set committed");
                bus_reset_then_commit();
            end
        join
        wait_outputs();
        if (frames_completed - completed_before != 1)
            fail("the frame offered after hresetn did not complete once committed");

        // The port serves while the core is in reset, and from the first
        // hclk cycle after rst_n rises
        for (int trial = 0; trial < 4; trial++) begin
            #(real'(random_range(100, 4000)) / 100.0);
            rst_n = 1'b0;
            if (trial == 0) begin
                wait_core_reset_status(1'b1);
                expect_register(ADDR_ID, ID_VALUE, "ID while the core is in reset");
                ahb_write(ADDR_RANGE, 32'h0000_0777);
                expect_register(ADDR_RANGE, 32'h0000_0777, "RANGE written while the core is in reset");
                #(RST_N_MIN_NS);
            end else begin
                #(RST_N_MIN_NS + real'(random_range(0, 2000)) / 100.0);
            end
            rst_n = 1'b1;
            @(posedge hclk);
            #(DRIVE_DELAY_NS);
            u_ahb.clear();
            u_ahb.add_write(ADDR_RANGE, 32'h0000_1000 + 32'(trial), 3'd2);
            u_ahb.add_read(ADDR_RANGE);
            u_ahb.add_read(ADDR_ACTIVE_RANGE);
            u_ahb.run(1'b1);
            expect_equal("RANGE written in the first cycle after rst_n", u_ahb.list_rdata[1], 32'h0000_1000 + 32'(trial));
            expect_equal("ACTIVE_RANGE across a core reset", u_ahb.list_rdata[2], active_range);
        end
        wait_core_reset_status(1'b0);

        // The published set survives a core reset
        stream_case();
        expect_quiet(5000.0);
    endtask

    // ------------------------------------------------------------------------
    // min_resets
    // ------------------------------------------------------------------------

    // Random register traffic. A commit goes out only when it would be
    // rejected or would publish the case's own set, so every frame that the
    // core starts still has known output.
    task automatic random_bus_traffic();
        random_bus_running = 1'b1;
        while (!random_bus_stop) begin
            int          choice;
            logic [31:0] data;
            logic [31:0] own_size;

            choice   = random_range(0, 9);
            data     = random_next();
            own_size = (32'(frame_height[0]) << 16) | 32'(frame_width[0]);
            u_ahb.clear();
            case (choice)
                0: begin
                    u_ahb.add_write(ADDR_FRAME_SIZE, data, 3'd2);
                    staging_size = data & FRAME_SIZE_MASK;
                end
                1: begin
                    u_ahb.add_write(ADDR_RANGE, data, 3'd2);
                    staging_range = data & RANGE_MASK;
                end
                2: begin
                    u_ahb.add_write(ADDR_FOCAL_BASELINE, data, 3'd2);
                    staging_focal = data & FOCAL_MASK;
                end
                3: begin
                    u_ahb.add_write(ADDR_FRAME_SIZE, own_size, 3'd2);
                    u_ahb.add_write(ADDR_RANGE, 32'(frame_range[0]), 3'd2);
                    u_ahb.add_write(ADDR_FOCAL_BASELINE, 32'(frame_focal[0]), 3'd2);
                    staging_size  = own_size;
                    staging_range = 32'(frame_range[0]);
                    staging_focal = 32'(frame_focal[0]);
                end
                4: begin
                    if (!size_legal(staging_size) ||
                        (staging_size == own_size && staging_range == 32'(frame_range[0]) &&
                         staging_focal == 32'(frame_focal[0])))
                        u_ahb.add_write(ADDR_COMMIT, 32'h1, 3'd2);
                    else
                        u_ahb.add_write(ADDR_COMMIT, 32'h0, 3'd2);
                end
                5: u_ahb.add_write(ADDR_STATUS, data, 3'd2);
                6: u_ahb.add_write(12'h100 | (data[11:0] & 12'h0FC), data, 3'd2);
                default: begin
                    u_ahb.add_read(ADDR_ID);
                    u_ahb.add_read(ADDR_FRAME_SIZE);
                    u_ahb.add_read(ADDR_RANGE);
                    u_ahb.add_read(ADDR_FOCAL_BASELINE);
                    u_ahb.add_read(12'h030);
                end
            endcase
            u_ahb.run(1'b0);
            if (!u_ahb.aborted && choice >= 7) begin
                expect_equal("ID under random traffic", u_ahb.list_rdata[0], ID_VALUE);
                expect_equal("FRAME_SIZE under random traffic", u_ahb.list_rdata[1], staging_size);
                expect_equal("RANGE under random traffic", u_ahb.list_rdata[2], staging_range);
                expect_equal("FOCAL_BASELINE under random traffic", u_ahb.list_rdata[3], staging_focal);
                expect_equal("unmapped 0x030 under random traffic", u_ahb.list_rdata[4], 32'h0);
            end
            if (u_ahb.aborted) begin
                staging_size  = 32'h0;
                staging_range = 32'h0;
                staging_focal = 32'h0;
            end
            repeat (random_range(0, 6))
                @(posedge hclk);
        end
        random_bus_running = 1'b0;
    endtask

    task automatic random_feed();
        while (!random_feed_stop)
            feed_case();
    endtask

    task automatic test_min_resets();
        start_up();
        load_case("smallest");
        commit_frame_settings(0);
        staging_size  = active_size;
        staging_range = active_range;
        staging_focal = active_focal;
        u_left.gap_percent   = 25;
        u_left.gap_longest   = 5;
        u_right.gap_percent  = 25;
        u_right.gap_longest  = 5;
        u_sink.stall_percent = 30;

        fork
            random_feed();
            begin
                for (int scenario = 0; scenario < 6; scenario++) begin
                    int  kind;
                    int  serial_mark;
                    real wait_ns;

                    kind    = scenario % 3;
                    wait_ns = real'(random_range(3000, 40000)) + real'(random_range(0, 999)) / 100.0;
                    random_bus_stop = 1'b0;
                    fork
                        random_bus_traffic();
                    join_none
                    #(wait_ns);

                    $display("min_resets: %s at %0.1f ns", kind == 0 ? "rst_n" : (kind == 1 ? "hresetn" : "rst_n and hresetn"),
                             $realtime);
                    random_bus_stop = 1'b1;
                    case (kind)
                        0: pulse_core_reset(RST_N_MIN_NS);
                        1: pulse_bus_reset(HRESETN_MIN_NS);
                        default: begin
                            fork
                                pulse_core_reset(RST_N_MIN_NS);
                                pulse_bus_reset(HRESETN_MIN_NS);
                            join
                        end
                    endcase
                    while (random_bus_running)
                        @(posedge hclk);
                    if (kind != 0) begin
                        recover_bus_reset();
                        commit_frame_settings(0);
                        staging_size  = active_size;
                        staging_range = active_range;
                        staging_focal = active_focal;
                    end else begin
                        wait_core_reset_status(1'b0);
                    end

                    // A frame started after the recovery must complete
                    serial_mark = frames_started;
                    while (completed_serial < serial_mark)
                        @(posedge clk);
                end
                random_feed_stop = 1'b1;
            end
        join
        wait_outputs();
        expect_quiet(5000.0);
    endtask

    // ------------------------------------------------------------------------
    // config
    // ------------------------------------------------------------------------

    task automatic test_config();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] own_size;
        int          completed_before;

        start_up();
        load_case("smallest");
        own_size = (32'(frame_height[0]) << 16) | 32'(frame_width[0]);

        // Reset values
        expect_register(ADDR_ID, ID_VALUE, "ID");
        expect_register(ADDR_FRAME_SIZE, 32'h0, "FRAME_SIZE reset value");
        expect_register(ADDR_RANGE, 32'h0, "RANGE reset value");
        expect_register(ADDR_FOCAL_BASELINE, 32'h0, "FOCAL_BASELINE reset value");
        expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
        read_status(status);
        if ((status & 32'h0000_0307) !== 32'h0)
            fail($sformatf("STATUS 0x%08h after reset", status));

        // No frame before the first commit, with both start of frame offered
        completed_before = frames_completed;
        fork
            feed_case();
            begin
                #30_000.0;
                if (u_left.transfers != 0 || u_right.transfers != 0 || output_beats != 0)
                    fail($sformatf("transfers before the first commit: left %0d, right %0d, output %0d",
                                   u_left.transfers, u_right.transfers, output_beats));

                // Staging readback and field masks
                ahb_write(ADDR_FRAME_SIZE, 32'hFFFF_FFFF);
                ahb_write(ADDR_RANGE, 32'hFFFF_FFFF);
                ahb_write(ADDR_FOCAL_BASELINE, 32'hFFFF_FFFF);
                expect_register(ADDR_FRAME_SIZE, FRAME_SIZE_MASK, "FRAME_SIZE all ones");
                expect_register(ADDR_RANGE, RANGE_MASK, "RANGE all ones");
                expect_register(ADDR_FOCAL_BASELINE, FOCAL_MASK, "FOCAL_BASELINE all ones");

                // Byte lanes by hsize
                ahb_write(ADDR_FRAME_SIZE, 32'h0);
                ahb_write(ADDR_RANGE, 32'h0);
                ahb_write(ADDR_FOCAL_BASELINE, 32'h0);
                ahb_write_sized(ADDR_FOCAL_BASELINE + 0, 32'h11, 3'd0);
                ahb_write_sized(ADDR_FOCAL_BASELINE + 1, 32'h22, 3'd0);
                ahb_write_sized(ADDR_FOCAL_BASELINE + 2, 32'h33, 3'd0);
                ahb_write_sized(ADDR_FOCAL_BASELINE + 3, 32'h44, 3'd0);
                expect_register(ADDR_FOCAL_BASELINE, 32'h0033_2211, "FOCAL_BASELINE by bytes");
                ahb_write_sized(ADDR_FOCAL_BASELINE + 1, 32'h5A, 3'd0);
                expect_register(ADDR_FOCAL_BASELINE, 32'h0033_5A11, "FOCAL_BASELINE byte 1 rewritten");
                ahb_write_sized(ADDR_RANGE + 0, 32'h1234, 3'd1);
                ahb_write_sized(ADDR_RANGE + 2, 32'hFFFF, 3'd1);
                expect_register(ADDR_RANGE, 32'h0000_1234, "RANGE by halfwords");
                ahb_write_sized(ADDR_FRAME_SIZE + 0, 32'h40, 3'd0);
                ahb_write_sized(ADDR_FRAME_SIZE + 2, 32'h08, 3'd0);
                expect_register(ADDR_FRAME_SIZE, 32'h0008_0040, "FRAME_SIZE by bytes");
                ahb_write_sized(ADDR_FRAME_SIZE + 1, 32'h01, 3'd0);
                expect_register(ADDR_FRAME_SIZE, 32'h0008_0140, "FRAME_SIZE byte 1");
                ahb_write_sized(ADDR_FRAME_SIZE + 2, 32'h01E0, 3'd1);
                expect_register(ADDR_FRAME_SIZE, 32'h01E0_0140, "FRAME_SIZE upper halfword");

                // Read-only and unmapped addresses
                ahb_write(ADDR_ID, 32'h0);
                expect_register(ADDR_ID, ID_VALUE, "ID after a write");
                ahb_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
                expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
                ahb_write(ADDR_ACTIVE_FRAME_SIZE, own_size);
                ahb_write(ADDR_STATUS, 32'h0000_0007);
                check_status_bit(STATUS_ACTIVE_VALID, 1'b0, "ACTIVE_VALID after writes to read-only registers");
                foreach (unmapped_addresses[i]) begin
                    ahb_write(unmapped_addresses[i], 32'hFFFF_FFFF);
                    expect_register(unmapped_addresses[i], 32'h0, "unmapped address");
                end
                ahb_write(12'h410, 32'h0004_0044);
                ahb_write(12'h814, 32'h0000_0555);
                expect_register(ADDR_FRAME_SIZE, 32'h01E0_0140, "FRAME_SIZE after a write to 0x410");
                expect_register(ADDR_RANGE, 32'h0000_1234, "RANGE after a write to 0x814");

                // Only transfers with hsel, hready and htrans[1] are taken
                u_ahb.offer_write(ADDR_RANGE, 32'h0000_0A01, 1'b0, 2'b10);
                u_ahb.offer_write(ADDR_RANGE, 32'h0000_0A02, 1'b1, 2'b00);
                u_ahb.offer_write(ADDR_RANGE, 32'h0000_0A03, 1'b1, 2'b01);
                fork
                    u_ahb.offer_write(ADDR_RANGE, 32'h0000_0A04, 1'b1, 2'b10);
                    begin
                        @(posedge hclk);
                        #(DRIVE_DELAY_NS);
                        hready_hold = 1'b1;
                        @(posedge hclk);
                        #(DRIVE_DELAY_NS);
                        hready_hold = 1'b0;
                    end
                join
                expect_register(ADDR_RANGE, 32'h0000_1234, "RANGE after unqualified transfers");
                u_ahb.offer_write(ADDR_RANGE, 32'h0000_0A05, 1'b1, 2'b11);
                expect_register(ADDR_RANGE, 32'h0000_0A05, "RANGE after a SEQ transfer");
                ahb_write(ADDR_RANGE, 32'h0000_1234);

                // A rejected commit leaves nothing published
                u_ahb.clear();
                u_ahb.add_write(ADDR_FRAME_SIZE, 32'h0008_0042, 3'd2);
                u_ahb.add_write(ADDR_COMMIT, 32'h1, 3'd2);
                u_ahb.add_read(ADDR_STATUS);
                u_ahb.run(1'b0);
                status = u_ahb.list_rdata[2];
                if (status[STATUS_CONFIG_ERROR] !== 1'b1 || status[STATUS_ACTIVE_VALID] !== 1'b0)
                    fail($sformatf("STATUS 0x%08h after a rejected first commit", status));
                ahb_write(ADDR_STATUS, 32'hFFFF_FDFF);
                check_status_bit(STATUS_CONFIG_ERROR, 1'b1, "CONFIG_ERROR after writing 0 to it");
                ahb_write(ADDR_STATUS, 32'h0000_0200);
                check_status_bit(STATUS_CONFIG_ERROR, 1'b0, "CONFIG_ERROR after its W1C");

                // A commit write without bit 0 publishes nothing
                ahb_write(ADDR_FRAME_SIZE, own_size);
                ahb_write(ADDR_COMMIT, 32'hFFFF_FFFE);
                check_status_bit(STATUS_ACTIVE_VALID, 1'b0, "ACTIVE_VALID after a commit write without bit 0");
                #2000.0;
                if (u_left.transfers != 0 || output_beats != 0)
                    fail("a frame started before the first accepted commit");

                // The whole set is published at once: reads back to back
                // after the commit all see the new set
                u_ahb.clear();
                u_ahb.add_write(ADDR_FRAME_SIZE, own_size, 3'd2);
                u_ahb.add_write(ADDR_RANGE, 32'(frame_range[0]), 3'd2);
                u_ahb.add_write(ADDR_FOCAL_BASELINE, 32'(frame_focal[0]), 3'd2);
                u_ahb.add_read(ADDR_STATUS);
                u_ahb.add_write(ADDR_COMMIT, 32'h1, 3'd2);
                u_ahb.add_read(ADDR_ACTIVE_FOCAL_BASELINE);
                u_ahb.add_read(ADDR_ACTIVE_RANGE);
                u_ahb.add_read(ADDR_ACTIVE_FRAME_SIZE);
                u_ahb.add_read(ADDR_STATUS);
                u_ahb.run(1'b0);
                if (u_ahb.list_rdata[3][STATUS_ACTIVE_VALID] !== 1'b0)
                    fail("ACTIVE_VALID set before the commit");
                expect_equal("ACTIVE_FOCAL_BASELINE in the cycle after the commit", u_ahb.list_rdata[5], 32'(frame_focal[0]));
                expect_equal("ACTIVE_RANGE after the commit", u_ahb.list_rdata[6], 32'(frame_range[0]));
                expect_equal("ACTIVE_FRAME_SIZE after the commit", u_ahb.list_rdata[7], own_size);
                if (u_ahb.list_rdata[8][STATUS_ACTIVE_VALID] !== 1'b1)
                    fail("ACTIVE_VALID clear after the commit");
                active_valid = 1'b1;
                active_size  = own_size;
                active_range = 32'(frame_range[0]);
                active_focal = 32'(frame_focal[0]);

                // A set published during a frame waits for the next frame
                while (u_left.transfers < 200)
                    @(posedge clk);
                check_status_bit(STATUS_BUSY, 1'b1, "BUSY during a frame");
                commit_settings(640, 480, 1, 1);
                commit_settings(64, 8, 16383, 24'hFF_FFFF);
            end
        join
        wait_outputs();
        if (frames_completed - completed_before != 1)
            fail("the frame offered before the first commit did not complete once committed");

        // Staging writes alone change nothing
        ahb_write(ADDR_FRAME_SIZE, 32'h0010_0080);
        expect_register(ADDR_ACTIVE_FRAME_SIZE, 32'h0008_0040, "ACTIVE_FRAME_SIZE after a staging write");
        expect_register(ADDR_ACTIVE_RANGE, 32'h0000_3FFF, "ACTIVE_RANGE after a staging write");

        commit_frame_settings(0);
        stream_case();
        expect_quiet(5000.0);
        check_frame_count(2, 0);
    endtask

    // ------------------------------------------------------------------------
    // Frames that end at pixel 1
    // ------------------------------------------------------------------------

    // A start of frame followed by a transfer with TLAST at x = 1 ends the
    // frame at pixel 1, the cheapest early end at the smallest size. No
    // pixel is complete, so every output beat carries depth 0. The beat with
    // TLAST is discarded, and the next start of frame waits on the port.
    localparam int BLANK_WIDTH  = 64;
    localparam int BLANK_HEIGHT = 8;

    task automatic load_blank_case();
        case_name            = "blank";
        frame_total          = 1;
        frame_width[0]       = BLANK_WIDTH;
        frame_height[0]      = BLANK_HEIGHT;
        frame_range[0]       = 10000;
        frame_focal[0]       = 24'h18_6A00;
        frame_output_base[0] = 0;
        frame_pause[0]       = 1'b0;
        left_rank[0]         = 0;
        right_rank[0]        = 0;
        left_rank[1]         = -1;
        right_rank[1]        = -1;
        for (int i = 0; i < BLANK_WIDTH * BLANK_HEIGHT; i++)
            depth_memory[i] = {6'd0, i % BLANK_WIDTH == BLANK_WIDTH - 1, i == 0, 24'h0};
        u_left.gap_percent   = 0;
        u_right.gap_percent  = 0;
        u_sink.stall_percent = 0;
    endtask

    // Returns once both TLAST transfers are discarded
    task automatic send_blank_frame();
        fork
            begin
                u_left.send(20'h0_0000, 1'b1, 1'b0, 0);
                u_left.send(20'h0_0000, 1'b0, 1'b1, 1);
                u_left.idle();
            end
            begin
                u_right.send(8'h00, 1'b1, 1'b0, 0);
                u_right.send(8'h00, 1'b0, 1'b1, 1);
                u_right.idle();
            end
        join
    endtask

    task automatic blank_frame();
        int completed_before;

        completed_before = frames_completed;
        send_blank_frame();
        while (frames_completed == completed_before)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // error_wrap
    // ------------------------------------------------------------------------

    // The 256th early end wraps FRAME_COUNT[23:16] to 0 and must still set
    // FRAME_ERROR, as each early end before it does
    task automatic test_error_wrap();
        start_up();
        load_blank_case();
        commit_frame_settings(0);
        for (int early = 1; early <= 256; early++) begin
            blank_frame();
            expect_counts_after(last_output_time, early, early % 256, 1'b1, $sformatf("early end %0d", early), -1);
            ahb_write(ADDR_STATUS, 32'h0000_0100);
            check_status_bit(STATUS_FRAME_ERROR, 1'b0, $sformatf("FRAME_ERROR cleared after early end %0d", early));
        end
        expect_quiet(5000.0);
    endtask

    // ------------------------------------------------------------------------
    // error_first_capture
    // ------------------------------------------------------------------------

    // Waits for the next-to-last output beat of the frame in progress and
    // returns when the core will count the frame's end, STEP_AFTER_BEAT_CYCLES
    // edges later with the sink always ready
    localparam int STEP_AFTER_BEAT_CYCLES = 7;

    task automatic wait_frame_end_beat(output realtime step_time);
        while (!(expected_frames.size() != 0 && output_position == BLANK_WIDTH * BLANK_HEIGHT - 1))
            @(posedge clk);
        step_time = last_output_time + real'(STEP_AFTER_BEAT_CYCLES) * clk_period_ns;
    endtask

    // hresetn rises lead_ns or up to one hclk period more before the early
    // end is counted. Reads from the first cycle after it, the last sampled
    // at the first hclk edge after the count, show FRAME_COUNT still 0, so
    // the early end falls between the end of hresetn and the first status
    // capture.
    task automatic early_end_after_bus_reset(input real lead_ns, input int early);
        realtime     step_time;
        realtime     released;
        logic [31:0] status;
        int          reads;
        int          late_read;

        fork
            send_blank_frame();
            begin
                wait_frame_end_beat(step_time);
                hresetn = 1'b0;
                #(HRESETN_MIN_NS);
                @(posedge hclk);
                while ($realtime + hclk_period_ns + DRIVE_DELAY_NS < step_time - lead_ns)
                    @(posedge hclk);
                #(DRIVE_DELAY_NS);
                hresetn  = 1'b1;
                released = $realtime;
                $display("error_first_capture: hresetn rose %0.1f ns before the early end", step_time - released);

                reads = 1;
                while (released - DRIVE_DELAY_NS + real'(reads + 2) * hclk_period_ns < step_time)
                    reads++;
                u_ahb.clear();
                u_ahb.add_read(ADDR_STATUS);
                for (int i = 0; i < reads; i++)
                    u_ahb.add_read(ADDR_FRAME_COUNT);
                u_ahb.run(1'b1);
                status = u_ahb.list_rdata[0];
                if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b1 ||
                    status[STATUS_ACTIVE_VALID] !== 1'b0)
                    fail($sformatf("STATUS 0x%08h in the first cycle after hresetn", status));
                late_read = 0;
                for (int i = 1; i <= reads; i++)
                    if (u_ahb.list_rdata[i] !== 32'h0)
                        late_read = i;
                if (late_read != 0)
                    fail($sformatf("FRAME_COUNT 0x%08h in read %0d of %0d after hresetn: the first status capture came before the early end was counted",
                                   u_ahb.list_rdata[late_read], late_read, reads));
            end
        join
        recover_bus_reset();
        expect_counts_after(step_time, early, early, 1'b1,
                            $sformatf("early end %0.1f ns after hresetn rose", step_time - released), -1);
        commit_frame_settings(0);
        while (expected_frames.size() != 0)
            @(posedge clk);
    endtask

    task automatic test_error_first_capture();
        start_up();
        load_blank_case();
        commit_frame_settings(0);

        // One early end reported as usual, then cleared
        blank_frame();
        expect_counts_after(last_output_time, 1, 1, 1'b1, "early end before hresetn", -1);
        ahb_write(ADDR_STATUS, 32'h0000_0100);

        early_end_after_bus_reset(2.0, 2);
        early_end_after_bus_reset(12.0, 3);
        expect_quiet(5000.0);
        check_frame_count(3, 3);
    endtask

    // ------------------------------------------------------------------------
    // error_resets
    // ------------------------------------------------------------------------

    // Reads STATUS and FRAME_COUNT from the first hclk cycle after a reset
    task automatic read_counts_at_once(output logic [31:0] status, output logic [31:0] count);
        u_ahb.clear();
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.add_read(ADDR_FRAME_COUNT);
        u_ahb.run(1'b1);
        status = u_ahb.list_rdata[0];
        count  = u_ahb.list_rdata[1];
    endtask

    task automatic wait_output_position(input int position);
        while (!(expected_frames.size() != 0 && output_position >= position))
            @(posedge clk);
    endtask

    // rst_n alone in the middle of a frame that has ended early but is not
    // yet counted. The count returns to 0, which sets nothing.
    task automatic core_reset_in_frame();
        logic [31:0] status;
        logic [31:0] count;
        realtime     released;

        fork
            send_blank_frame();
            begin
                wait_output_position(BLANK_WIDTH * BLANK_HEIGHT / 2);
                #(real'(random_range(5, 70)) / 10.0);
                $display("error_resets: rst_n at %0.1f ns, %0d beats of the frame out", $realtime, output_position);
                pulse_core_reset(RST_N_MIN_NS);
                released = $realtime;
                @(posedge hclk);
                #(DRIVE_DELAY_NS);
                read_counts_at_once(status, count);
                if (status[STATUS_FRAME_ERROR] !== 1'b0 || count !== 32'h0001_0001)
                    fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h in the first cycle after rst_n, expected FRAME_ERROR 0 and the last count, 1 early end of 1",
                                   status, count));
            end
        join
        wait_core_reset_status(1'b0);
        expect_counts_after(released, 0, 0, 1'b0, "rst_n in a frame that ended early");
    endtask

    // hresetn alone in the middle of a frame that has ended early but is not
    // yet counted. The early end reported before hresetn sets nothing again,
    // and the frame's own sets FRAME_ERROR when it is counted.
    task automatic bus_reset_in_frame(input int early);
        logic [31:0] status;
        logic [31:0] count;
        realtime     released;

        fork
            send_blank_frame();
            begin
                wait_output_position(BLANK_WIDTH * BLANK_HEIGHT / 2);
                #(real'(random_range(5, 70)) / 10.0);
                $display("error_resets: hresetn at %0.1f ns, %0d beats of the frame out", $realtime, output_position);
                pulse_bus_reset(HRESETN_MIN_NS);
                released = $realtime;
                read_counts_at_once(status, count);
                if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b1 || count !== 32'h0)
                    fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h in the first cycle after hresetn", status, count));
                expect_counts_after(released, early, early, 1'b0, "hresetn after a reported early end", -1);
                recover_bus_reset();
                commit_frame_settings(0);
            end
        join
        while (expected_frames.size() != 0)
            @(posedge clk);
        expect_counts_after(last_output_time, early + 1, early + 1, 1'b1, "early end of the frame that hresetn crossed", -1);
    endtask

    // hresetn alone over the count of an early end. The status it sends
    // waits for the end of hresetn and its capture is the first, which sets
    // FRAME_ERROR.
    task automatic bus_reset_over_early_end(input int early);
        logic [31:0] status;
        logic [31:0] count;
        realtime     step_time;
        realtime     released;

        fork
            send_blank_frame();
            begin
                wait_output_position(BLANK_WIDTH * BLANK_HEIGHT - 12);
                hresetn = 1'b0;
                $display("error_resets: hresetn at %0.1f ns, %0d beats of the frame out", $realtime, output_position);
                wait_frame_end_beat(step_time);
                while ($realtime < step_time + 100.0)
                    @(posedge hclk);
                #(DRIVE_DELAY_NS);
                hresetn  = 1'b1;
                released = $realtime;
                read_counts_at_once(status, count);
                if (status[STATUS_FRAME_ERROR] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b1 || count !== 32'h0)
                    fail($sformatf("STATUS 0x%08h and FRAME_COUNT 0x%08h in the first cycle after hresetn", status, count));
            end
        join
        while (expected_frames.size() != 0)
            @(posedge clk);
        expect_counts_after(released, early, early, 1'b1, "early end counted while hresetn was low");
        recover_bus_reset();
        commit_frame_settings(0);
    endtask

    task automatic test_error_resets();
        start_up();
        load_blank_case();
        commit_frame_settings(0);

        // rst_n alone
        blank_frame();
        expect_counts_after(last_output_time, 1, 1, 1'b1, "early end before rst_n", -1);
        ahb_write(ADDR_STATUS, 32'h0000_0100);
        core_reset_in_frame();
        blank_frame();
        expect_counts_after(last_output_time, 1, 1, 1'b1, "first early end after rst_n", -1);

        // hresetn alone, FRAME_ERROR left set from the early end before it
        bus_reset_in_frame(1);
        ahb_write(ADDR_STATUS, 32'h0000_0100);
        bus_reset_over_early_end(3);
        expect_quiet(5000.0);
        check_frame_count(3, 3);
    endtask

    // ------------------------------------------------------------------------
    // error_core_reset
    // ------------------------------------------------------------------------

    // A core reset inside the status transfer of an early end. hresetn ends
    // just before the early end is counted, so that its status capture is the
    // first after hresetn, where only the early end flag can set FRAME_ERROR.
    // rst_n then falls at its minimum length offset clk cycles after the
    // count, alone or with hresetn. The status snapshot has no reset, so the
    // hclk side either captures the snapshot loaded before rst_n whole or
    // does not capture it: FRAME_ERROR must be set exactly when FRAME_COUNT
    // has shown the early end. Reads alternate FRAME_COUNT and STATUS in
    // every hclk cycle, and a STATUS read sees a capture that the FRAME_COUNT
    // read just before it saw, since FRAME_ERROR is set one cycle after the
    // capture. The core's status after rst_n then brings FRAME_COUNT back to
    // 0 and sets nothing.
    localparam int CORE_RESET_OFFSETS = 11;

    task automatic watch_counts(input realtime until_ns, inout bit shown, input string what);
        int          pairs;
        logic [31:0] count;
        logic [31:0] status;

        pairs = 1;
        while ($realtime + real'(2 * pairs) * hclk_period_ns < until_ns)
            pairs++;
        u_ahb.clear();
        for (int i = 0; i < pairs; i++) begin
            u_ahb.add_read(ADDR_FRAME_COUNT);
            u_ahb.add_read(ADDR_STATUS);
        end
        u_ahb.run(1'b1);
        if (u_ahb.aborted) begin
            fail($sformatf("%s: reads cut short by hresetn", what));
            return;
        end
        for (int i = 0; i < pairs; i++) begin
            count  = u_ahb.list_rdata[2 * i];
            status = u_ahb.list_rdata[2 * i + 1];
            if (count === 32'h0001_0001)
                shown = 1'b1;
            else if (count !== 32'h0)
                fail($sformatf("%s: FRAME_COUNT 0x%08h in read %0d, expected 0 or the early end (0x00010001)",
                               what, count, 2 * i));
            if (status[STATUS_FRAME_ERROR] !== shown) begin
                if (shown)
                    fail($sformatf("%s: STATUS 0x%08h in read %0d, FRAME_ERROR must be 1 since FRAME_COUNT has shown the early end",
                                   what, status, 2 * i + 1));
                else
                    fail($sformatf("%s: STATUS 0x%08h in read %0d, FRAME_ERROR must be 0 since FRAME_COUNT has not shown the early end",
                                   what, status, 2 * i + 1));
            end
        end
    endtask

    task automatic core_reset_in_transfer(input int offset, input bit with_bus, output bit shown);
        realtime step_time;
        realtime reset_time;
        realtime bus_released;
        realtime released;
        string   what;

        if (with_bus)
            what = $sformatf("rst_n and hresetn %0d clk cycles after the early end", offset);
        else
            what = $sformatf("rst_n %0d clk cycles after the early end", offset);
        shown = 1'b0;
        fork
            send_blank_frame();
            begin
                wait_frame_end_beat(step_time);
                hresetn = 1'b0;
                #(HRESETN_MIN_NS);
                @(posedge hclk);
                while ($realtime + hclk_period_ns + DRIVE_DELAY_NS < step_time - 2.0)
                    @(posedge hclk);
                #(DRIVE_DELAY_NS);
                hresetn      = 1'b1;
                bus_released = $realtime;
                reset_time   = step_time + real'(offset) * clk_period_ns + 1.0;
                fork
                    begin
                        #(reset_time - $realtime);
                        $display("error_core_reset: %s at %0.1f ns, hresetn rose %0.1f ns before the count",
                                 what, $realtime, step_time - bus_released);
                        pulse_resets(with_bus);
                        released = $realtime;
                    end
                    // Alone, from the first cycle after hresetn to well past
                    // the last capture that rst_n can leave (interface 3.4)
                    if (!with_bus)
                        watch_counts(reset_time + RST_N_MIN_NS + 100.0, shown, what);
                join
                // With hresetn, from the first cycle after it
                if (with_bus)
                    watch_counts($realtime + 200.0, shown, what);
            end
        join
        if (shown)
            $display("error_core_reset: %s, early end captured", what);
        else
            $display("error_core_reset: %s, early end not captured", what);
        wait_core_reset_status(1'b0);
        expect_counts_after(released, 0, 0, shown, $sformatf("%s, after the core's status", what));
        recover_bus_reset();
        if (shown)
            ahb_write(ADDR_STATUS, 32'h0000_0100);
        commit_frame_settings(0);
    endtask

    task automatic test_error_core_reset();
        int captured;
        int missed;
        bit shown;

        start_up();
        load_blank_case();
        commit_frame_settings(0);
        for (int with_bus = 0; with_bus < 2; with_bus++) begin
            captured = 0;
            missed   = 0;
            for (int offset = 0; offset < CORE_RESET_OFFSETS; offset++) begin
                core_reset_in_transfer(offset, 1'(with_bus), shown);
                if (shown)
                    captured++;
                else
                    missed++;
            end
            if (with_bus)
                $display("error_core_reset: rst_n with hresetn, early end captured %0d times and not captured %0d times",
                         captured, missed);
            else
                $display("error_core_reset: rst_n alone, early end captured %0d times and not captured %0d times",
                         captured, missed);
            // Alone, the offsets span the transfer: rst_n before the snapshot
            // load stops it, and rst_n after the capture comes too late
            if (!with_bus && (captured == 0 || missed == 0))
                fail($sformatf("error_core_reset: rst_n alone, early end captured %0d times and not captured %0d times; the offsets do not span the transfer",
                               captured, missed));
        end
        expect_quiet(5000.0);
        check_frame_count(0, 0);
    endtask

endmodule
