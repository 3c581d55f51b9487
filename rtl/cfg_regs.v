// Register file
module cfg_regs (
    input  wire        clk_cfg,
    input  wire        rst_n,
    input  wire        rst_core_n,
    input  wire        test_mode,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    // No register holds write data above bit 24
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] cfg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output reg         start_req,
    output reg  [24:0] start_job,
    output reg         core_reset_seen,
    input  wire        start_ack,
    input  wire        busy,
    input  wire        refused
);

    // Every flop here belongs to clk_cfg. start_ack, busy and refused come
    // from clk_core flops.

    wire        core_out_of_reset;
    wire        core_in_reset;
    wire        core_reset_cfg;
    wire        start_ack_seen;
    wire        busy_seen;
    wire        refused_seen;
    wire        access;
    wire        job_selected;
    wire        start_selected;
    wire        start_write;
    wire        held_in_reset;
    wire        start_waiting;
    wire        ack_next;
    wire        start_arm;
    wire        start_done;
    wire        retake_done;
    wire        busy_settled;
    wire        in_reset_read;

    reg  [24:0] job;
    reg         start_armed;
    reg         start_held;
    reg         held_first;
    reg         held_second;
    reg         retake;
    reg         busy_seen_1;
    reg         busy_seen_2;
    reg  [31:0] read_value;

    // Stretch even a short core reset to two clk_cfg edges
    reset_sync u_core_reset_sync (
        .clk         (clk_cfg),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_out_of_reset)
    );

    assign core_in_reset = !core_out_of_reset;

    // Decode and read a copy of core_in_reset that changes only at clk_cfg
    // edges, since core_in_reset rises as soon as rst_core_n falls. The copy
    // also clears two edges after core_in_reset, when the synchronizers
    // from the core no longer hold a value sampled before the core reset.
    synchronizer u_core_reset_cfg_sync (
        .clk      (clk_cfg),
        .data_in  (core_in_reset),
        .data_out (core_reset_cfg)
    );

    // Synchronize the core's handshake and status
    synchronizer u_start_ack_sync (
        .clk      (clk_cfg),
        .data_in  (start_ack),
        .data_out (start_ack_seen)
    );

    synchronizer u_busy_sync (
        .clk      (clk_cfg),
        .data_in  (busy),
        .data_out (busy_seen)
    );

    synchronizer u_refused_sync (
        .clk      (clk_cfg),
        .data_in  (refused),
        .data_out (refused_seen)
    );

    // Register the reset flag that the core waits for
    always @(posedge clk_cfg) begin
        core_reset_seen <= core_in_reset;
    end

    // Decode the access
    assign access = cfg_req & !cfg_ack;
    assign job_selected = cfg_addr == 8'h00;
    assign start_selected = cfg_addr == 8'h01;
    assign start_write = start_selected & cfg_write & cfg_wdata[0];

    // Hold JOB and START while the core is in reset, and a start until the
    // core has taken it
    assign held_in_reset = (job_selected | start_selected) & core_reset_cfg;
    assign start_waiting = start_write & !(start_armed & start_req & start_ack_seen);
    assign ack_next = access & !held_in_reset & !start_waiting;
    assign start_done = ack_next & start_write;

    // Arm a start only after the core has dropped the last acknowledge
    assign start_arm = rst_n & access & start_write & !core_reset_cfg & !start_armed & !start_held & !start_ack_seen;

    // Copy the job into the snapshot a cycle ahead of the request
    always @(posedge clk_cfg) begin
        if (start_arm)
            start_job <= job;
    end

    // Acknowledge, write and request
    always @(posedge clk_cfg) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            job <= 25'd0;
            start_armed <= 1'b0;
            start_req <= 1'b0;
        end else begin
            cfg_ack <= ack_next;

            if (ack_next && job_selected && cfg_write)
                job <= cfg_wdata[24:0];

            if (start_arm)
                start_armed <= 1'b1;
            else if (start_done)
                start_armed <= 1'b0;

            start_req <= start_armed | start_held;
        end
    end

    // Hold the request for two cycles after a start's acknowledge. A core
    // reset that fell before the acknowledge shows in core_reset_cfg within
    // them, and the core has then dropped the start, so the request stays
    // until the core takes the start again after the reset.
    assign retake_done = retake & !core_reset_cfg & start_ack_seen & (busy_settled | refused_seen);

    // The core shows busy for a refused start too, for the eight clk_core
    // cycles of its job setup, which is under two clk_cfg cycles. Busy seen
    // at three edges in a row therefore belongs to an accepted start.
    always @(posedge clk_cfg) begin
        busy_seen_1 <= busy_seen & !core_reset_cfg;
        busy_seen_2 <= busy_seen_1;
    end

    assign busy_settled = busy_seen & busy_seen_1 & busy_seen_2;

    always @(posedge clk_cfg) begin
        if (!rst_n) begin
            start_held <= 1'b0;
            held_first <= 1'b0;
            held_second <= 1'b0;
            retake <= 1'b0;
        end else begin
            held_first <= start_done;
            held_second <= held_first;

            if (start_done)
                start_held <= 1'b1;
            else if (retake_done || (held_second && !core_reset_cfg && !retake))
                start_held <= 1'b0;

            if ((held_first || held_second) && core_reset_cfg)
                retake <= 1'b1;
            else if (retake_done)
                retake <= 1'b0;
        end
    end

    // Read core_in_reset as 1 also while a START that a core reset cut off
    // waits to be taken again, until the core's answer to it (busy or
    // refused) has crossed, so that the first read that shows
    // core_in_reset at 0 shows that start as the core took it
    assign in_reset_read = core_reset_cfg | retake;

    // Read back; bit 3 of STATUS is reserved for the overflow flag
    always @(*) begin
        case (cfg_addr)
            8'h00: read_value = {7'd0, job};
            8'h02: read_value = {28'd0, 1'b0, refused_seen, in_reset_read, busy_seen};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk_cfg) begin
        cfg_rdata <= (ack_next & !cfg_write) ? read_value : 32'd0;
    end

endmodule
