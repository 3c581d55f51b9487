// Slice requests and element issue
module issue (
    input  wire        clk_core,
    input  wire        rst_n,

    // Start handshake with the register file
    input  wire        start_req,
    input  wire [24:0] start_job,
    input  wire        core_reset_seen,
    output wire        start_ack,
    output wire        busy,
    output wire        refused,

    // Operand stream
    output wire        job_start,
    output wire [24:0] job_vectors,
    output reg         slice_valid,
    output reg         slice_role,
    output reg         slice_plane_slot,
    input  wire        slice_ready,
    input  wire        row_done,
    input  wire [11:0] row_exponent,
    input  wire        row_special,
    input  wire        col_done,
    input  wire [11:0] col_exponent,
    input  wire        col_special,

    // Engine reads, engine k in bits of group k
    output reg         rd_valid,
    output wire [27:0] rd_a_addr,
    output wire [27:0] rd_b_addr,
    output reg  [11:0] rd_weight,
    output reg         rd_first,
    output reg         rd_last,

    // Element descriptors
    output reg         elem_valid,
    output reg  [12:0] elem_scale,
    output reg         elem_special,
    output reg  [6:0]  elem_index,
    output reg         elem_first_pass,
    output reg         elem_last_pass,

    // One pulse per result taken at the port
    input  wire        result_taken
);

    wire [7:0]  last_held_index;
    wire [7:0]  last_streamed_index;
    wire [7:0]  last_pass_index;
    wire        hold_columns;
    wire        job_finished;

    // Slice request state
    reg         request_active;
    reg         request_on_held;
    reg  [7:0]  request_streamed;
    reg  [7:0]  request_held;
    reg  [7:0]  request_pass;
    wire        request_role;
    wire        request_slot;
    wire        request_full;
    wire        request_raise;

    // Plane slots; a holds row vectors and b column vectors
    reg         write_slot_a;
    reg         write_slot_b;
    reg         done_slot_a;
    reg         done_slot_b;
    reg         read_slot_a;
    reg         read_slot_b;
    reg  [1:0]  used_a;
    reg  [1:0]  used_b;
    reg  [1:0]  complete_a;
    reg  [1:0]  complete_b;
    reg  [11:0] exponent_a0;
    reg  [11:0] exponent_a1;
    reg  [11:0] exponent_b0;
    reg  [11:0] exponent_b1;
    reg         special_a0;
    reg         special_a1;
    reg         special_b0;
    reg         special_b1;
    wire        raise_a;
    wire        raise_b;
    wire        release_point;
    wire        release_a;
    wire        release_b;

    // Element sequence
    reg         element_active;
    reg  [7:0]  element_streamed;
    reg  [7:0]  element_held;
    reg  [7:0]  element_pass;
    reg  [6:0]  element_count;
    reg  [2:0]  outstanding;
    reg         streamed_final;
    reg         held_final;
    reg         pass_final;
    wire        element_start;

    // Element being issued
    reg         issuing;
    reg  [2:0]  issue_chunk;
    reg  [2:0]  issue_step;
    reg         issue_end;
    reg         current_slot_a;
    reg         current_slot_b;
    reg         current_ends_held;
    reg  [6:0]  current_index;
    reg         current_first_pass;
    reg         current_last_pass;
    wire        lane_free;

    // Pair table and read registers
    reg  [11:0] row_planes;
    reg  [11:0] col_planes;
    reg         rd_slot_a;
    reg         rd_slot_b;
    reg  [2:0]  rd_chunk;
    reg  [11:0] rd_row_planes;
    reg  [11:0] rd_col_planes;
    wire [11:0] row_exponent_now;
    wire [11:0] col_exponent_now;

    issue_job u_job (
        .clk_core            (clk_core),
        .rst_n               (rst_n),
        .start_req           (start_req),
        .start_job           (start_job),
        .core_reset_seen     (core_reset_seen),
        .job_finished        (job_finished),
        .start_ack           (start_ack),
        .busy                (busy),
        .refused             (refused),
        .job_start           (job_start),
        .job_vectors         (job_vectors),
        .last_held_index     (last_held_index),
        .last_streamed_index (last_streamed_index),
        .last_pass_index     (last_pass_index),
        .hold_columns        (hold_columns)
    );

    // Pick the role and slot of the next vector in stream order
    assign request_role = request_on_held ? hold_columns : !hold_columns;
    assign request_slot = request_role ? write_slot_b : write_slot_a;
    assign request_full = request_role ? used_b[1] : used_a[1];

    // Reserve a slot when the request is raised, and only once no waiting
    // element reads it. A request is raised only while none is pending, so
    // the combinational slice_ready reaches slice_valid alone.
    assign request_raise = request_active & !slice_valid & !request_full;
    assign raise_a = request_raise & !request_role;
    assign raise_b = request_raise & request_role;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            request_active <= 1'b0;
            slice_valid <= 1'b0;
        end else begin
            if (job_start)
                request_active <= 1'b1;
            else if (request_raise && !request_on_held && request_streamed == last_streamed_index && request_held == last_held_index && request_pass == last_pass_index)
                request_active <= 1'b0;

            if (request_raise)
                slice_valid <= 1'b1;
            else if (slice_ready)
                slice_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (request_raise) begin
            slice_role <= request_role;
            slice_plane_slot <= request_slot;
        end
    end

    // Step through held and streamed vectors of each pass
    always @(posedge clk_core) begin
        if (job_start) begin
            request_on_held <= 1'b1;
            request_streamed <= 8'd0;
            request_held <= 8'd0;
            request_pass <= 8'd0;
        end else if (request_raise) begin
            if (request_on_held) begin
                request_on_held <= 1'b0;
            end else if (request_streamed != last_streamed_index) begin
                request_streamed <= request_streamed + 8'd1;
            end else begin
                request_streamed <= 8'd0;
                request_on_held <= 1'b1;
                if (request_held != last_held_index) begin
                    request_held <= request_held + 8'd1;
                end else begin
                    request_held <= 8'd0;
                    request_pass <= request_pass + 8'd1;
                end
            end
        end
    end

    // Release the streamed slot once the element has read its chunk 0, and
    // the held slot after the last element of that held vector. The slicer
    // writes chunk 0 first at one word a cycle, so it stays behind the reads.
    assign release_point = issuing & issue_chunk == 3'd1 & issue_step == 3'd0;
    assign release_a = release_point & (hold_columns | current_ends_held);
    assign release_b = release_point & (!hold_columns | current_ends_held);

    // Track slots in use and slots complete
    always @(posedge clk_core) begin
        if (!rst_n) begin
            write_slot_a <= 1'b0;
            write_slot_b <= 1'b0;
            done_slot_a <= 1'b0;
            done_slot_b <= 1'b0;
            read_slot_a <= 1'b0;
            read_slot_b <= 1'b0;
            used_a <= 2'd0;
            used_b <= 2'd0;
            complete_a <= 2'd0;
            complete_b <= 2'd0;
        end else begin
            write_slot_a <= write_slot_a ^ raise_a;
            write_slot_b <= write_slot_b ^ raise_b;
            done_slot_a <= done_slot_a ^ row_done;
            done_slot_b <= done_slot_b ^ col_done;
            read_slot_a <= read_slot_a ^ release_a;
            read_slot_b <= read_slot_b ^ release_b;
            used_a <= used_a + {1'b0, raise_a} - {1'b0, release_a};
            used_b <= used_b + {1'b0, raise_b} - {1'b0, release_b};
            complete_a <= complete_a + {1'b0, row_done} - {1'b0, release_a};
            complete_b <= complete_b + {1'b0, col_done} - {1'b0, release_b};
        end
    end

    // Keep exponent and special flag of each slot
    always @(posedge clk_core) begin
        if (row_done && !done_slot_a) begin
            exponent_a0 <= row_exponent;
            special_a0 <= row_special;
        end
        if (row_done && done_slot_a) begin
            exponent_a1 <= row_exponent;
            special_a1 <= row_special;
        end
        if (col_done && !done_slot_b) begin
            exponent_b0 <= col_exponent;
            special_b0 <= col_special;
        end
        if (col_done && done_slot_b) begin
            exponent_b1 <= col_exponent;
            special_b1 <= col_special;
        end
    end

    // Start an element when both vectors are complete and, in the last
    // pass, a result entry is free for it. A done flag counts at once, since
    // with no vector complete it belongs to the oldest one in the slots.
    assign lane_free = !issuing | issue_end;
    assign element_start = element_active & lane_free & (complete_a != 2'd0 | row_done) & (complete_b != 2'd0 | col_done) & (!pass_final | outstanding < 3'd6);
    assign job_finished = !element_active & outstanding == 3'd0;

    // Compare the element position a cycle ahead; it moves only at a start,
    // and starts are at least 56 cycles apart
    always @(posedge clk_core) begin
        streamed_final <= element_streamed == last_streamed_index;
        held_final <= element_held == last_held_index;
        pass_final <= element_pass == last_pass_index;
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            element_active <= 1'b0;
            outstanding <= 3'd0;
        end else begin
            if (job_start)
                element_active <= 1'b1;
            else if (element_start && streamed_final && held_final && pass_final)
                element_active <= 1'b0;

            outstanding <= outstanding + {2'd0, element_start & pass_final} - {2'd0, result_taken};
        end
    end

    // Count elements in issue order
    always @(posedge clk_core) begin
        if (job_start) begin
            element_streamed <= 8'd0;
            element_held <= 8'd0;
            element_pass <= 8'd0;
            element_count <= 7'd0;
        end else if (element_start) begin
            if (!streamed_final) begin
                element_streamed <= element_streamed + 8'd1;
                element_count <= element_count + 7'd1;
            end else if (!held_final) begin
                element_streamed <= 8'd0;
                element_held <= element_held + 8'd1;
                element_count <= element_count + 7'd1;
            end else begin
                element_streamed <= 8'd0;
                element_held <= 8'd0;
                element_pass <= element_pass + 8'd1;
                element_count <= 7'd0;
            end
        end
    end

    // Latch the element's slots and tags
    always @(posedge clk_core) begin
        if (element_start) begin
            current_slot_a <= read_slot_a;
            current_slot_b <= read_slot_b;
            current_ends_held <= streamed_final;
            current_index <= element_count;
            current_first_pass <= element_pass == 8'd0;
            current_last_pass <= pass_final;
        end
    end

    // Walk chunks 0 to 7, seven pairs each
    always @(posedge clk_core) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue_end <= 1'b0;
        end else begin
            if (element_start)
                issuing <= 1'b1;
            else if (issue_end)
                issuing <= 1'b0;

            issue_end <= issuing & issue_chunk == 3'd7 & issue_step == 3'd5;
        end
    end

    always @(posedge clk_core) begin
        if (element_start) begin
            issue_chunk <= 3'd0;
            issue_step <= 3'd0;
        end else if (issuing && issue_step == 3'd6) begin
            issue_chunk <= issue_chunk + 3'd1;
            issue_step <= 3'd0;
        end else if (issuing) begin
            issue_step <= issue_step + 3'd1;
        end
    end

    // Look up the pair of each engine; planes by engine, 3 down to 0
    always @(*) begin
        case (issue_step)
            3'd0: begin
                row_planes = {3'd0, 3'd1, 3'd0, 3'd0};
                col_planes = {3'd2, 3'd0, 3'd1, 3'd0};
            end
            3'd1: begin
                row_planes = {3'd1, 3'd0, 3'd2, 3'd1};
                col_planes = {3'd2, 3'd3, 3'd0, 3'd1};
            end
            3'd2: begin
                row_planes = {3'd1, 3'd0, 3'd3, 3'd2};
                col_planes = {3'd3, 3'd4, 3'd0, 3'd1};
            end
            3'd3: begin
                row_planes = {3'd0, 3'd4, 3'd3, 3'd2};
                col_planes = {3'd5, 3'd0, 3'd1, 3'd2};
            end
            3'd4: begin
                row_planes = {3'd4, 3'd3, 3'd2, 3'd1};
                col_planes = {3'd1, 3'd2, 3'd3, 3'd4};
            end
            3'd5: begin
                row_planes = {3'd2, 3'd1, 3'd0, 3'd5};
                col_planes = {3'd4, 3'd5, 3'd6, 3'd0};
            end
            default: begin
                row_planes = {3'd6, 3'd5, 3'd4, 3'd3};
                col_planes = {3'd0, 3'd1, 3'd2, 3'd3};
            end
        endcase
    end

    // Register the engine reads
    always @(posedge clk_core) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_first <= 1'b0;
            rd_last <= 1'b0;
        end else begin
            rd_valid <= issuing;
            rd_first <= issuing & issue_chunk == 3'd0 & issue_step == 3'd0;
            rd_last <= issue_end;
        end
    end

    always @(posedge clk_core) begin
        rd_slot_a <= current_slot_a;
        rd_slot_b <= current_slot_b;
        rd_chunk <= issue_chunk;
        rd_row_planes <= row_planes;
        rd_col_planes <= col_planes;
        rd_weight[2:0] <= row_planes[2:0] + col_planes[2:0];
        rd_weight[5:3] <= row_planes[5:3] + col_planes[5:3];
        rd_weight[8:6] <= row_planes[8:6] + col_planes[8:6];
        rd_weight[11:9] <= row_planes[11:9] + col_planes[11:9];
    end

    assign rd_a_addr[6:0] = {rd_slot_a, rd_chunk, rd_row_planes[2:0]};
    assign rd_a_addr[13:7] = {rd_slot_a, rd_chunk, rd_row_planes[5:3]};
    assign rd_a_addr[20:14] = {rd_slot_a, rd_chunk, rd_row_planes[8:6]};
    assign rd_a_addr[27:21] = {rd_slot_a, rd_chunk, rd_row_planes[11:9]};
    assign rd_b_addr[6:0] = {rd_slot_b, rd_chunk, rd_col_planes[2:0]};
    assign rd_b_addr[13:7] = {rd_slot_b, rd_chunk, rd_col_planes[5:3]};
    assign rd_b_addr[20:14] = {rd_slot_b, rd_chunk, rd_col_planes[8:6]};
    assign rd_b_addr[27:21] = {rd_slot_b, rd_chunk, rd_col_planes[11:9]};

    // Send the descriptor with the last pair. The slot exponents are read
    // only now; a released slot is refilled no sooner than 56 cycles later.
    assign row_exponent_now = current_slot_a ? exponent_a1 : exponent_a0;
    assign col_exponent_now = current_slot_b ? exponent_b1 : exponent_b0;

    always @(posedge clk_core) begin
        if (!rst_n)
            elem_valid <= 1'b0;
        else
            elem_valid <= issue_end;
    end

    always @(posedge clk_core) begin
        if (issue_end) begin
            elem_scale <= {row_exponent_now[11], row_exponent_now} + {col_exponent_now[11], col_exponent_now};
            elem_special <= (current_slot_a ? special_a1 : special_a0) | (current_slot_b ? special_b1 : special_b0);
            elem_index <= current_index;
            elem_first_pass <= current_first_pass;
            elem_last_pass <= current_last_pass;
        end
    end

endmodule
