// ===========================================================================
// axis_sink.sv    AXI4-Stream sink with random stalls and rule checks
// ===========================================================================

`timescale 1ns/1ps

module axis_sink #(
    parameter int WIDTH = 24
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] tdata,
    input  logic             tvalid,
    input  logic             tuser,
    input  logic             tlast,
    output logic             tready
);

    // ------------------------------------------------------------------------
    // Settings and state
    // ------------------------------------------------------------------------

    real         drive_delay_ns = 1.0;
    int          stall_percent  = 0;
    int          burst_per_mille = 0;
    int          burst_longest  = 1;
    int          burst_left     = 0;
    bit          hold           = 1'b0;
    logic        ready_drawn    = 1'b1;
    int unsigned random_state   = 32'h8765_4321;
    bit          checking       = 1'b0;
    int          error_count    = 0;

    logic             held;
    logic [WIDTH-1:0] held_data;
    logic             held_user;
    logic             held_last;

    initial begin
        tready = 1'b1;
        held   = 1'b0;
    end

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    task automatic set_seed(input int unsigned seed);
        random_state = (seed == 0) ? 32'h8765_4321 : seed;
    endtask

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Random stalls, and now and then a long one that fills the design's
    // output buffer. The next tready is drawn at each clk edge and driven
    // after the drive delay only when it changes, so that a cycle without a
    // change adds no time step to the simulation.
    always @(posedge clk) begin
        if (burst_left == 0 && burst_per_mille > 0 && (random_next() % 1000) < burst_per_mille)
            burst_left = 1 + (random_next() % burst_longest);
        if (burst_left > 0) begin
            burst_left  = burst_left - 1;
            ready_drawn = 1'b0;
        end else if (stall_percent == 0) begin
            ready_drawn = 1'b1;
        end else begin
            ready_drawn = (random_next() % 100) >= stall_percent;
        end
        if ((ready_drawn && !hold) !== tready) begin
            #(drive_delay_ns);
            tready = ready_drawn && !hold;
        end
    end

    // hold changes in the time step of a clk edge, possibly after the draw
    always @(hold) begin
        #(drive_delay_ns);
        tready = ready_drawn && !hold;
    end

    // ------------------------------------------------------------------------
    // Transfer rules
    // ------------------------------------------------------------------------

    // A core reset may withdraw a pending transfer, so the rule restarts there
    always @(negedge rst_n)
        held = 1'b0;

    always @(posedge clk) begin
        if (checking && rst_n && held) begin
            if (!tvalid) begin
                error_count = error_count + 1;
                if (error_count <= 5)
                    $display("ERROR %0.1f ns: m_depth_tvalid dropped without a handshake", $realtime);
            end else if (tdata !== held_data || tuser !== held_user || tlast !== held_last) begin
                error_count = error_count + 1;
                if (error_count <= 5)
                    $display("ERROR %0.1f ns: m_depth payload changed while stalled: %h/%b/%b to %h/%b/%b",
                             $realtime, held_data, held_user, held_last, tdata, tuser, tlast);
            end
        end

        held      = rst_n && tvalid && !tready;
        held_data = tdata;
        held_user = tuser;
        held_last = tlast;
    end

endmodule
