    // =======================================================================
    // slot_spacing.sv    phase delay slots two cycles apart
    // =======================================================================

    // Slots at least two cycles apart, as the phase delay requires
    reg slot_before;

    always @(posedge clk)
        slot_before <= push | pop | flush | frame_start;

    always @(*) begin
        if (slot_before)
            assume (!(push | pop | flush));
    end
