// ===========================================================================
// scan_shift_tb.v    shift through every scan chain of the netlist
// ===========================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 40.0;

    // The clock starts high, so that the first edge falls and the first
    // rising edge takes pattern bit 0. Anything taken earlier is unknown.
    reg              clock = 1'b1;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
    reg              scan_en = 1'b1;
    reg              left_valid = 1'b0;
    wire [CHAINS-1:0] scan_out;

    integer flops;
    integer cycles;
    integer chain;
    integer cycle;
    integer errors;
    integer longest;
    integer shortest;
    integer total;
    integer seed;
    integer core_edges;

    reg pattern [0:CHAINS-1][0:8191];
    integer length [0:CHAINS-1];
    integer matched [0:CHAINS-1];

    tikopia_suu dut (
        .clk              (clock),
        .rst_n            (1'b1),
        .hclk             (clock),
        .hresetn          (1'b1),
        .s_left_tdata     (20'd0),
        .s_left_tvalid    (left_valid),
        .s_left_tuser     (1'b0),
        .s_left_tlast     (1'b0),
        .s_left_tready    (),
        .s_right_tdata    (8'd0),
        .s_right_tvalid   (1'b0),
        .s_right_tuser    (1'b0),
        .s_right_tlast    (1'b0),
        .s_right_tready   (),
        .m_depth_tdata    (),
        .m_depth_tvalid   (),
        .m_depth_tuser    (),
        .m_depth_tlast    (),
        .m_depth_tready   (1'b1),
        .hsel             (1'b0),
        .haddr            (12'd0),
        .htrans           (2'd0),
        .hwrite           (1'b0),
        .hsize            (3'd2),
        .hwdata           (32'd0),
        .hready           (1'b1),
        .hreadyout        (),
        .hresp            (),
        .hrdata           (),
        .scan_en          (scan_en),
        .scan_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    always #(PERIOD / 2) clock = ~clock;

    // Counted at the gate cell, whose name the clock tree keeps
    always @(posedge dut.\u_core_gate.u_cell .GCLK) core_edges = core_edges + 1;

    initial begin
        if (!$value$plusargs("flops=%d", flops)) begin
            $display("SCAN FAIL: +flops=N not given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycles = flops / (CHAINS - 1) * 11 / 10 + 300;
        if (cycles > 8192) begin
            $display("SCAN FAIL: %0d cycles exceed the pattern store", cycles);
            $finish;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            matched[chain] = 0;
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                pattern[chain][cycle] = $random(seed);
            end
        end

        // Each chain starts unknown: its length is the count of unknown
        // bits ahead of the first known one, and every later bit must be
        // the pattern that went in that many cycles before
        errors = 0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD / 2 - 1.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] < 0 && scan_out[chain] !== 1'bx) begin
                    length[chain] = cycle;
                end
                if (length[chain] >= 0) begin
                    if (scan_out[chain] === pattern[chain][cycle - length[chain]]) begin
                        matched[chain] = matched[chain] + 1;
                    end else begin
                        if (errors < 20) begin
                            $display("SCAN MISMATCH chain %0d cycle %0d: out %b, expected %b",
                                     chain, cycle, scan_out[chain], pattern[chain][cycle - length[chain]]);
                        end
                        errors = errors + 1;
                    end
                end
            end
        end

        total = 0;
        longest = 0;
        shortest = flops;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d matched %0d", chain, length[chain], matched[chain]);
            if (length[chain] <= 0 || matched[chain] < 64) begin
                errors = errors + 1;
            end
            total = total + length[chain];
            if (chain < CHAINS - 1 && length[chain] > longest) longest = length[chain];
            if (chain < CHAINS - 1 && length[chain] < shortest) shortest = length[chain];
        end

        if (total != flops) begin
            $display("SCAN FAIL: chains hold %0d flops, the netlist has %0d", total, flops);
            errors = errors + 1;
        end
        if ((longest - shortest) * 100 > 5 * longest) begin
            $display("SCAN FAIL: clk chains from %0d to %0d flops, over 5%%", shortest, longest);
            errors = errors + 1;
        end

        // Capture through the core gate. Zeros shifted into every chain leave
        // awake at 0, and one pulse with scan_en low must still reach the core
        // branch, where left_seen takes s_left_tvalid.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            scan_in = {CHAINS{1'b0}};
        end
        @(negedge clock);
        if (dut.awake !== 1'b0 || dut.\u_stream_input.left_seen  !== 1'b0) begin
            $display("SCAN CAPTURE FAIL: after shifting zeros awake is %b and left_seen %b", dut.awake,
                     dut.\u_stream_input.left_seen );
            errors = errors + 1;
        end
        scan_en    = 1'b0;
        left_valid = 1'b1;
        core_edges = 0;
        @(negedge clock);
        scan_en    = 1'b1;
        left_valid = 1'b0;
        if (core_edges != 1 || dut.\u_stream_input.left_seen  !== 1'b1) begin
            $display("SCAN CAPTURE FAIL: with awake shifted to 0 the capture pulse gave %0d core clock edges and left_seen %b",
                     core_edges, dut.\u_stream_input.left_seen );
            errors = errors + 1;
        end else begin
            $display("SCAN CAPTURE: with awake shifted to 0 the capture pulse reached the core branch");
        end

        if (errors == 0) begin
            $display("SCAN PASS: %0d flops in %0d chains, clk chains %0d to %0d", total, CHAINS, shortest, longest);
        end else begin
            $display("SCAN FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
