// One-hot word select

module ltc_select #(
    parameter WIDTH = 32,
    parameter INPUTS = 8,
    parameter SELECT_BITS = 3
) (
    input  wire [WIDTH*INPUTS-1:0] data,
    input  wire [SELECT_BITS-1:0]  select,
    output reg  [WIDTH-1:0]        q
);

    // Decode the select
    wire [INPUTS-1:0] hit;

    genvar n;

    generate
        for (n = 0; n < INPUTS; n = n + 1) begin : g_hit
            localparam [SELECT_BITS-1:0] INDEX = n;

            assign hit[n] = select == INDEX;
        end
    endgenerate

    // Merge the selected word. An AND-OR plane maps onto AOI cells at about
    // half the area of a tree of two-input multiplexers.
    integer i;

    always @(*) begin
        q = {WIDTH{1'b0}};
        for (i = 0; i < INPUTS; i = i + 1)
            q = q | (data[WIDTH*i +: WIDTH] & {WIDTH{hit[i]}});
    end

endmodule
