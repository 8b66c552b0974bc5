    // =======================================================================
    // pair_valid.sv    invariants of the pair_valid reset mutant
    // =======================================================================

    // The mutant's pair_valid keeps its value into the first reset cycle
    // only, and the pair stage it loads then is read at no half_valid
    always @(*) begin
        pair_valid_released: assert (!rst_n || gold_s_pair_valid == gate_s_pair_valid);
        half_stage_loaded:   assert (!gold_s_half_valid || (gold_s_half_best_q == gate_s_half_best_q
                                                          && gold_s_half_second_q == gate_s_half_second_q
                                                          && gold_s_half_index_q == gate_s_half_index_q));
    end
