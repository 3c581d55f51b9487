// Combiner engine term
module combiner_term (
    input  wire [18:0] s1,
    input  wire [18:0] s2,
    input  wire [20:0] s3,
    input  wire [2:0]  weight,
    output reg  [71:0] real_term,
    output reg  [71:0] imag_term
);

    wire [19:0] real_value;
    wire [21:0] imag_value;
    wire [71:0] real_wide;
    wire [71:0] imag_wide;

    // Subtract the Gauss products
    assign real_value = {s1[18], s1} - {s2[18], s2};
    assign imag_value = {s3[20], s3} - {{3{s1[18]}}, s1} - {{3{s2[18]}}, s2};

    // Extend the signs
    assign real_wide = {{52{real_value[19]}}, real_value};
    assign imag_wide = {{50{imag_value[21]}}, imag_value};

    // Place the term at its pair weight, counted from 2^48
    always @(*) begin
        case (weight)
            3'd0: begin
                real_term = real_wide << 48;
                imag_term = imag_wide << 48;
            end
            3'd1: begin
                real_term = real_wide << 40;
                imag_term = imag_wide << 40;
            end
            3'd2: begin
                real_term = real_wide << 32;
                imag_term = imag_wide << 32;
            end
            3'd3: begin
                real_term = real_wide << 24;
                imag_term = imag_wide << 24;
            end
            3'd4: begin
                real_term = real_wide << 16;
                imag_term = imag_wide << 16;
            end
            3'd5: begin
                real_term = real_wide << 8;
                imag_term = imag_wide << 8;
            end
            3'd6: begin
                real_term = real_wide;
                imag_term = imag_wide;
            end
            default: begin
                real_term = 72'd0;
                imag_term = 72'd0;
            end
        endcase
    end

endmodule
