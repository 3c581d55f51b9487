// Signed multiplier in carry-save form
module engine_multiply #(
    parameter WIDTH        = 8,
    parameter RESULT_WIDTH = 19,
    parameter CORRECTIONS  = 1
) (
    input  wire [WIDTH-1:0]        a,
    input  wire [WIDTH-1:0]        b,
    output wire [RESULT_WIDTH-1:0] sum,
    output wire [RESULT_WIDTH-1:0] carry
);

    // Baugh-Wooley rows leave out a constant of 2^WIDTH - 2^(2*WIDTH-1) a product.
    // CORRECTIONS says how many products have their constant added here, so one
    // lane can carry the constants of all lanes and the others carry none.
    localparam integer CORRECTION_VALUE = CORRECTIONS * ((1 << WIDTH) - (1 << (2 * WIDTH - 1)));
    localparam [RESULT_WIDTH-1:0] CORRECTION = CORRECTION_VALUE[RESULT_WIDTH-1:0];
    localparam [WIDTH-1:0] SIGN_MASK = {1'b1, {(WIDTH - 1){1'b0}}};

    // Three-to-two carry-save adder, returning {carry, sum}
    function [2*RESULT_WIDTH-1:0] add_carry_save;
        input [RESULT_WIDTH-1:0] x;
        input [RESULT_WIDTH-1:0] y;
        input [RESULT_WIDTH-1:0] z;
        reg   [RESULT_WIDTH-1:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            add_carry_save = {majority << 1, x ^ y ^ z};
        end
    endfunction

    // Four-to-two compressor, returning {carry, sum}
    function [2*RESULT_WIDTH-1:0] compress;
        input [RESULT_WIDTH-1:0] w;
        input [RESULT_WIDTH-1:0] x;
        input [RESULT_WIDTH-1:0] y;
        input [RESULT_WIDTH-1:0] z;
        reg   [RESULT_WIDTH-1:0] carry_in;
        reg   [RESULT_WIDTH-1:0] parity;
        reg   [RESULT_WIDTH-1:0] carry_out;
        begin
            carry_in = ((w & x) | (w & y) | (x & y)) << 1;
            parity = w ^ x ^ y ^ z;
            carry_out = (parity & carry_in) | (~parity & z);
            compress = {carry_out << 1, parity ^ carry_in};
        end
    endfunction

    wire [RESULT_WIDTH-1:0] rows [0:WIDTH-1];

    // Form the partial product rows
    genvar row;
    generate
        for (row = 0; row < WIDTH; row = row + 1) begin : g_row
            wire [WIDTH-1:0] terms;
            wire [WIDTH-1:0] inverted;
            wire [RESULT_WIDTH-1:0] extended;

            assign terms = a & {WIDTH{b[row]}};
            assign inverted = (row == WIDTH - 1) ? ~SIGN_MASK : SIGN_MASK;
            assign extended = {{(RESULT_WIDTH - WIDTH){1'b0}}, terms ^ inverted};

            // OR the correction into row 0, because the correction is a multiple
            // of 2^WIDTH and row 0 ends below bit WIDTH
            if (row == 0) begin : g_first
                assign rows[row] = extended | CORRECTION;
            end else begin : g_other
                assign rows[row] = extended << row;
            end
        end
    endgenerate

    // Reduce the rows to two
    generate
        if (WIDTH == 9) begin : g_nine_rows
            wire [RESULT_WIDTH-1:0] level1_sum [0:2];
            wire [RESULT_WIDTH-1:0] level1_carry [0:2];
            wire [RESULT_WIDTH-1:0] level2_sum [0:1];
            wire [RESULT_WIDTH-1:0] level2_carry [0:1];

            assign {level1_carry[0], level1_sum[0]} = add_carry_save(rows[0], rows[1], rows[2]);
            assign {level1_carry[1], level1_sum[1]} = add_carry_save(rows[3], rows[4], rows[5]);
            assign {level1_carry[2], level1_sum[2]} = add_carry_save(rows[6], rows[7], rows[8]);

            assign {level2_carry[0], level2_sum[0]} = add_carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
            assign {level2_carry[1], level2_sum[1]} = add_carry_save(level1_carry[1], level1_sum[2], level1_carry[2]);

            assign {carry, sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1], level2_carry[1]);
        end else begin : g_eight_rows
            wire [RESULT_WIDTH-1:0] level1_sum [0:1];
            wire [RESULT_WIDTH-1:0] level1_carry [0:1];

            assign {level1_carry[0], level1_sum[0]} = compress(rows[0], rows[1], rows[2], rows[3]);
            assign {level1_carry[1], level1_sum[1]} = compress(rows[4], rows[5], rows[6], rows[7]);

            assign {carry, sum} = compress(level1_sum[0], level1_carry[0], level1_sum[1], level1_carry[1]);
        end
    endgenerate

endmodule
