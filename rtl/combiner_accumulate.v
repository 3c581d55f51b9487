// Combiner carry-save accumulator
module combiner_accumulate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        align_valid,
    input  wire        align_first,
    input  wire        align_last,
    input  wire [71:0] real_a,
    input  wire [71:0] real_b,
    input  wire [71:0] imag_a,
    input  wire [71:0] imag_b,
    output reg         sum_done,
    output wire        sum_zero,
    output reg  [71:0] pass_real,
    output reg  [71:0] pass_imag
);

    reg  [71:0] real_sum;
    reg  [71:0] real_carry;
    reg  [71:0] imag_sum;
    reg  [71:0] imag_carry;
    wire [71:0] real_sum_kept;
    wire [71:0] real_carry_kept;
    wire [71:0] imag_sum_kept;
    wire [71:0] imag_carry_kept;
    wire [71:0] real_sum_next;
    wire [71:0] real_carry_next;
    wire [71:0] imag_sum_next;
    wire [71:0] imag_carry_next;
    wire [71:0] real_total;
    wire [71:0] imag_total;
    wire [71:0] real_zero_bits;
    wire [71:0] imag_zero_bits;
    wire        loop_clock;
    wire        pass_clock;

    // Clear at the first term set of an element
    assign real_sum_kept = real_sum & {72{~align_first}};
    assign real_carry_kept = real_carry & {72{~align_first}};
    assign imag_sum_kept = imag_sum & {72{~align_first}};
    assign imag_carry_kept = imag_carry & {72{~align_first}};

    // Add the new vectors to the running sums
    combiner_compress u_real_loop (
        .a     (real_sum_kept),
        .b     (real_carry_kept),
        .c     (real_a),
        .d     (real_b),
        .sum   (real_sum_next),
        .carry (real_carry_next)
    );

    combiner_compress u_imag_loop (
        .a     (imag_sum_kept),
        .b     (imag_carry_kept),
        .c     (imag_a),
        .d     (imag_b),
        .sum   (imag_sum_next),
        .carry (imag_carry_next)
    );

    // Hold without a valid term set
    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (align_valid),
        .test_enable (scan_en),
        .gated_clk   (loop_clock)
    );

    always @(posedge loop_clock) begin
        real_sum <= real_sum_next;
        real_carry <= real_carry_next;
        imag_sum <= imag_sum_next;
        imag_carry <= imag_carry_next;
    end

    // Flag the closed pass sum
    always @(posedge clk) begin
        if (!rst_n)
            sum_done <= 1'b0;
        else
            sum_done <= align_valid & align_last;
    end

    // Resolve the carries
    assign real_total = real_sum + real_carry;
    assign imag_total = imag_sum + imag_carry;

    // Detect a zero pass without the carry chain, to keep it off the merge
    // control path. With every lower sum bit zero, the carry into a bit is the
    // OR of the operands one bit down, and the bit is zero when that carry
    // equals the XOR of its own operands.
    assign real_zero_bits = (real_sum ^ real_carry) ^ {real_sum[70:0] | real_carry[70:0], 1'b0};
    assign imag_zero_bits = (imag_sum ^ imag_carry) ^ {imag_sum[70:0] | imag_carry[70:0], 1'b0};
    assign sum_zero = ~|real_zero_bits & ~|imag_zero_bits;

    // Register the pass sums
    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (sum_done),
        .test_enable (scan_en),
        .gated_clk   (pass_clock)
    );

    always @(posedge pass_clock) begin
        pass_real <= real_total;
        pass_imag <= imag_total;
    end

endmodule
