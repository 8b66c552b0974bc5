    // =======================================================================
    // final_go_reset.sv    final_go low while the core is in reset
    // =======================================================================

    // final_go comes from a flop of cost_accumulator that the same reset clears
    always @(*) begin
        if (!rst_n)
            assume (!final_go);
    end
