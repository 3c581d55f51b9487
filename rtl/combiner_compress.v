// Combiner 4:2 compressor
module combiner_compress (
    input  wire [71:0] a,
    input  wire [71:0] b,
    input  wire [71:0] c,
    input  wire [71:0] d,
    output wire [71:0] sum,
    output wire [71:0] carry
);

    wire [71:0] first_sum;
    wire [70:0] first_majority;
    wire [71:0] first_carry;
    wire [70:0] second_majority;

    // Add a, b and c
    assign first_sum = a ^ b ^ c;
    assign first_majority = (a[70:0] & b[70:0]) | (a[70:0] & c[70:0]) | (b[70:0] & c[70:0]);
    assign first_carry = {first_majority, 1'b0};

    // Add d, dropping the carry out
    assign sum = first_sum ^ first_carry ^ d;
    assign second_majority = (first_sum[70:0] & first_carry[70:0]) | (first_sum[70:0] & d[70:0]) | (first_carry[70:0] & d[70:0]);
    assign carry = {second_majority, 1'b0};

endmodule
