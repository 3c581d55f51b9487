// Lane pre-adders and multipliers
module engine_lane #(
    parameter CORRECTIONS = 0
) (
    input  wire [7:0]  row_real,
    input  wire [7:0]  row_imag,
    input  wire [7:0]  column_real,
    input  wire [7:0]  column_imag,
    output wire [18:0] s1_sum,
    output wire [18:0] s1_carry,
    output wire [18:0] s2_sum,
    output wire [18:0] s2_carry,
    output wire [20:0] s3_sum,
    output wire [20:0] s3_carry
);

    wire [8:0] row_total;
    wire [8:0] column_total;

    // Pre-add real and imaginary digits
    assign row_total = {row_real[7], row_real} + {row_imag[7], row_imag};
    assign column_total = {column_real[7], column_real} + {column_imag[7], column_imag};

    // Multiply real by real
    engine_multiply #(
        .WIDTH        (8),
        .RESULT_WIDTH (19),
        .CORRECTIONS  (CORRECTIONS)
    ) u_s1 (
        .a     (row_real),
        .b     (column_real),
        .sum   (s1_sum),
        .carry (s1_carry)
    );

    // Multiply imaginary by imaginary
    engine_multiply #(
        .WIDTH        (8),
        .RESULT_WIDTH (19),
        .CORRECTIONS  (CORRECTIONS)
    ) u_s2 (
        .a     (row_imag),
        .b     (column_imag),
        .sum   (s2_sum),
        .carry (s2_carry)
    );

    // Multiply the pre-added sums
    engine_multiply #(
        .WIDTH        (9),
        .RESULT_WIDTH (21),
        .CORRECTIONS  (CORRECTIONS)
    ) u_s3 (
        .a     (row_total),
        .b     (column_total),
        .sum   (s3_sum),
        .carry (s3_carry)
    );

endmodule
