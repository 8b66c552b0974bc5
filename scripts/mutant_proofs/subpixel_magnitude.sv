    // =======================================================================
    // subpixel_magnitude.sv    invariant of the magnitude start mutant
    // =======================================================================

    // The mutant shifts one extra bit in at start, and each step pushes it
    // further up, so the copies agree on the low step bits while busy and
    // on all four when done. A reset in mid-division leaves them apart until
    // the next division.
    wire [3:0] magnitude_same = ~(gold_s_u_subpixel_magnitude ^ gate_s_u_subpixel_magnitude);
    wire [3:0] magnitude_due  = gold_s_u_subpixel_done ? 4'hF :
                                gold_s_u_subpixel_busy ? ~(4'hF << gold_s_u_subpixel_step) : 4'h0;

    always @(*) begin
        magnitude_settled: assert ((magnitude_same & magnitude_due) == magnitude_due);
    end
