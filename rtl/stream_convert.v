// Part alignment and digit recoding of one staging bank
module stream_convert (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         row_read,
    input  wire         col_read,
    input  wire [11:0]  row_shift,
    input  wire [11:0]  col_shift,
    input  wire [255:0] read_data,
    output wire [223:0] digits
);

    // Follow the word through the stages
    reg read_taken;
    reg read_row;
    reg align_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
            align_taken <= 1'b0;
        end else begin
            read_taken <= row_read | col_read;
            align_taken <= read_taken;
        end
        read_row <= row_read;
    end

    // Take the shift base of the reading slicer
    wire [11:0] base = read_row ? row_shift : col_shift;

    // Gate the stage registers
    wire distance_clock;
    wire align_clock;

    clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (read_taken),
        .test_enable (scan_en),
        .gated_clk   (distance_clock)
    );

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (align_taken),
        .test_enable (scan_en),
        .gated_clk   (align_clock)
    );

    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : parts
            wire [63:0] value = read_data[64*part +: 64];
            wire [10:0] field = value[62:52];
            wire        normal = (field != 11'd0);

            // Measure the shift distance
            wire [10:0] field_floor = {field[10:1], field[0] | !normal};
            wire [12:0] distance = {1'b0, base} - {2'b00, field_floor};

            // Register the significand and distance
            reg  [52:0] significand;
            reg         negative;
            reg  [6:0]  shift_amount;
            reg         beyond;

            always @(posedge distance_clock) begin
                significand <= {normal, value[51:0]};
                negative <= value[63];
                shift_amount <= distance[6:0];
                beyond <= |distance[12:7];
            end

            // Place the significand at bit 53 and shift it right, keeping
            // bits 53 to 0. Amounts below 53 leave a left shift, which an
            // all-subnormal vector needs.
            wire [105:0] window = {significand, 53'd0};
            wire [105:0] step64 = shift_amount[6] ? {64'd0, window[105:64]} : window;
            wire [84:0]  step32 = shift_amount[5] ? {11'd0, step64[105:32]} : step64[84:0];
            wire [68:0]  step16 = shift_amount[4] ? step32[84:16] : step32[68:0];
            wire [60:0]  step8 = shift_amount[3] ? step16[68:8] : step16[60:0];
            wire [56:0]  step4 = shift_amount[2] ? step8[60:4] : step8[56:0];
            wire [54:0]  step2 = shift_amount[1] ? step4[56:2] : step4[54:0];
            wire [53:0]  step1 = shift_amount[0] ? step2[54:1] : step2[53:0];
            wire [53:0]  magnitude = beyond ? 54'd0 : step1;

            // Apply the sign
            reg  [55:0]  inverted;
            reg          carry_in;

            always @(posedge align_clock) begin
                inverted <= {2'b00, magnitude} ^ {56{negative}};
                carry_in <= negative;
            end

            // Recode into seven signed digits
            wire [55:0] offset = {7{8'h80}};
            wire [55:0] recoded = (inverted + offset) + {55'd0, carry_in};

            assign digits[56*part +: 56] = recoded ^ offset;
        end
    endgenerate

endmodule
