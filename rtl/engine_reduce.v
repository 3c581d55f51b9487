// Lane reduction tree
module engine_reduce #(
    parameter WIDTH     = 19,
    parameter HELD_ROWS = 4
) (
    input  wire               clk,
    input  wire [8*WIDTH-1:0] sums,
    input  wire [8*WIDTH-1:0] carries,
    output wire [WIDTH-1:0]   total
);

    // Four-to-two compressor, returning {carry, sum}
    function [2*WIDTH-1:0] compress;
        input [WIDTH-1:0] w;
        input [WIDTH-1:0] x;
        input [WIDTH-1:0] y;
        input [WIDTH-1:0] z;
        reg   [WIDTH-1:0] carry_in;
        reg   [WIDTH-1:0] parity;
        reg   [WIDTH-1:0] carry_out;
        begin
            carry_in = ((w & x) | (w & y) | (x & y)) << 1;
            parity = w ^ x ^ y ^ z;
            carry_out = (parity & carry_in) | (~parity & z);
            compress = {carry_out << 1, parity ^ carry_in};
        end
    endfunction

    // Rows are packed as {carry, sum} pairs, lowest pair first
    wire [8*WIDTH-1:0] level1;
    wire [8*WIDTH-1:0] level2_rows;
    wire [4*WIDTH-1:0] level2;
    wire [4*WIDTH-1:0] level3_rows;
    wire [2*WIDTH-1:0] level3;

    // Compress lane pairs
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            assign level1[2*pair*WIDTH +: 2*WIDTH] = compress(
                sums[2*pair*WIDTH +: WIDTH],
                carries[2*pair*WIDTH +: WIDTH],
                sums[(2*pair+1)*WIDTH +: WIDTH],
                carries[(2*pair+1)*WIDTH +: WIDTH]);
        end
    endgenerate

    // Hold eight or four rows between the stages
    generate
        if (HELD_ROWS == 8) begin : g_hold_eight
            reg [8*WIDTH-1:0] held;

            always @(posedge clk) begin
                held <= level1;
            end

            assign level2_rows = held;
            assign level3_rows = level2;
        end else begin : g_hold_four
            reg [4*WIDTH-1:0] held;

            always @(posedge clk) begin
                held <= level2;
            end

            assign level2_rows = level1;
            assign level3_rows = held;
        end
    endgenerate

    // Compress lane quads
    assign level2[0 +: 2*WIDTH] = compress(
        level2_rows[0 +: WIDTH],
        level2_rows[WIDTH +: WIDTH],
        level2_rows[2*WIDTH +: WIDTH],
        level2_rows[3*WIDTH +: WIDTH]);
    assign level2[2*WIDTH +: 2*WIDTH] = compress(
        level2_rows[4*WIDTH +: WIDTH],
        level2_rows[5*WIDTH +: WIDTH],
        level2_rows[6*WIDTH +: WIDTH],
        level2_rows[7*WIDTH +: WIDTH]);

    // Compress to two rows and add
    assign level3 = compress(
        level3_rows[0 +: WIDTH],
        level3_rows[WIDTH +: WIDTH],
        level3_rows[2*WIDTH +: WIDTH],
        level3_rows[3*WIDTH +: WIDTH]);
    assign total = level3[0 +: WIDTH] + level3[WIDTH +: WIDTH];

endmodule
