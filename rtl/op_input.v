// Operand port entries
module op_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         op_valid,
    input  wire [255:0] op_data,
    output wire         op_ready,
    input  wire         job_start,
    input  wire [24:0]  job_vectors,
    input  wire [3:0]   slot_free,
    input  wire [1:0]   bank_written,
    input  wire [1:0]   bank_reserved_next,
    output reg  [1:0]   entry_valid,
    output reg  [255:0] entry0_data,
    output reg  [255:0] entry1_data,
    output reg  [5:0]   entry0_address,
    output reg  [5:0]   entry1_address,
    output reg  [1:0]   entry_loaded,
    output reg          entry_first,
    output reg          entry_last,
    output reg  [1:0]   entry_slot,
    output wire         open,
    output wire [1:0]   open_slot
);

    reg  [4:0]  word;
    reg  [1:0]  vector;
    reg  [24:0] vectors_left;
    reg         ready;

    // Drop op_ready in the first cycle of a core reset as well, because the
    // synchronized reset is asserted at once but reaches the register only
    // at the next edge
    assign op_ready = ready & rst_n;

    // Decode the beat
    wire        accept = op_valid & op_ready;
    wire        vector_end = (word == 5'd31);
    wire [1:0]  load = {accept & word[0], accept & !word[0]};
    wire [1:0]  vector_following = vector + 2'd1;

    // Hold one even and one odd beat, each for its own bank. The entry
    // clocks are gated, which also spares a hold mux on every bit.
    wire        data0_clock;
    wire        data1_clock;

    clock_gate u_data0_gate (
        .clk         (clk),
        .enable      (load[0]),
        .test_enable (scan_en),
        .gated_clk   (data0_clock)
    );

    clock_gate u_data1_gate (
        .clk         (clk),
        .enable      (load[1]),
        .test_enable (scan_en),
        .gated_clk   (data1_clock)
    );

    always @(posedge data0_clock) begin
        entry0_data <= op_data;
    end

    always @(posedge data1_clock) begin
        entry1_data <= op_data;
    end

    // Address each word in its bank
    always @(posedge clk) begin
        if (load[0])
            entry0_address <= {vector, word[4:1]};
        if (load[1])
            entry1_address <= {vector, word[4:1]};
    end

    // Count entries, words and vectors of the job
    wire [1:0] held = entry_valid & ~bank_written;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            word <= 5'd0;
            vector <= 2'd0;
            vectors_left <= 25'd0;
        end else begin
            entry_valid <= held | load;
            if (job_start) begin
                vectors_left <= job_vectors;
            end else if (accept) begin
                word <= word + 5'd1;
                if (vector_end) begin
                    vector <= vector_following;
                    vectors_left <= vectors_left - 25'd1;
                end
            end
        end
    end

    // Mark the beat for the exponent unit
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_loaded <= 2'b00;
            entry_first <= 1'b0;
            entry_last <= 1'b0;
        end else begin
            entry_loaded <= load;
            entry_first <= accept & (word == 5'd0);
            entry_last <= accept & vector_end;
        end
    end

    always @(posedge clk) begin
        if (accept)
            entry_slot <= vector;
    end

    // Open the slot of a new vector
    assign open = accept & (word == 5'd0);
    assign open_slot = vector;

    // Decide op_ready for both outcomes of this cycle and pick by accept,
    // so that the late op_valid passes only the last gate. An entry that
    // still waits counts as free when its bank is free next cycle, because
    // its write and the new load then share one edge.
    wire       bank_now = word[0];
    wire       bank_after = !word[0];
    wire       room_now = !held[bank_now] | !bank_reserved_next[bank_now];
    wire       room_after = !held[bank_after] | !bank_reserved_next[bank_after];
    wire       slot_now = (word != 5'd0) | slot_free[vector];
    wire       slot_after = !vector_end | slot_free[vector_following];
    wire       beats_now = (vectors_left != 25'd0);
    wire       beats_after = !vector_end | (vectors_left != 25'd1);
    wire       ready_idle = beats_now & slot_now & room_now;
    wire       ready_taken = beats_after & slot_after & room_after;

    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else if (job_start)
            ready <= (job_vectors != 25'd0);
        else if (accept)
            ready <= ready_taken;
        else
            ready <= ready_idle;
    end

endmodule
