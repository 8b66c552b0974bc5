    // =======================================================================
    // block_schedule.sv    winner schedule invariants against block spacing
    // =======================================================================

    // Winner schedule against the block spacing, which holds the copies to
    // reachable pipeline states in the induction step
    wire [5:0] since_go = go_spacing;

    always @(*) begin
        if (armed && rst_n) begin
            schedule_count:   assert (since_go >= 6'd1 && since_go <= 6'd32);
            schedule_feed:    assert (gold_s_feeding == (since_go >= 6'd1 && since_go <= 6'd3));
            schedule_chunk:   assert (gold_s_chunk_select == (gold_s_feeding ? 4'd1 << since_go : 4'd1));
            schedule_pair:    assert (!gold_s_pair_valid || (since_go >= 6'd1 && since_go <= 6'd4 && gold_s_pair_chunk == since_go - 6'd1));
            schedule_half:    assert (gold_s_half_valid == (since_go >= 6'd2 && since_go <= 6'd5));
            schedule_chunks:  assert (!gold_s_half_valid || gold_s_half_chunk == since_go - 6'd2);
            schedule_search:  assert (gold_s_search_done == (since_go == 6'd6));
            schedule_offset:  assert (gold_s_offset_start == (since_go == 6'd7));
            schedule_divide:  assert (gold_s_u_subpixel_busy == (since_go >= 6'd8 && since_go <= 6'd11));
            schedule_step:    assert (gold_s_u_subpixel_step == (gold_s_u_subpixel_busy ? since_go - 6'd8 : 6'd0));
            schedule_done:    assert (gold_s_u_subpixel_done == (since_go == 6'd12));
        end
    end
