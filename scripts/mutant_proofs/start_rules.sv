    // =======================================================================
    // start_rules.sv    subpixel divider start rules
    // =======================================================================

    // start outside reset and never while busy, as the divider asserts
    always @(*) begin
        if (!rst_n || gold_s_busy)
            assume (!start);
    end
