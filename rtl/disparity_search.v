// ===========================================================================
// disparity_search.v    right code window and Hamming cost lanes
// ===========================================================================

module disparity_search #(
    parameter LANES = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 code_go,
    input  wire                 code_valid,
    input  wire [9:0]           code_x,
    input  wire [8:0]           code_y,
    input  wire [23:0]          left_code,
    input  wire [23:0]          right_code,
    // Costs depend on the column alone, so a frame start needs no action here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 frame_start,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                  cost_go,
    output reg  [4:0]           cost_group,
    output reg  [9:0]           cost_x,
    output reg  [8:0]           cost_y,
    output reg  [5*LANES-1:0]   cost_lanes
);

    localparam GROUPS      = 64 / LANES;
    localparam GROUP_BITS  = $clog2(GROUPS);
    localparam LANE_BITS   = $clog2(LANES);
    localparam CODE_LANES  = 4;
    localparam CODE_COPIES = LANES / CODE_LANES;

    // =======================================================================
    // Window
    // =======================================================================

    wire capture = code_go & code_valid;
    wire window_clk;

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    // Entry d holds the right code of column x - d at bits 24d + 23 to 24d
    reg [1535:0] window;
    reg [9:0]    centre_x;
    reg [8:0]    centre_y;

    always @(posedge window_clk) begin
        window   <= {window[1511:0], right_code};
        centre_x <= code_x;
        centre_y <= code_y;
    end

    // One copy of the left code serves four lanes, because a single copy
    // buffered out to every lane was the longest path once placed. The keep
    // attribute stops synthesis from merging the copies.
    wire [24*CODE_COPIES-1:0] centre_codes;

    genvar copy;
    generate
        for (copy = 0; copy < CODE_COPIES; copy = copy + 1) begin : g_code
            reg [23:0] code;

            (* keep *)
            always @(posedge window_clk) begin
                code <= left_code;
            end

            assign centre_codes[24*copy +: 24] = code;
        end
    endgenerate

    // =======================================================================
    // Group issue
    // =======================================================================

    // Group in work, one-hot, one group a cycle
    reg [GROUPS-1:0]     select;
    reg [GROUP_BITS-1:0] group;

    wire issue = |select;
    wire select_clk;

    clock_gate u_select_gate (
        .clk       (clk),
        .enable    (capture | issue),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= {GROUPS{1'b0}};
            group  <= {GROUP_BITS{1'b0}};
        end else if (capture) begin
            select <= {{(GROUPS - 1){1'b0}}, 1'b1};
            group  <= {GROUP_BITS{1'b0}};
        end else begin
            select <= {select[GROUPS-2:0], 1'b0};
            group  <= group + 1'b1;
        end
    end

    // The window shifts at the capture edge, so a new centre may only arrive
    // in the last group's cycle or later.
    always @(posedge clk) begin
        if (capture) begin
            assert (!rst_n | (select[GROUPS-2:0] == {(GROUPS - 1){1'b0}}));
        end
    end

    // =======================================================================
    // Left edge
    // =======================================================================

    // Lane l of group g is past the edge when g * LANES + l > x. The flags
    // are formed for the next group and registered, so that the compare and
    // its fanout to every lane stay off the lanes' path.
    wire [9:0]            next_x     = capture ? code_x : centre_x;
    wire [GROUP_BITS-1:0] next_group = capture ? {GROUP_BITS{1'b0}} : group + 1'b1;
    wire [9-LANE_BITS:0]  edge_group = next_x[9:LANE_BITS];
    wire [LANE_BITS-1:0]  edge_lane  = next_x[LANE_BITS-1:0];
    wire [9-LANE_BITS:0]  group_wide = {{(10 - LANE_BITS - GROUP_BITS){1'b0}}, next_group};

    wire               group_past_edge = (group_wide > edge_group);
    wire               group_at_edge   = (group_wide == edge_group);
    wire [LANES-1:0]   lane_past_edge  = {{(LANES - 1){1'b1}}, 1'b0} << edge_lane;

    reg [LANES-1:0] past_edge;

    always @(posedge select_clk) begin
        past_edge <= {LANES{group_past_edge}} | ({LANES{group_at_edge}} & lane_past_edge);
    end

    // =======================================================================
    // Lanes
    // =======================================================================

    // Full adder, carry and sum
    function [1:0] full_add;
        input a;
        input b;
        input c;
        begin
            full_add = {(a & b) | (c & (a ^ b)), a ^ b ^ c};
        end
    endfunction

    // Ones of a 12-bit word by carry-save reduction, weights 1, 2, 4 and 8
    function [3:0] ones;
        input [11:0] value;
        reg   [1:0]  triple0;
        reg   [1:0]  triple1;
        reg   [1:0]  triple2;
        reg   [1:0]  triple3;
        reg   [1:0]  units;
        reg   [1:0]  units_final;
        reg   [1:0]  twos_a;
        reg   [1:0]  twos_b;
        reg   [1:0]  twos_final;
        begin
            triple0     = full_add(value[0], value[1], value[2]);
            triple1     = full_add(value[3], value[4], value[5]);
            triple2     = full_add(value[6], value[7], value[8]);
            triple3     = full_add(value[9], value[10], value[11]);
            units       = full_add(triple0[0], triple1[0], triple2[0]);
            units_final = {triple3[0] & units[0], triple3[0] ^ units[0]};
            twos_a      = full_add(triple0[1], triple1[1], triple2[1]);
            twos_b      = full_add(triple3[1], units[1], units_final[1]);
            twos_final  = {twos_a[0] & twos_b[0], twos_a[0] ^ twos_b[0]};
            ones        = {full_add(twos_a[1], twos_b[1], twos_final[1]), twos_final[0], units_final[0]};
        end
    endfunction

    // Each lane counts the ones of its two halves in the issue cycle and adds
    // the counts in the next. A full 24-bit count behind the select fanout
    // left under 1 ns of slack once placed.
    wire [8*LANES-1:0] lane_halves;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            // Each lane keeps its own copy of the group select, because one
            // select buffered out to every lane's mux took half the cycle once
            // placed. The keep attribute stops synthesis from merging the copies.
            reg [GROUPS-1:0] lane_select;

            (* keep *)
            always @(posedge select_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_select <= {GROUPS{1'b0}};
                end else if (capture) begin
                    lane_select <= {{(GROUPS - 1){1'b0}}, 1'b1};
                end else begin
                    lane_select <= {lane_select[GROUPS-2:0], 1'b0};
                end
            end

            // Group select
            reg [23:0] candidate;
            integer    k;

            always @(*) begin
                candidate = 24'd0;
                for (k = 0; k < GROUPS; k = k + 1) begin
                    candidate = candidate | (window[24*(k*LANES+l) +: 24] & {24{lane_select[k]}});
                end
            end

            // Half counts, 12 and 12 past the edge
            wire [23:0] difference = candidate ^ centre_codes[24*(l/CODE_LANES) +: 24];

            assign lane_halves[8*l +: 8] = past_edge[l] ? 8'hCC : {ones(difference[23:12]), ones(difference[11:0])};
        end
    endgenerate

    // =======================================================================
    // Count stage
    // =======================================================================

    wire count_clk;

    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (issue),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    reg [8*LANES-1:0]    halves;
    reg [GROUP_BITS-1:0] count_group;
    reg [9:0]            count_x;
    reg [8:0]            count_y;
    reg                  count_go;

    always @(posedge count_clk) begin
        halves      <= lane_halves;
        count_group <= group;
        count_x     <= centre_x;
        count_y     <= centre_y;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_go <= 1'b0;
        end else begin
            count_go <= issue;
        end
    end

    // =======================================================================
    // Cost bus
    // =======================================================================

    wire [5*LANES-1:0] lane_costs;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_sum
            assign lane_costs[5*l +: 5] = {1'b0, halves[8*l+4 +: 4]} + {1'b0, halves[8*l +: 4]};
        end
    endgenerate

    wire cost_clk;

    clock_gate u_cost_gate (
        .clk       (clk),
        .enable    (count_go),
        .scan_en   (scan_en),
        .gated_clk (cost_clk)
    );

    always @(posedge cost_clk) begin
        cost_lanes <= lane_costs;
        cost_group <= {{(5 - GROUP_BITS){1'b0}}, count_group};
        cost_x     <= count_x;
        cost_y     <= count_y;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_go <= 1'b0;
        end else begin
            cost_go <= count_go;
        end
    end

endmodule
