    // =======================================================================
    // prefetch_order.sv    invariants of the read-ahead mutant at unwrap
    // =======================================================================

    // Frame progress of the original, in pushes and slots
    wire [15:0] pushed_words = {7'd0, gold_s_u_phase_delay_write_word} * 16'd10 + {12'd0, gold_s_u_phase_delay_write_lane};

    always @(*) begin
        if (rst_n) begin
            order_lane:    assert (gold_s_u_phase_delay_write_lane <= 4'd9);
            order_pointer: assert (frame_pushes >= 13'd5120 || pushed_words == {3'd0, frame_pushes});
            order_gold:    assert (gold_s_u_phase_delay_ahead_loaded == (frame_pushes >= 13'd22));
            order_gate:    assert (gate_s_u_phase_delay_ahead_loaded == (frame_pushes >= 13'd24));
            order_first:   assert (!gold_s_first_slot || (gold_s_lead && gold_s_slot_count == 13'd0));
            order_run:     assert (!gold_s_run || (!gold_s_lead && gold_s_slot_count >= 13'd32));
            order_early:   assert (!early || frame_start || frame_error);
            order_delay:   assert (!gold_s_lead || frame_start || gold_s_slot_count <= frame_delay);
            order_count:   assert (!gold_s_lead || frame_pushes <= gold_s_slot_count);
            order_lead:    assert (!(gold_s_lead || gold_s_run) || frame_start || early || frame_pushes >= 13'd32
                                   || frame_pushes >= gold_s_slot_count);
            order_pop:     assert (!gold_s_slot_is_pixel || frame_start || early || frame_pushes >= 13'd32);
            order_sizes:   assert (!(gold_s_lead || gold_s_run) || gold_s_first_slot
                                   || (gold_s_height_last >= 9'd7 && gold_s_height_last <= 9'd479
                                       && gold_s_width_last >= 10'd63 && gold_s_width_last <= 10'd639
                                       && gold_s_row_last == gold_s_width_last + 10'd2));
            order_start:   assert (!gold_s_lead || (gold_s_out_x == 10'd0 && gold_s_out_y == 9'd0
                                   && gold_s_u_phase_delay_read_lane == 4'd0 && gold_s_u_phase_delay_read_word == 9'd0));
            order_raster:  assert (!gold_s_run || (gold_s_out_y <= gold_s_height_last && gold_s_out_x <= gold_s_row_last
                                   && !(gold_s_out_y == gold_s_height_last && gold_s_out_x > gold_s_width_last)));
            order_limit:   assert (!gold_s_a_valid || gold_s_a_row_limit >= 9'd5);
            order_quiet:   assert (slot_age < 4'd5 || !(gold_s_u_phase_delay_read_request || gate_s_u_phase_delay_read_request
                                   || gold_s_u_phase_delay_memory_enable || gate_s_u_phase_delay_memory_enable
                                   || gold_s_u_phase_delay_capture_0 || gate_s_u_phase_delay_capture_0
                                   || gold_s_u_phase_delay_capture_1 || gate_s_u_phase_delay_capture_1));
            order_request: assert (!(gold_s_u_phase_delay_read_request || gate_s_u_phase_delay_read_request) || slot_age == 4'd0);
        end
    end

    // Both copies write the phase SRAMs alike, and after the 21st push no
    // longer at words 0 and 1 while the frame leads
    wire gold_writes = gold_s_u_phase_delay_memory_enable & gold_s_u_phase_delay_memory_write;
    wire gate_writes = gate_s_u_phase_delay_memory_enable & gate_s_u_phase_delay_memory_write;

    always @(*) begin
        same_writes:  assert (gold_writes == gate_writes);
        same_address: assert (!gold_writes || gold_s_u_phase_delay_memory_address == gate_s_u_phase_delay_memory_address);
        if (rst_n && gold_s_lead && frame_pushes >= 13'd21)
            late_writes: assert (!gold_writes || gold_s_u_phase_delay_memory_address >= 9'd2);
    end

    // Words 0 and 1 as the read-ahead buffers hold them, once each copy's
    // read has landed, which takes five cycles at most after its slot
    wire [119:0] word_0 = {u_phase_delay_u_phase_1_u_macro_word_0[55:0], u_phase_delay_u_phase_0_u_macro_word_0};
    wire [119:0] word_1 = {u_phase_delay_u_phase_1_u_macro_word_1[55:0], u_phase_delay_u_phase_0_u_macro_word_1};

    function landed(input [12:0] pushes, input [12:0] due);
        landed = pushes > due || (pushes == due && slot_age >= 4'd5);
    endfunction

    always @(*) begin
        if (rst_n && gold_s_lead) begin
            gold_word_0: assert (!landed(frame_pushes, 13'd21) || gold_s_u_phase_delay_buffer_0 == word_0);
            gold_word_1: assert (!landed(frame_pushes, 13'd22) || gold_s_u_phase_delay_buffer_1 == word_1);
            gate_word_0: assert (!landed(frame_pushes, 13'd23) || gate_s_u_phase_delay_buffer_0 == word_0);
            gate_word_1: assert (!landed(frame_pushes, 13'd24) || gate_s_u_phase_delay_buffer_1 == word_1);
        end
    end

    // From then on the mutant's read side matches the original's
    wire settled = rst_n && (gold_s_lead || gold_s_run) && !early && landed(frame_pushes, 13'd24);

    always @(*) begin
        if (settled) begin
            settled_request: assert (gold_s_u_phase_delay_read_request == gate_s_u_phase_delay_read_request);
            settled_address: assert (!gold_s_u_phase_delay_read_request
                                     || (gold_s_u_phase_delay_read_address == gate_s_u_phase_delay_read_address
                                         && gold_s_u_phase_delay_read_buffer == gate_s_u_phase_delay_read_buffer));
            settled_enable:  assert (gold_s_u_phase_delay_memory_enable == gate_s_u_phase_delay_memory_enable);
            settled_memory:  assert (!gold_s_u_phase_delay_memory_enable
                                     || (gold_s_u_phase_delay_memory_write == gate_s_u_phase_delay_memory_write
                                         && gold_s_u_phase_delay_memory_address == gate_s_u_phase_delay_memory_address
                                         && (gold_s_u_phase_delay_memory_write
                                             || gold_s_u_phase_delay_memory_buffer == gate_s_u_phase_delay_memory_buffer)));
            settled_capture: assert (gold_s_u_phase_delay_capture_0 == gate_s_u_phase_delay_capture_0
                                     && gold_s_u_phase_delay_capture_1 == gate_s_u_phase_delay_capture_1);
            settled_buffers: assert (gold_s_u_phase_delay_buffer_0 == gate_s_u_phase_delay_buffer_0
                                     && gold_s_u_phase_delay_buffer_1 == gate_s_u_phase_delay_buffer_1);
        end
    end

    // A phase that the copies read differently only reaches fill pixels
    wire complete = !frame_error
                  || (error_index_y > gold_s_a_row_limit)
                  || ((error_index_y == gold_s_a_row_limit) && (error_index_x > gold_s_a_column_limit));

    always @(*) begin
        fill_phase:   assert (!(gold_s_a_valid && complete) || gold_s_u_phase_delay_pop_phase == gate_s_u_phase_delay_pop_phase);
        fill_product: assert (gold_s_b_fill || (gold_s_b_product_low == gate_s_b_product_low
                                                && gold_s_b_product_high == gate_s_b_product_high));
        fill_base:    assert (gold_s_c_fill || gold_s_c_base == gate_s_c_base);
    end
