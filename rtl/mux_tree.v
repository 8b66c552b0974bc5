// ===========================================================================
// mux_tree.v    binary multiplexer tree over packed values
// ===========================================================================

module mux_tree #(
    parameter WIDTH      = 9,
    parameter INDEX_BITS = 6
) (
    input  wire [(WIDTH << INDEX_BITS)-1:0] values,
    input  wire [INDEX_BITS-1:0]            index,
    output wire [WIDTH-1:0]                 value
);

    // Level l holds 2^(INDEX_BITS-l) values from offset 2^(INDEX_BITS+1) - 2^(INDEX_BITS+1-l)
    localparam NODES = (2 << INDEX_BITS) - 1;

    wire [WIDTH*NODES-1:0] tree;

    assign tree[(WIDTH << INDEX_BITS)-1:0] = values;

    genvar level;
    genvar node;
    generate
        for (level = 1; level <= INDEX_BITS; level = level + 1) begin : gen_level
            localparam INPUTS  = (2 << INDEX_BITS) - (2 << (INDEX_BITS + 1 - level));
            localparam OUTPUTS = (2 << INDEX_BITS) - (2 << (INDEX_BITS - level));
            localparam COUNT   = 1 << (INDEX_BITS - level);

            for (node = 0; node < COUNT; node = node + 1) begin : gen_node
                assign tree[WIDTH*(OUTPUTS+node) +: WIDTH] = index[level-1] ? tree[WIDTH*(INPUTS+2*node+1) +: WIDTH] : tree[WIDTH*(INPUTS+2*node) +: WIDTH];
            end
        end
    endgenerate

    assign value = tree[WIDTH*(NODES-1) +: WIDTH];

endmodule
