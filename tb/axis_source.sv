// ===========================================================================
// axis_source.sv    AXI4-Stream source with random idle cycles
// ===========================================================================

`timescale 1ns/1ps

module axis_source #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    output logic [WIDTH-1:0] tdata,
    output logic             tvalid,
    output logic             tuser,
    output logic             tlast,
    input  logic             tready
);

    // ------------------------------------------------------------------------
    // Settings and state
    // ------------------------------------------------------------------------

    real         drive_delay_ns = 1.0;
    int          gap_percent    = 0;
    int          gap_longest    = 3;
    int unsigned random_state   = 32'h1234_5678;

    int          tag            = -1;
    int          transfers      = 0;
    realtime     handshake_time = -1.0;
    realtime     offer_time     = -1.0;

    initial begin
        tdata  = '0;
        tvalid = 1'b0;
        tuser  = 1'b0;
        tlast  = 1'b0;
    end

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    task automatic set_seed(input int unsigned seed);
        random_state = (seed == 0) ? 32'h1234_5678 : seed;
    endtask

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    // Every change is made drive_delay_ns after a rising edge, so the design
    // never samples an input in the time step that changes it.
    task automatic align();
        if ($realtime != handshake_time)
            @(posedge clk);
        #(drive_delay_ns);
    endtask

    task automatic send(input logic [WIDTH-1:0] data,
                        input logic             user,
                        input logic             last,
                        input int               beat_tag);
        int idle_cycles;

        idle_cycles = 0;
        if (gap_percent > 0 && (random_next() % 100) < gap_percent)
            idle_cycles = 1 + (random_next() % gap_longest);

        align();
        if (idle_cycles > 0) begin
            tvalid = 1'b0;
            repeat (idle_cycles) @(posedge clk);
            #(drive_delay_ns);
        end

        tdata      = data;
        tuser      = user;
        tlast      = last;
        tag        = beat_tag;
        tvalid     = 1'b1;
        offer_time = $realtime;

        do
            @(posedge clk);
        while (!tready);

        transfers      = transfers + 1;
        handshake_time = $realtime;
    endtask

    task automatic idle();
        if (!tvalid)
            return;
        align();
        tvalid = 1'b0;
        tag    = -1;
    endtask

endmodule
