// ===========================================================================
// ahb_master.sv    AHB-Lite master with pipelined transfer lists
// ===========================================================================

`timescale 1ns/1ps

module ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hready,
    input  logic [31:0] hrdata,
    input  logic        hresp
);

    localparam logic [1:0] IDLE     = 2'b00;
    localparam logic [1:0] NONSEQ   = 2'b10;
    localparam int         LIST_MAX = 64;

    // ------------------------------------------------------------------------
    // Transfer list
    // ------------------------------------------------------------------------

    real         drive_delay_ns = 1.0;
    int          error_count    = 0;
    int          transfers      = 0;
    bit          aborted        = 1'b0;
    bit          busy           = 1'b0;

    bit          list_write [LIST_MAX];
    logic [11:0] list_addr  [LIST_MAX];
    logic [2:0]  list_size  [LIST_MAX];
    logic [31:0] list_wdata [LIST_MAX];
    logic [31:0] list_rdata [LIST_MAX];
    int          list_count = 0;

    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = '0;
    end

    task automatic clear();
        list_count = 0;
    endtask

    // Write data is given on its byte lanes, as it appears on hwdata
    task automatic add_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
        list_write[list_count] = 1'b1;
        list_addr[list_count]  = addr;
        list_size[list_count]  = size;
        list_wdata[list_count] = data;
        list_rdata[list_count] = '0;
        list_count             = list_count + 1;
    endtask

    task automatic add_read(input logic [11:0] addr);
        list_write[list_count] = 1'b0;
        list_addr[list_count]  = addr;
        list_size[list_count]  = 3'd2;
        list_wdata[list_count] = '0;
        list_rdata[list_count] = '0;
        list_count             = list_count + 1;
    endtask

    task automatic drive_address(input int index);
        hsel   = 1'b1;
        haddr  = list_addr[index];
        htrans = NONSEQ;
        hwrite = list_write[index];
        hsize  = list_size[index];
    endtask

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Pipelined run
    // ------------------------------------------------------------------------

    // Runs the list back to back, each address phase overlapping the previous
    // data phase. With aligned set the caller stands drive_delay_ns after an
    // hclk edge, and the first address phase is sampled at the next edge.
    task automatic run(input bit aligned);
        busy    = 1'b1;
        aborted = 1'b0;
        if (!aligned) begin
            @(posedge hclk);
            #(drive_delay_ns);
        end
        if (!hresetn) begin
            aborted = 1'b1;
            busy    = 1'b0;
            return;
        end
        drive_address(0);

        for (int edge_index = 0; edge_index <= list_count; edge_index++) begin
            do
                @(posedge hclk);
            while (hresetn && !hready);

            if (!hresetn) begin
                #(drive_delay_ns);
                drive_idle();
                aborted = 1'b1;
                busy    = 1'b0;
                return;
            end

            if (edge_index >= 1) begin
                transfers = transfers + 1;
                if (!list_write[edge_index - 1])
                    list_rdata[edge_index - 1] = hrdata;
                if (hresp !== 1'b0) begin
                    error_count = error_count + 1;
                    $display("ERROR %0.1f ns: hresp ERROR on %s of 0x%03h", $realtime,
                             list_write[edge_index - 1] ? "write" : "read", list_addr[edge_index - 1]);
                end
            end

            #(drive_delay_ns);
            if (edge_index < list_count && list_write[edge_index])
                hwdata = list_wdata[edge_index];
            if (edge_index + 1 < list_count)
                drive_address(edge_index + 1);
            else
                drive_idle();
        end
        busy = 1'b0;
    endtask

    // One write offered outside the list, with free hsel and htrans, as a
    // check that the slave takes only qualified transfers
    // at_once drives the address phase straight away, so that the next hclk
    // edge samples it
    task automatic offer_write(input logic [11:0] addr, input logic [31:0] data, input logic select,
                               input logic [1:0] trans, input bit at_once = 1'b0);
        if (!at_once) begin
            @(posedge hclk);
            #(drive_delay_ns);
        end
        hsel   = select;
        haddr  = addr;
        htrans = trans;
        hwrite = 1'b1;
        hsize  = 3'd2;
        @(posedge hclk);
        #(drive_delay_ns);
        hwdata = data;
        drive_idle();
        @(posedge hclk);
        #(drive_delay_ns);
    endtask

endmodule
