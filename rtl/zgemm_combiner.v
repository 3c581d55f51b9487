// ZGEMM combiner partition
module zgemm_combiner (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         scan_en,
    // Scan inputs stay open until the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4:0]   scan_out,
    input  wire         e0_term_valid,
    input  wire         e0_term_first,
    input  wire         e0_term_last,
    input  wire [18:0]  e0_term_s1,
    input  wire [18:0]  e1_term_s1,
    input  wire [18:0]  e2_term_s1,
    input  wire [18:0]  e3_term_s1,
    input  wire [18:0]  e0_term_s2,
    input  wire [18:0]  e1_term_s2,
    input  wire [18:0]  e2_term_s2,
    input  wire [18:0]  e3_term_s2,
    input  wire [20:0]  e0_term_s3,
    input  wire [20:0]  e1_term_s3,
    input  wire [20:0]  e2_term_s3,
    input  wire [20:0]  e3_term_s3,
    input  wire [2:0]   e0_term_weight,
    input  wire [2:0]   e1_term_weight,
    input  wire [2:0]   e2_term_weight,
    input  wire [2:0]   e3_term_weight,
    input  wire         elem_valid,
    input  wire [12:0]  elem_scale,
    input  wire         elem_special,
    input  wire [6:0]   elem_index,
    input  wire         elem_first_pass,
    input  wire         elem_last_pass,
    output wire         out_valid,
    output wire [127:0] out_data,
    input  wire         out_credit
);

    reg          core_reset_n;
    reg          term_valid;
    reg          term_first;
    reg          term_last;
    reg  [75:0]  term_s1;
    reg  [75:0]  term_s2;
    reg  [83:0]  term_s3;
    reg  [11:0]  term_weight;
    reg          descriptor_valid;
    reg  [12:0]  descriptor_scale;
    reg          descriptor_special;
    reg  [6:0]   descriptor_index;
    reg          descriptor_first_pass;
    reg          descriptor_last_pass;
    reg          credit_return;
    reg          magnitude_real;
    reg          fraction_real;
    reg          fraction_imag;

    wire         align_valid;
    wire         align_first;
    wire         align_last;
    wire [71:0]  real_a;
    wire [71:0]  real_b;
    wire [71:0]  imag_a;
    wire [71:0]  imag_b;
    wire         sum_done;
    wire         sum_zero;
    wire [71:0]  pass_real;
    wire [71:0]  pass_imag;
    wire         merge_final;
    wire [119:0] merge_sum;
    wire [12:0]  merge_scale;
    wire         merge_special;
    wire [63:0]  part_result;

    // Tie off until scan stitching
    assign scan_out = 5'd0;

    // Register the reset. The partition leaves reset one cycle after rst_n
    // rises, so it takes no input in that cycle.
    always @(posedge clk_core)
        core_reset_n <= rst_n;

    // Register the boundary inputs
    always @(posedge clk_core) begin
        if (!core_reset_n) begin
            term_valid <= 1'b0;
            descriptor_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            term_valid <= e0_term_valid;
            descriptor_valid <= elem_valid;
            credit_return <= out_credit;
        end
    end

    always @(posedge clk_core) begin
        term_first <= e0_term_first;
        term_last <= e0_term_last;
        term_s1 <= {e3_term_s1, e2_term_s1, e1_term_s1, e0_term_s1};
        term_s2 <= {e3_term_s2, e2_term_s2, e1_term_s2, e0_term_s2};
        term_s3 <= {e3_term_s3, e2_term_s3, e1_term_s3, e0_term_s3};
        term_weight <= {e3_term_weight, e2_term_weight, e1_term_weight, e0_term_weight};
        descriptor_scale <= elem_scale;
        descriptor_special <= elem_special;
        descriptor_index <= elem_index;
        descriptor_first_pass <= elem_first_pass;
        descriptor_last_pass <= elem_last_pass;
    end

    // Align and compress the term sets
    combiner_align u_align (
        .clk         (clk_core),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .term_valid  (term_valid),
        .term_first  (term_first),
        .term_last   (term_last),
        .term_s1     (term_s1),
        .term_s2     (term_s2),
        .term_s3     (term_s3),
        .term_weight (term_weight),
        .align_valid (align_valid),
        .align_first (align_first),
        .align_last  (align_last),
        .real_a      (real_a),
        .real_b      (real_b),
        .imag_a      (imag_a),
        .imag_b      (imag_b)
    );

    // Accumulate the pass sums
    combiner_accumulate u_accumulate (
        .clk         (clk_core),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .align_valid (align_valid),
        .align_first (align_first),
        .align_last  (align_last),
        .real_a      (real_a),
        .real_b      (real_b),
        .imag_a      (imag_a),
        .imag_b      (imag_b),
        .sum_done    (sum_done),
        .sum_zero    (sum_zero),
        .pass_real   (pass_real),
        .pass_imag   (pass_imag)
    );

    // Merge with the stored partial sums
    combiner_merge u_merge (
        .clk                   (clk_core),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .descriptor_valid      (descriptor_valid),
        .descriptor_scale      (descriptor_scale),
        .descriptor_special    (descriptor_special),
        .descriptor_index      (descriptor_index),
        .descriptor_first_pass (descriptor_first_pass),
        .descriptor_last_pass  (descriptor_last_pass),
        .term_valid            (term_valid),
        .term_last             (term_last),
        .sum_done              (sum_done),
        .sum_zero              (sum_zero),
        .pass_real             (pass_real),
        .pass_imag             (pass_imag),
        .merge_final           (merge_final),
        .merge_sum             (merge_sum),
        .merge_scale           (merge_scale),
        .merge_special         (merge_special)
    );

    // Round the parts in turn, real first
    always @(posedge clk_core) begin
        if (!core_reset_n) begin
            magnitude_real <= 1'b0;
            fraction_real <= 1'b0;
            fraction_imag <= 1'b0;
        end else begin
            magnitude_real <= merge_final;
            fraction_real <= magnitude_real;
            fraction_imag <= fraction_real;
        end
    end

    combiner_round u_round (
        .clk             (clk_core),
        .scan_en         (scan_en),
        .sum_valid       (merge_final | magnitude_real),
        .magnitude_valid (magnitude_real | fraction_real),
        .sum             (merge_sum),
        .scale           (merge_scale),
        .special         (merge_special),
        .result          (part_result)
    );

    // Queue the results and send them by credit
    combiner_result_fifo u_result_fifo (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .real_load     (fraction_real),
        .write         (fraction_imag),
        .part_data     (part_result),
        .credit_return (credit_return),
        .out_valid     (out_valid),
        .out_data      (out_data)
    );

endmodule
