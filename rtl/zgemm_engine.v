// Digit plane engine
module zgemm_engine (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    // Scan chains are stitched in the layout flow, so the input has no load yet
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [2:0]  scan_out,
    input  wire        wr_a_en,
    input  wire [6:0]  wr_a_addr,
    input  wire [63:0] wr_a_re,
    input  wire [63:0] wr_a_im,
    input  wire        wr_b_en,
    input  wire [6:0]  wr_b_addr,
    input  wire [63:0] wr_b_re,
    input  wire [63:0] wr_b_im,
    input  wire        rd_valid,
    input  wire [6:0]  rd_a_addr,
    input  wire [6:0]  rd_b_addr,
    input  wire [2:0]  rd_weight,
    input  wire        rd_first,
    input  wire        rd_last,
    output reg         term_valid,
    output reg  [18:0] term_s1,
    output reg  [18:0] term_s2,
    output reg  [20:0] term_s3,
    output reg  [2:0]  term_weight,
    output reg         term_first,
    output reg         term_last
);

    reg         rst_n_q;

    reg         wr_a_en_q;
    reg  [6:0]  wr_a_addr_q;
    reg  [63:0] wr_a_re_q;
    reg  [63:0] wr_a_im_q;
    reg         wr_b_en_q;
    reg  [6:0]  wr_b_addr_q;
    reg  [63:0] wr_b_re_q;
    reg  [63:0] wr_b_im_q;

    reg         rd_valid_q;
    reg  [6:0]  rd_a_addr_q;
    reg  [6:0]  rd_b_addr_q;
    reg  [2:0]  rd_weight_q;
    reg         rd_first_q;
    reg         rd_last_q;

    reg         read_valid;
    reg  [2:0]  read_weight;
    reg         read_first;
    reg         read_last;

    reg         plane_valid;
    reg  [2:0]  plane_weight;
    reg         plane_first;
    reg         plane_last;
    reg  [63:0] plane_row_real;
    reg  [63:0] plane_row_imag;
    reg  [63:0] plane_column_real;
    reg  [63:0] plane_column_imag;

    reg         reduce_valid;
    reg  [2:0]  reduce_weight;
    reg         reduce_first;
    reg         reduce_last;

    wire [63:0] row_real_data;
    wire [63:0] row_imag_data;
    wire [63:0] column_real_data;
    wire [63:0] column_imag_data;

    wire        plane_clk;
    wire        reduce_clk;
    wire        term_clk;

    wire [8*19-1:0] s1_sums;
    wire [8*19-1:0] s1_carries;
    wire [8*19-1:0] s2_sums;
    wire [8*19-1:0] s2_carries;
    wire [8*21-1:0] s3_sums;
    wire [8*21-1:0] s3_carries;
    wire [18:0]     s1_total;
    wire [18:0]     s2_total;
    wire [20:0]     s3_total;

    assign scan_out = 3'b000;

    // Register the reset
    always @(posedge clk_core) begin
        rst_n_q <= rst_n;
    end

    // Register the plane writes
    always @(posedge clk_core) begin
        if (!rst_n_q) begin
            wr_a_en_q <= 1'b0;
            wr_b_en_q <= 1'b0;
        end else begin
            wr_a_en_q <= wr_a_en;
            wr_b_en_q <= wr_b_en;
        end
        wr_a_addr_q <= wr_a_addr;
        wr_a_re_q <= wr_a_re;
        wr_a_im_q <= wr_a_im;
        wr_b_addr_q <= wr_b_addr;
        wr_b_re_q <= wr_b_re;
        wr_b_im_q <= wr_b_im;
    end

    // Register the read request
    always @(posedge clk_core) begin
        if (!rst_n_q) begin
            rd_valid_q <= 1'b0;
            rd_first_q <= 1'b0;
            rd_last_q <= 1'b0;
        end else begin
            rd_valid_q <= rd_valid;
            rd_first_q <= rd_first;
            rd_last_q <= rd_last;
        end
        rd_a_addr_q <= rd_a_addr;
        rd_b_addr_q <= rd_b_addr;
        rd_weight_q <= rd_weight;
    end

    // Store the digit planes
    regfile_128x64 u_row_real (
        .clk           (clk_core),
        .write_enable  (wr_a_en_q),
        .write_address (wr_a_addr_q),
        .write_data    (wr_a_re_q),
        .read_enable   (rd_valid_q),
        .read_address  (rd_a_addr_q),
        .read_data     (row_real_data)
    );

    regfile_128x64 u_row_imag (
        .clk           (clk_core),
        .write_enable  (wr_a_en_q),
        .write_address (wr_a_addr_q),
        .write_data    (wr_a_im_q),
        .read_enable   (rd_valid_q),
        .read_address  (rd_a_addr_q),
        .read_data     (row_imag_data)
    );

    regfile_128x64 u_column_real (
        .clk           (clk_core),
        .write_enable  (wr_b_en_q),
        .write_address (wr_b_addr_q),
        .write_data    (wr_b_re_q),
        .read_enable   (rd_valid_q),
        .read_address  (rd_b_addr_q),
        .read_data     (column_real_data)
    );

    regfile_128x64 u_column_imag (
        .clk           (clk_core),
        .write_enable  (wr_b_en_q),
        .write_address (wr_b_addr_q),
        .write_data    (wr_b_im_q),
        .read_enable   (rd_valid_q),
        .read_address  (rd_b_addr_q),
        .read_data     (column_imag_data)
    );

    // Follow the macro read
    always @(posedge clk_core) begin
        if (!rst_n_q) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_last <= 1'b0;
        end else begin
            read_valid <= rd_valid_q;
            read_first <= rd_first_q;
            read_last <= rd_last_q;
        end
        read_weight <= rd_weight_q;
    end

    // Gate the datapath stages by the valid bit ahead of them
    clock_gate u_plane_gate (
        .clk         (clk_core),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (plane_clk)
    );

    clock_gate u_reduce_gate (
        .clk         (clk_core),
        .enable      (plane_valid),
        .test_enable (scan_en),
        .gated_clk   (reduce_clk)
    );

    clock_gate u_term_gate (
        .clk         (clk_core),
        .enable      (reduce_valid),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    // Register the plane data beside the macro pins
    always @(posedge plane_clk) begin
        plane_row_real <= row_real_data;
        plane_row_imag <= row_imag_data;
        plane_column_real <= column_real_data;
        plane_column_imag <= column_imag_data;
        plane_weight <= read_weight;
    end

    always @(posedge clk_core) begin
        if (!rst_n_q) begin
            plane_valid <= 1'b0;
            plane_first <= 1'b0;
            plane_last <= 1'b0;
        end else begin
            plane_valid <= read_valid;
            plane_first <= read_first;
            plane_last <= read_last;
        end
    end

    // Multiply in eight lanes
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            // Lane 0 adds the Baugh-Wooley constants of all eight lanes
            engine_lane #(
                .CORRECTIONS (lane == 0 ? 8 : 0)
            ) u_lane (
                .row_real    (plane_row_real[8*lane +: 8]),
                .row_imag    (plane_row_imag[8*lane +: 8]),
                .column_real (plane_column_real[8*lane +: 8]),
                .column_imag (plane_column_imag[8*lane +: 8]),
                .s1_sum      (s1_sums[19*lane +: 19]),
                .s1_carry    (s1_carries[19*lane +: 19]),
                .s2_sum      (s2_sums[19*lane +: 19]),
                .s2_carry    (s2_carries[19*lane +: 19]),
                .s3_sum      (s3_sums[21*lane +: 21]),
                .s3_carry    (s3_carries[21*lane +: 21])
            );
        end
    endgenerate

    // Reduce across the lanes
    engine_reduce #(
        .WIDTH     (19),
        .HELD_ROWS (4)
    ) u_reduce_s1 (
        .clk     (reduce_clk),
        .sums    (s1_sums),
        .carries (s1_carries),
        .total   (s1_total)
    );

    engine_reduce #(
        .WIDTH     (19),
        .HELD_ROWS (4)
    ) u_reduce_s2 (
        .clk     (reduce_clk),
        .sums    (s2_sums),
        .carries (s2_carries),
        .total   (s2_total)
    );

    // Hold S3 one level earlier to balance the stages, because its
    // pre-adders and ninth product row lengthen the lane stage
    engine_reduce #(
        .WIDTH     (21),
        .HELD_ROWS (8)
    ) u_reduce_s3 (
        .clk     (reduce_clk),
        .sums    (s3_sums),
        .carries (s3_carries),
        .total   (s3_total)
    );

    always @(posedge reduce_clk) begin
        reduce_weight <= plane_weight;
    end

    always @(posedge clk_core) begin
        if (!rst_n_q) begin
            reduce_valid <= 1'b0;
            reduce_first <= 1'b0;
            reduce_last <= 1'b0;
        end else begin
            reduce_valid <= plane_valid;
            reduce_first <= plane_first;
            reduce_last <= plane_last;
        end
    end

    // Register the terms
    always @(posedge term_clk) begin
        term_s1 <= s1_total;
        term_s2 <= s2_total;
        term_s3 <= s3_total;
        term_weight <= reduce_weight;
    end

    always @(posedge clk_core) begin
        if (!rst_n_q) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_valid <= reduce_valid;
            term_first <= reduce_first;
            term_last <= reduce_last;
        end
    end

endmodule
