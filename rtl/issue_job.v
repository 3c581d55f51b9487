// Job sequencer
module issue_job (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        start_req,
    input  wire [24:0] start_job,
    input  wire        core_reset_seen,
    input  wire        job_finished,
    output reg         start_ack,
    output reg         busy,
    output reg         refused,
    output reg         job_start,
    output reg  [24:0] job_vectors,
    output reg  [7:0]  last_held_index,
    output reg  [7:0]  last_streamed_index,
    output reg  [7:0]  last_pass_index,
    output reg         hold_columns
);

    // Every flop here belongs to clk_core. start_req, start_job and
    // core_reset_seen come from clk_cfg flops.

    wire        start_req_seen;
    wire        reset_seen;
    wire        take;
    wire        refuse;
    wire [9:0]  refuse_limit;
    wire [9:0]  streamed_plus_one;
    wire [24:0] addend_one;
    wire [24:0] addend_two;
    wire [24:0] save_sum;
    wire [24:0] save_carry;
    wire [9:0]  low_sum;
    wire [8:0]  middle_sum;
    wire [7:0]  high_sum;

    reg         reset_pending;
    reg         reset_noticed;
    reg         job_setup;
    reg  [4:0]  setup_step;
    reg  [24:0] multiplicand;
    reg  [7:0]  multiplier;
    reg         low_carry;
    reg         middle_carry;
    reg         setup_load;
    reg         load_passes;
    reg         setup_end;

    // Synchronize the start request and the reset flag
    synchronizer u_start_req_sync (
        .clk      (clk_core),
        .data_in  (start_req),
        .data_out (start_req_seen)
    );

    synchronizer u_reset_seen_sync (
        .clk      (clk_core),
        .data_in  (core_reset_seen),
        .data_out (reset_seen)
    );

    // Take a start when idle and clk_cfg has seen the last core reset
    assign take = start_req_seen & !start_ack & !busy & !reset_pending;

    // Copy the snapshot, which clk_cfg holds while start_req is high, and
    // sort rows and columns into held and streamed vectors
    always @(posedge clk_core) begin
        if (take) begin
            hold_columns <= start_job[24];
            last_pass_index <= start_job[23:16];
            last_held_index <= start_job[24] ? start_job[15:8] : start_job[7:0];
            last_streamed_index <= start_job[24] ? start_job[7:0] : start_job[15:8];
        end
    end

    // Count vectors as held times (streamed + 1) times passes. Each step
    // takes two multiplier bits through a carry-save stage, and the sum is cut
    // into three parts with registered carries to keep each add short. Two
    // steps with a zero addend settle the carries.
    assign streamed_plus_one = {2'd0, last_streamed_index} + 10'd2;
    assign addend_one = multiplier[0] ? multiplicand : 25'd0;
    assign addend_two = multiplier[1] ? {multiplicand[23:0], 1'b0} : 25'd0;
    assign save_sum = job_vectors ^ addend_one ^ addend_two;
    assign save_carry = {(job_vectors[23:0] & addend_one[23:0]) | (job_vectors[23:0] & addend_two[23:0]) | (addend_one[23:0] & addend_two[23:0]), 1'b0};
    assign low_sum = {1'b0, save_sum[8:0]} + {1'b0, save_carry[8:0]};
    assign middle_sum = {1'b0, save_sum[16:9]} + {1'b0, save_carry[16:9]} + {8'd0, low_carry};
    assign high_sum = save_sum[24:17] + save_carry[24:17] + {7'd0, middle_carry};

    // Refuse a multipass job that the partial-sum store cannot hold, that is
    // held times (streamed + 1) above held + 128
    assign refuse_limit = {2'd0, last_held_index} + 10'd129;
    assign refuse = last_pass_index != 8'd0 && job_vectors > {15'd0, refuse_limit};

    // Count setup steps
    always @(posedge clk_core) begin
        if (take)
            setup_step <= 5'd1;
        else if (job_setup)
            setup_step <= setup_step + 5'd1;
    end

    // Decode the steps a cycle ahead
    always @(posedge clk_core) begin
        setup_load <= take;
        load_passes <= job_setup && setup_step == 5'd7;
        setup_end <= job_setup && setup_step == 5'd14;
    end

    // Accumulate the vector count. It is reset because the synthesized
    // carry-save step can hold an unknown start value in a four-state
    // simulation, which would make op_ready unknown after the job.
    always @(posedge clk_core) begin
        if (!rst_n)
            job_vectors <= 25'd0;
        else if (job_setup && setup_load)
            job_vectors <= {15'd0, streamed_plus_one};
        else if (job_setup && !load_passes)
            job_vectors <= {high_sum, middle_sum[7:0], low_sum[8:0]};
    end

    // Multiply
    always @(posedge clk_core) begin
        if (job_setup) begin
            if (setup_load) begin
                multiplicand <= {15'd0, streamed_plus_one};
                multiplier <= last_held_index;
                low_carry <= 1'b0;
                middle_carry <= 1'b0;
            end else if (load_passes) begin
                multiplicand <= job_vectors;
                multiplier <= last_pass_index;
            end else begin
                low_carry <= low_sum[9];
                middle_carry <= middle_sum[8];
                multiplicand <= {multiplicand[22:0], 2'b0};
                multiplier <= {2'b0, multiplier[7:2]};
            end
        end
    end

    // Handshake and job state
    always @(posedge clk_core) begin
        if (!rst_n) begin
            reset_pending <= 1'b1;
            reset_noticed <= 1'b0;
            start_ack <= 1'b0;
            busy <= 1'b0;
            refused <= 1'b0;
            job_setup <= 1'b0;
            job_start <= 1'b0;
        end else begin
            // Wait for the reset flag to rise and fall once in clk_cfg
            if (reset_seen)
                reset_noticed <= 1'b1;
            if (reset_noticed && !reset_seen)
                reset_pending <= 1'b0;

            // Acknowledge the start until the request falls
            if (take)
                start_ack <= 1'b1;
            else if (!start_req_seen)
                start_ack <= 1'b0;

            job_start <= job_setup & setup_end;

            if (take) begin
                busy <= 1'b1;
                job_setup <= 1'b1;
                refused <= 1'b0;
            end else if (job_setup && load_passes && refuse) begin
                busy <= 1'b0;
                job_setup <= 1'b0;
                refused <= 1'b1;
            end else if (job_setup && setup_end) begin
                job_setup <= 1'b0;
            end else if (busy && !job_setup && !job_start && job_finished) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
