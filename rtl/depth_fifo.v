// ===========================================================================
// depth_fifo.v    output FIFO and depth stream port
// ===========================================================================

module depth_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reserve,
    input  wire        write,
    input  wire [20:0] write_data,
    input  wire        m_depth_tready,
    output wire [23:0] m_depth_tdata,
    output reg         m_depth_tvalid,
    output wire        m_depth_tuser,
    output wire        m_depth_tlast,
    output reg         out_room,
    output wire        busy
);

    // The output register holds one pixel beyond the entries
    localparam DEPTH    = 8;
    localparam CAPACITY = DEPTH + 1;

    // -----------------------------------------------------------------------
    // Pointers and counts
    // -----------------------------------------------------------------------

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [3:0] count;
    reg  [3:0] held;

    wire taken       = m_depth_tvalid & m_depth_tready;

    assign busy = (held != 4'd0) | (count != 4'd0) | m_depth_tvalid;
    wire load_output = (count != 4'd0) & (~m_depth_tvalid | m_depth_tready);

    // The pointers, counts and output register run on the free clock.
    // m_depth_tready reaches their enables, and a clock gate's enable check,
    // taken early in the tree, would leave too little of the port's budget.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            held          <= 4'd0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 3'd1;

            if (load_output)
                read_pointer <= read_pointer + 3'd1;

            if (write & ~load_output)
                count <= count + 4'd1;
            else if (~write & load_output)
                count <= count - 4'd1;

            if (reserve & ~taken)
                held <= held + 4'd1;
            else if (~reserve & taken)
                held <= held - 4'd1;
        end
    end

    // Room is kept for two more pixels, so a slot may start one or two cycles
    // after out_room is seen. It is judged without this cycle's transfer, so
    // m_depth_tready stays off the slot start path.
    wire [3:0] held_next = held + {3'd0, reserve};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_room <= 1'b0;
        else
            out_room <= (held_next < DEPTH);
    end

    always @(posedge clk) begin
        assert (!rst_n | (held <= CAPACITY));
        assert (!rst_n | (!(write & (count == DEPTH) & ~load_output)));
    end

    // -----------------------------------------------------------------------
    // Entries
    // -----------------------------------------------------------------------

    wire [21*DEPTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            wire       entry_clk;
            reg [20:0] value;

            clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (write & (write_pointer == index)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_data;
            end

            assign entries[21*index +: 21] = value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    reg  [18:0] output_data;
    reg         output_user;
    reg         output_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            m_depth_tvalid <= 1'b0;
        else
            m_depth_tvalid <= (count != 4'd0) | (m_depth_tvalid & ~m_depth_tready);
    end

    // TUSER and TLAST are reset, so that no control output is unknown
    // before the first beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_user <= 1'b0;
            output_last <= 1'b0;
        end else if (load_output) begin
            output_user <= entries[21*read_pointer + 20];
            output_last <= entries[21*read_pointer + 19];
        end
    end

    always @(posedge clk) begin
        if (load_output)
            output_data <= entries[21*read_pointer +: 19];
    end

    assign m_depth_tdata = {5'd0, output_data};
    assign m_depth_tuser = output_user;
    assign m_depth_tlast = output_last;

endmodule
