// Shared exponent of each staged vector
module stream_exponent (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   entry_loaded,
    input  wire         entry_first,
    input  wire         entry_last,
    input  wire [1:0]   entry_slot,
    input  wire [251:0] entry0_fields,
    input  wire [251:0] entry1_fields,
    output reg          final_valid,
    output reg  [1:0]   final_slot,
    output reg  [47:0]  slot_shift,
    output reg  [3:0]   slot_special
);

    // Summarize each new beat
    wire [21:0]  lane_exponent;
    wire [103:0] lane_fraction;
    wire [1:0]   lane_special;

    genvar lane;
    genvar part;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            wire [10:0] field [0:3];
            wire [10:0] finite [0:3];
            wire [51:0] fraction [0:3];
            wire [51:0] tiny [0:3];
            wire [3:0]  infinite;

            // Split the parts of the entry
            for (part = 0; part < 4; part = part + 1) begin : parts
                if (lane == 0) begin : even
                    assign field[part] = entry0_fields[63*part+52 +: 11];
                    assign fraction[part] = entry0_fields[63*part +: 52];
                end else begin : odd
                    assign field[part] = entry1_fields[63*part+52 +: 11];
                    assign fraction[part] = entry1_fields[63*part +: 52];
                end
                assign infinite[part] = &field[part];
                assign finite[part] = field[part] & {11{!infinite[part]}};
                assign tiny[part] = (field[part] == 11'd0) ? fraction[part] : 52'd0;
            end

            // Compare all six pairs side by side, which is shorter than a tree
            wire ge01 = (finite[0] >= finite[1]);
            wire ge02 = (finite[0] >= finite[2]);
            wire ge03 = (finite[0] >= finite[3]);
            wire ge12 = (finite[1] >= finite[2]);
            wire ge13 = (finite[1] >= finite[3]);
            wire ge23 = (finite[2] >= finite[3]);
            wire pick0 = ge01 & ge02 & ge03;
            wire pick1 = !ge01 & ge12 & ge13;
            wire pick2 = !ge02 & !ge12 & ge23;
            wire pick3 = !ge03 & !ge13 & !ge23;

            // Keep the largest finite field
            assign lane_exponent[11*lane +: 11] = (finite[0] & {11{pick0}}) | (finite[1] & {11{pick1}}) |
                                                  (finite[2] & {11{pick2}}) | (finite[3] & {11{pick3}});
            assign lane_fraction[52*lane +: 52] = tiny[0] | tiny[1] | tiny[2] | tiny[3];
            assign lane_special[lane] = |infinite;
        end
    endgenerate

    // Register the beat summary
    wire        summary_clock;
    reg         summary_valid;
    reg         summary_first;
    reg         summary_last;
    reg  [1:0]  summary_slot;
    reg  [10:0] summary_exponent;
    reg  [51:0] summary_fraction;
    reg         summary_special;

    clock_gate u_summary_gate (
        .clk         (clk),
        .enable      (|entry_loaded),
        .test_enable (scan_en),
        .gated_clk   (summary_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            summary_valid <= 1'b0;
            summary_last <= 1'b0;
        end else begin
            summary_valid <= |entry_loaded;
            summary_last <= entry_loaded[1] & entry_last;
        end
        summary_first <= entry_first;
        summary_slot <= entry_slot;
    end

    always @(posedge summary_clock) begin
        if (entry_loaded[1]) begin
            summary_exponent <= lane_exponent[21:11];
            summary_fraction <= lane_fraction[103:52];
            summary_special <= lane_special[1];
        end else begin
            summary_exponent <= lane_exponent[10:0];
            summary_fraction <= lane_fraction[51:0];
            summary_special <= lane_special[0];
        end
    end

    // Accumulate the beats of one vector
    wire        sum_clock;
    reg  [10:0] sum_exponent;
    reg  [51:0] sum_fraction;
    reg         sum_special;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (summary_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    wire [10:0] larger = (summary_exponent > sum_exponent) ? summary_exponent : sum_exponent;

    always @(posedge sum_clock) begin
        if (summary_first) begin
            sum_exponent <= summary_exponent;
            sum_fraction <= summary_fraction;
            sum_special <= summary_special;
        end else begin
            sum_exponent <= larger;
            sum_fraction <= sum_fraction | summary_fraction;
            sum_special <= sum_special | summary_special;
        end
    end

    // Flag the finished vector
    always @(posedge clk) begin
        if (!rst_n)
            final_valid <= 1'b0;
        else
            final_valid <= summary_valid & summary_last;
        if (summary_valid & summary_last)
            final_slot <= summary_slot;
    end

    // Find the subnormal leading one
    reg [5:0] leading;
    integer bit_index;

    always @(*) begin
        leading = 6'd0;
        for (bit_index = 1; bit_index < 52; bit_index = bit_index + 1) begin
            if (sum_fraction[bit_index])
                leading = bit_index[5:0];
        end
    end

    // Compute the shift base Emax + 1075, which puts the vector's leading
    // one at bit 53. A zero vector takes 1, as a leading one at fraction
    // bit 0 would.
    wire [11:0] normal_base = {1'b0, sum_exponent} + 12'd52;
    wire [11:0] subnormal_base = {6'd0, leading} + 12'd1;
    wire [11:0] base = (sum_exponent != 11'd0) ? normal_base : subnormal_base;
    wire [3:0]  finished = final_valid ? (4'b0001 << final_slot) : 4'b0000;

    // Store the slot's shift base and special flag
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : slots
            always @(posedge clk) begin
                if (finished[slot]) begin
                    slot_shift[12*slot +: 12] <= base;
                    slot_special[slot] <= sum_special;
                end
            end
        end
    endgenerate

endmodule
