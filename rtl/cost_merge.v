// ===========================================================================
// cost_merge.v    best and second-best of two cost groups
// ===========================================================================

module cost_merge (
    input  wire [8:0] left_best,
    input  wire [8:0] left_second,
    input  wire [8:0] right_best,
    input  wire [8:0] right_second,
    output wire       left_wins,
    output wire [8:0] merged_best,
    output wire [8:0] merged_second
);

    // The left group holds the smaller disparities, so it wins ties
    assign left_wins = left_best <= right_best;

    wire [8:0] second_left_wins  = (left_second <= right_best) ? left_second : right_best;
    wire [8:0] second_right_wins = (left_best <= right_second) ? left_best : right_second;

    assign merged_best   = left_wins ? left_best : right_best;
    assign merged_second = left_wins ? second_left_wins : second_right_wins;

endmodule
