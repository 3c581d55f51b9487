// Combiner rounding to FP64
module combiner_round (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         sum_valid,
    input  wire         magnitude_valid,
    input  wire [119:0] sum,
    input  wire [12:0]  scale,
    input  wire         special,
    output wire [63:0]  result
);

    wire         negative;
    wire [119:0] magnitude;
    wire [118:0] sign_change;
    wire [6:0]   sign_zeros;
    wire         power_of_two;
    wire [6:0]   leading_zeros;
    wire [13:0]  threshold;
    wire         magnitude_clock;
    reg  [119:0] magnitude_held;
    reg  [6:0]   leading_zeros_held;
    reg  [13:0]  threshold_held;
    reg          negative_held;
    reg          special_held;

    wire [12:0]  biased_exponent;
    wire         normal;
    wire         right_shift;
    wire         flush;
    wire [6:0]   shift_amount;
    wire [118:0] aligned;
    wire [118:0] shifted;
    wire         fraction_clock;
    reg  [51:0]  fraction;
    reg  [10:0]  exponent;
    reg          guard;
    reg          sticky;
    reg          overflow;
    reg          zero;
    reg          negative_final;
    reg          special_final;

    wire         round_up;
    wire [62:0]  rounded;

    // Take the magnitude
    assign negative = sum[119];
    assign magnitude = (sum ^ {120{negative}}) + {119'd0, negative};

    // Count the leading zeros where neighbouring bits first differ, so that the
    // sign's fanout stays off this path. That count belongs to the ones'
    // complement. The increment adds a leading bit only to a negative power of
    // two, whose count is then one less.
    assign sign_change = sum[119:1] ^ sum[118:0];

    combiner_leading_zeros u_count (
        .value ({sign_change, 1'b1}),
        .count (sign_zeros)
    );

    assign power_of_two = negative & ~|(~sum[119:1] & sum[118:0]);
    assign leading_zeros = sign_zeros + {6'd0, ~power_of_two};

    // Limit the left shift so that the last bit kept is 2^-1074
    assign threshold = {scale[12], scale} + 14'd1141;

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clock)
    );

    always @(posedge magnitude_clock) begin
        magnitude_held <= magnitude;
        leading_zeros_held <= leading_zeros;
        threshold_held <= threshold;
        negative_held <= negative;
        special_held <= special;
    end

    // Choose the normalizing shift
    assign right_shift = threshold_held[13];
    assign normal = ~right_shift & (|threshold_held[12:7] | (threshold_held[6:0] >= leading_zeros_held));
    assign biased_exponent = threshold_held[12:0] - {6'd0, leading_zeros_held} + 13'd1;
    assign flush = $signed(threshold_held) < -14'sd53;

    // A negative threshold shifts right by 64 first and then left by the
    // threshold plus 64. Otherwise bit 119 can only be the hidden bit, so the
    // shifter drops it.
    assign shift_amount = normal ? leading_zeros_held : {threshold_held[6] ^ right_shift, threshold_held[5:0]};
    assign aligned = right_shift ? {63'd0, magnitude_held[119:64]} : magnitude_held[118:0];
    assign shifted = aligned << shift_amount;

    clock_gate u_fraction_gate (
        .clk         (clk),
        .enable      (magnitude_valid),
        .test_enable (scan_en),
        .gated_clk   (fraction_clock)
    );

    always @(posedge fraction_clock) begin
        fraction <= flush ? 52'd0 : shifted[118:67];
        exponent <= normal ? biased_exponent[10:0] : 11'd0;
        guard <= ~flush & shifted[66];
        sticky <= |shifted[65:0] | (right_shift & |magnitude_held[63:0]);
        overflow <= normal & (|biased_exponent[12:11] | &biased_exponent[10:0]);
        zero <= &leading_zeros_held[6:3];
        negative_final <= negative_held;
        special_final <= special_held;
    end

    // Round to nearest even
    assign round_up = guard & (sticky | fraction[0]);
    assign rounded = {exponent, fraction} + {62'd0, round_up};

    assign result = special_final ? 64'h7ff8000000000000 :
                    zero ? 64'd0 :
                    overflow ? {negative_final, 11'h7ff, 52'd0} :
                    {negative_final, rounded};

endmodule
