    // =======================================================================
    // block_spacing.sv    block spacing that block_winner asserts
    // =======================================================================

    // Block spacing as block_winner asserts it
    localparam [5:0] BLOCK_CYCLES = 6'd32;

    reg [5:0] go_spacing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            go_spacing <= BLOCK_CYCLES;
        else if (final_go)
            go_spacing <= 6'd1;
        else if (go_spacing != BLOCK_CYCLES)
            go_spacing <= go_spacing + 6'd1;
    end

    wire search_busy = gold_s_feeding | gold_s_pair_valid | gold_s_half_valid | gold_s_search_done | gold_s_offset_start;

    always @(*) begin
        if (rst_n && final_go)
            assume ((go_spacing >= BLOCK_CYCLES) && !search_busy);
    end
