// Operand stream, staging and slicers
module operand_stream (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         op_valid,
    input  wire [255:0] op_data,
    output wire         op_ready,
    input  wire         job_start,
    input  wire [24:0]  job_vectors,
    input  wire         slice_valid,
    input  wire         slice_role,
    input  wire         slice_plane_slot,
    output wire         slice_ready,
    output wire         row_done,
    output wire [11:0]  row_exponent,
    output wire         row_special,
    output wire         col_done,
    output wire [11:0]  col_exponent,
    output wire         col_special,
    output wire         wr_a_en,
    output wire [6:0]   wr_a_addr,
    output wire [63:0]  wr_a_re,
    output wire [63:0]  wr_a_im,
    output wire         wr_b_en,
    output wire [6:0]   wr_b_addr,
    output wire [63:0]  wr_b_re,
    output wire [63:0]  wr_b_im
);

    wire [1:0]   entry_valid;
    wire [255:0] entry0_data;
    wire [255:0] entry1_data;
    wire [5:0]   entry0_address;
    wire [5:0]   entry1_address;
    wire [1:0]   entry_loaded;
    wire         entry_first;
    wire         entry_last;
    wire [1:0]   entry_slot;
    wire         open;
    wire [1:0]   open_slot;
    wire [1:0]   bank_written;
    wire [3:0]   slot_free;
    wire [3:0]   slot_full;
    wire         final_valid;
    wire [1:0]   final_slot;
    wire [47:0]  slot_shift;
    wire [3:0]   slot_special;
    wire [255:0] read_data0;
    wire [255:0] read_data1;
    wire [223:0] bank0_digits;
    wire [223:0] bank1_digits;

    wire         row_pending;
    wire         row_take;
    wire [1:0]   row_take_slot;
    wire         row_retire;
    wire [1:0]   row_retire_slot;
    wire [1:0]   row_read;
    wire [5:0]   row_address0;
    wire [5:0]   row_address1;
    wire [1:0]   row_reserve_next;
    wire [11:0]  row_shift;

    wire         col_pending;
    wire         col_take;
    wire [1:0]   col_take_slot;
    wire         col_retire;
    wire [1:0]   col_retire_slot;
    wire [1:0]   col_read;
    wire [5:0]   col_address0;
    wire [5:0]   col_address1;
    wire [1:0]   col_reserve_next;
    wire [11:0]  col_shift;

    // Count slice requests in stream order. Request n takes vector n, which
    // the stream has put in slot n mod 4.
    reg  [1:0] request_slot;

    wire       request = slice_valid & slice_ready;

    assign slice_ready = slice_role ? !col_pending : !row_pending;

    always @(posedge clk_core) begin
        if (!rst_n)
            request_slot <= 2'd0;
        else if (request)
            request_slot <= request_slot + 2'd1;
    end

    // Take the operand stream
    op_input u_input (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .op_valid           (op_valid),
        .op_data            (op_data),
        .op_ready           (op_ready),
        .job_start          (job_start),
        .job_vectors        (job_vectors),
        .slot_free          (slot_free),
        .bank_written       (bank_written),
        .bank_reserved_next (row_reserve_next | col_reserve_next),
        .entry_valid        (entry_valid),
        .entry0_data        (entry0_data),
        .entry1_data        (entry1_data),
        .entry0_address     (entry0_address),
        .entry1_address     (entry1_address),
        .entry_loaded       (entry_loaded),
        .entry_first        (entry_first),
        .entry_last         (entry_last),
        .entry_slot         (entry_slot),
        .open               (open),
        .open_slot          (open_slot)
    );

    // Pass the exponent unit each part without its sign
    wire [251:0] entry0_fields = {entry0_data[254:192], entry0_data[190:128],
                                  entry0_data[126:64], entry0_data[62:0]};
    wire [251:0] entry1_fields = {entry1_data[254:192], entry1_data[190:128],
                                  entry1_data[126:64], entry1_data[62:0]};

    // Find the shared exponents
    stream_exponent u_exponent (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .entry_loaded  (entry_loaded),
        .entry_first   (entry_first),
        .entry_last    (entry_last),
        .entry_slot    (entry_slot),
        .entry0_fields (entry0_fields),
        .entry1_fields (entry1_fields),
        .final_valid   (final_valid),
        .final_slot    (final_slot),
        .slot_shift    (slot_shift),
        .slot_special  (slot_special)
    );

    // Stage the vectors
    stream_staging u_staging (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .entry_valid      (entry_valid),
        .entry0_data      (entry0_data),
        .entry1_data      (entry1_data),
        .entry0_address   (entry0_address),
        .entry1_address   (entry1_address),
        .bank_written     (bank_written),
        .row_read         (row_read),
        .row_address0     (row_address0),
        .row_address1     (row_address1),
        .col_read         (col_read),
        .col_address0     (col_address0),
        .col_address1     (col_address1),
        .read_data0       (read_data0),
        .read_data1       (read_data1),
        .open             (open),
        .open_slot        (open_slot),
        .final_valid      (final_valid),
        .final_slot       (final_slot),
        .row_take         (row_take),
        .row_take_slot    (row_take_slot),
        .row_retire       (row_retire),
        .row_retire_slot  (row_retire_slot),
        .col_take         (col_take),
        .col_take_slot    (col_take_slot),
        .col_retire       (col_retire),
        .col_retire_slot  (col_retire_slot),
        .slot_free        (slot_free),
        .slot_full        (slot_full)
    );

    // Convert the words of each bank
    stream_convert u_convert0 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .row_read  (row_read[0]),
        .col_read  (col_read[0]),
        .row_shift (row_shift),
        .col_shift (col_shift),
        .read_data (read_data0),
        .digits    (bank0_digits)
    );

    stream_convert u_convert1 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .row_read  (row_read[1]),
        .col_read  (col_read[1]),
        .row_shift (row_shift),
        .col_shift (col_shift),
        .read_data (read_data1),
        .digits    (bank1_digits)
    );

    // Both slicers read words 2 and 3 in phase 1 and words 0 and 1 in
    // phase 3 of their frames. The column frame trails the row frame by
    // four cycles, so the reads never meet and both banks stay free for
    // the stream in three cycles of every seven.
    stream_slicer #(
        .PHASE_RESET (3'd0),
        .READ_PHASES ({3'd1, 3'd1, 3'd3, 3'd3})
    ) u_row_slicer (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .request_valid      (request & !slice_role),
        .request_slot       (request_slot),
        .request_plane_slot (slice_plane_slot),
        .pending            (row_pending),
        .slot_full          (slot_full),
        .slot_shift         (slot_shift),
        .slot_special       (slot_special),
        .take               (row_take),
        .take_slot          (row_take_slot),
        .retire             (row_retire),
        .retire_slot        (row_retire_slot),
        .read               (row_read),
        .read_address0      (row_address0),
        .read_address1      (row_address1),
        .reserve_next       (row_reserve_next),
        .shift              (row_shift),
        .bank0_digits       (bank0_digits),
        .bank1_digits       (bank1_digits),
        .wr_en              (wr_a_en),
        .wr_addr            (wr_a_addr),
        .wr_re              (wr_a_re),
        .wr_im              (wr_a_im),
        .done               (row_done),
        .exponent           (row_exponent),
        .special            (row_special)
    );

    stream_slicer #(
        .PHASE_RESET (3'd3),
        .READ_PHASES ({3'd1, 3'd1, 3'd3, 3'd3})
    ) u_col_slicer (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .request_valid      (request & slice_role),
        .request_slot       (request_slot),
        .request_plane_slot (slice_plane_slot),
        .pending            (col_pending),
        .slot_full          (slot_full),
        .slot_shift         (slot_shift),
        .slot_special       (slot_special),
        .take               (col_take),
        .take_slot          (col_take_slot),
        .retire             (col_retire),
        .retire_slot        (col_retire_slot),
        .read               (col_read),
        .read_address0      (col_address0),
        .read_address1      (col_address1),
        .reserve_next       (col_reserve_next),
        .shift              (col_shift),
        .bank0_digits       (bank0_digits),
        .bank1_digits       (bank1_digits),
        .wr_en              (wr_b_en),
        .wr_addr            (wr_b_addr),
        .wr_re              (wr_b_re),
        .wr_im              (wr_b_im),
        .done               (col_done),
        .exponent           (col_exponent),
        .special            (col_special)
    );

endmodule
