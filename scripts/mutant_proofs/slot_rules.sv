    // =======================================================================
    // slot_rules.sv    slot bus rules at the unwrap inputs
    // =======================================================================

    // Slot bus rules that slot_control and stream_input give the unwrap
    reg [3:0]  slot_age;
    reg [12:0] frame_pushes;
    reg        frame_open;
    reg        error_before;
    reg [12:0] delay_before;
    reg        early_before;

    // A frame that fails before its 32nd push
    wire early = early_before || (frame_error && frame_pushes < 13'd32);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_age     <= 4'd15;
            frame_pushes <= 13'd0;
            frame_open   <= 1'b0;
            error_before <= 1'b0;
            delay_before <= 13'd0;
            early_before <= 1'b0;
        end else begin
            early_before <= early && !frame_start;
            error_before <= frame_error;
            delay_before <= frame_delay;

            if (slot_go)
                slot_age <= 4'd0;
            else if (slot_age != 4'd15)
                slot_age <= slot_age + 4'd1;

            if (frame_start) begin
                frame_pushes <= 13'd0;
                frame_open   <= 1'b1;
            end else if (slot_go && slot_pixel && frame_pushes != 13'h1FFF) begin
                frame_pushes <= frame_pushes + 13'd1;
            end
        end
    end

    // Slots come at most every eight cycles, inside a frame, and never with
    // frame_start. The first row is at least 64 pixels long, so a slot of
    // the first 64 carries a pixel unless the frame has failed. The error
    // index trails the pixels pushed by three at most, so a frame that fails
    // before its 32nd push has its error in row 0. D is 11 (W + 2) / 2 plus
    // a few slots, and holds through the frame.
    always @(*) begin
        if (rst_n) begin
            if (slot_go)
                assume (slot_age >= 4'd7 && frame_open && !frame_start);
            if (frame_start)
                assume (slot_age >= 4'd7 && !frame_error);
            if (slot_go && !slot_pixel && frame_pushes < 13'd64)
                assume (frame_error);
            if (error_before && !frame_start)
                assume (frame_error);
            if (early && !frame_start)
                assume (error_index_y == 9'd0);
            if (gold_s_lead)
                assume (frame_delay >= 13'd32 && frame_delay <= 13'd4000 && (frame_start || frame_delay == delay_before));
            if (slot_go && gold_s_first_slot)
                assume (frame_height >= 9'd8 && frame_height <= 9'd480 && frame_width >= 10'd64 && frame_width <= 10'd640);
        end
    end
