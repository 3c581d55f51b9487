// Combiner pass merge and partial-sum store
module combiner_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         descriptor_valid,
    input  wire [12:0]  descriptor_scale,
    input  wire         descriptor_special,
    input  wire [6:0]   descriptor_index,
    input  wire         descriptor_first_pass,
    input  wire         descriptor_last_pass,
    input  wire         term_valid,
    input  wire         term_last,
    input  wire         sum_done,
    input  wire         sum_zero,
    input  wire [71:0]  pass_real,
    input  wire [71:0]  pass_imag,
    output reg          merge_final,
    output reg  [119:0] merge_sum,
    output reg  [12:0]  merge_scale,
    output reg          merge_special
);

    reg  [12:0]  scale;
    reg          special;
    reg  [6:0]   index;
    reg          first_pass;
    reg          last_pass;
    reg          read_done;
    reg          shift_real;
    reg          shift_imag;
    reg          add_imag;
    reg          write_back;
    reg  [119:0] stored_real;
    reg  [119:0] stored_imag;
    reg  [12:0]  stored_scale;
    reg          stored_special;
    reg          stored_zero;
    reg          shift_stored;
    reg          add_stored;
    reg          add_incoming;
    reg  [6:0]   shift_amount;
    reg  [119:0] shifted;
    reg  [119:0] addend;
    reg  [119:0] real_sum;
    wire         read_now;
    wire         write_now;
    wire         access;
    wire [255:0] write_word;
    wire [255:0] bank0_word;
    wire [255:0] bank1_word;
    // Revision A writes the guard bits as zero and never reads them
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0]  scale_rise;
    wire [13:0]  scale_fall;
    wire         stored_smaller;
    wire [13:0]  distance;
    wire [6:0]   distance_limited;
    wire         combine;
    wire         keep_stored;
    wire [119:0] stored_part;
    wire [119:0] incoming_part;
    wire [119:0] shift_input;
    wire         descriptor_clock;
    wire         stored_clock;
    wire         control_clock;
    wire         shift_clock;
    wire         sum_clock;
    wire         hold_clock;

    // Hold the element descriptor until the element's write-back
    clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (descriptor_valid),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock)
    );

    always @(posedge descriptor_clock) begin
        scale <= descriptor_scale;
        special <= descriptor_special;
        index <= descriptor_index;
        first_pass <= descriptor_first_pass;
        last_pass <= descriptor_last_pass;
    end

    // Pass both parts through the one shifter and adder. The real part
    // goes first and is added while the imaginary part is shifted.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            shift_real <= 1'b0;
            shift_imag <= 1'b0;
            add_imag <= 1'b0;
            write_back <= 1'b0;
            merge_final <= 1'b0;
        end else begin
            read_done <= read_now;
            shift_real <= sum_done;
            shift_imag <= shift_real;
            add_imag <= shift_imag;
            write_back <= add_imag;
            merge_final <= shift_imag & last_pass;
        end
    end

    // Read as the last term set enters, write back once both parts are merged
    assign read_now = term_valid & term_last & ~first_pass;
    assign write_now = write_back & ~last_pass;
    assign access = read_now | write_now;

    // Leave the guard bits at zero
    assign write_word = {merge_special, 2'b00, merge_scale, merge_sum, real_sum};

    sram_64x256 u_bank0 (
        .clk        (clk),
        .enable     (access & ~index[0]),
        .write      (write_now),
        .address    (index[6:1]),
        .write_data (write_word),
        .read_data  (bank0_word)
    );

    sram_64x256 u_bank1 (
        .clk        (clk),
        .enable     (access & index[0]),
        .write      (write_now),
        .address    (index[6:1]),
        .write_data (write_word),
        .read_data  (bank1_word)
    );

    assign read_word = index[0] ? bank1_word : bank0_word;

    // Capture the stored partial sum in the cycle after the read
    clock_gate u_stored_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (stored_clock)
    );

    always @(posedge stored_clock) begin
        stored_real <= read_word[119:0];
        stored_imag <= read_word[239:120];
        stored_scale <= read_word[252:240];
        stored_special <= read_word[255];
        stored_zero <= ~|read_word[239:0];
    end

    // Compare the scales
    assign scale_rise = {scale[12], scale} - {stored_scale[12], stored_scale};
    assign scale_fall = {stored_scale[12], stored_scale} - {scale[12], scale};
    assign stored_smaller = ~scale_rise[13] & |scale_rise;
    assign distance = stored_smaller ? scale_rise : scale_fall;
    assign distance_limited = |distance[13:7] ? 7'd127 : distance[6:0];

    // Pick the merge rule. A first pass reads nothing, so the stored registers
    // are stale then and must not count.
    assign combine = ~first_pass & ~sum_zero & ~stored_zero;
    assign keep_stored = ~first_pass & sum_zero;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (sum_done),
        .test_enable (scan_en),
        .gated_clk   (control_clock)
    );

    always @(posedge control_clock) begin
        shift_stored <= keep_stored | (combine & stored_smaller);
        add_stored <= combine & ~stored_smaller;
        add_incoming <= combine & stored_smaller;
        shift_amount <= combine ? distance_limited : 7'd0;
        merge_scale <= (keep_stored | (combine & ~stored_smaller)) ? stored_scale : scale;
        merge_special <= special | (~first_pass & stored_special);
    end

    // Shift the operand of the smaller scale. The stored and pass registers
    // hold until the next element, which comes at least 56 cycles later.
    assign stored_part = shift_real ? stored_real : stored_imag;
    assign incoming_part = shift_real ? {pass_real, 48'd0} : {pass_imag, 48'd0};
    assign shift_input = shift_stored ? stored_part : incoming_part;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_real | shift_imag),
        .test_enable (scan_en),
        .gated_clk   (shift_clock)
    );

    always @(posedge shift_clock) begin
        shifted <= $signed(shift_input) >>> shift_amount;
        addend <= ({120{add_stored}} & stored_part) | ({120{add_incoming}} & incoming_part);
    end

    // Add modulo 2^120
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (shift_imag | add_imag),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    always @(posedge sum_clock)
        merge_sum <= shifted + addend;

    // Hold the real sum for the write-back
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (add_imag),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
    );

    always @(posedge hold_clock)
        real_sum <= merge_sum;

endmodule
