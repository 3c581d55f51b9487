// Combiner term alignment
module combiner_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        term_valid,
    input  wire        term_first,
    input  wire        term_last,
    input  wire [75:0] term_s1,
    input  wire [75:0] term_s2,
    input  wire [83:0] term_s3,
    input  wire [11:0] term_weight,
    output reg         align_valid,
    output reg         align_first,
    output reg         align_last,
    output reg  [71:0] real_a,
    output reg  [71:0] real_b,
    output reg  [71:0] imag_a,
    output reg  [71:0] imag_b
);

    wire [71:0] real_term0;
    wire [71:0] real_term1;
    wire [71:0] real_term2;
    wire [71:0] real_term3;
    wire [71:0] imag_term0;
    wire [71:0] imag_term1;
    wire [71:0] imag_term2;
    wire [71:0] imag_term3;
    wire [71:0] real_sum;
    wire [71:0] real_carry;
    wire [71:0] imag_sum;
    wire [71:0] imag_carry;
    wire        align_clock;

    // Form each engine's terms
    combiner_term u_term0 (
        .s1        (term_s1[18:0]),
        .s2        (term_s2[18:0]),
        .s3        (term_s3[20:0]),
        .weight    (term_weight[2:0]),
        .real_term (real_term0),
        .imag_term (imag_term0)
    );

    combiner_term u_term1 (
        .s1        (term_s1[37:19]),
        .s2        (term_s2[37:19]),
        .s3        (term_s3[41:21]),
        .weight    (term_weight[5:3]),
        .real_term (real_term1),
        .imag_term (imag_term1)
    );

    combiner_term u_term2 (
        .s1        (term_s1[56:38]),
        .s2        (term_s2[56:38]),
        .s3        (term_s3[62:42]),
        .weight    (term_weight[8:6]),
        .real_term (real_term2),
        .imag_term (imag_term2)
    );

    combiner_term u_term3 (
        .s1        (term_s1[75:57]),
        .s2        (term_s2[75:57]),
        .s3        (term_s3[83:63]),
        .weight    (term_weight[11:9]),
        .real_term (real_term3),
        .imag_term (imag_term3)
    );

    // Compress four terms to two vectors per part
    combiner_compress u_real_compress (
        .a     (real_term0),
        .b     (real_term1),
        .c     (real_term2),
        .d     (real_term3),
        .sum   (real_sum),
        .carry (real_carry)
    );

    combiner_compress u_imag_compress (
        .a     (imag_term0),
        .b     (imag_term1),
        .c     (imag_term2),
        .d     (imag_term3),
        .sum   (imag_sum),
        .carry (imag_carry)
    );

    // Register valid term sets only
    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clk   (align_clock)
    );

    always @(posedge align_clock) begin
        align_first <= term_first;
        align_last <= term_last;
        real_a <= real_sum;
        real_b <= real_carry;
        imag_a <= imag_sum;
        imag_b <= imag_carry;
    end

    // Track the valid term sets
    always @(posedge clk) begin
        if (!rst_n)
            align_valid <= 1'b0;
        else
            align_valid <= term_valid;
    end

endmodule
