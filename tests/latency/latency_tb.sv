// Element latency testbench

`timescale 1ns/1ps

// Engine 0 reads row plane 3 of chunk 7 only for pair (3, 3), the last pair
// of an element, so that address at the pins of its row real file marks the
// read. The file's pins keep their names through synthesis, while the last
// tag register may not, so a netlist run can give other paths or no tag.
`ifndef READ_ENABLE
`define READ_ENABLE dut.u_engine0.u_row_real.read_enable
`endif
`ifndef READ_ADDRESS
`define READ_ADDRESS dut.u_engine0.u_row_real.read_address
`endif
`ifndef NO_READ_TAG
`ifndef READ_TAG
`define READ_TAG dut.u_engine0.rd_last_q
`endif
`endif

module latency_tb;

  // Words in the case files, set by the script
  parameter int JOB_WORDS = 5;
  parameter int BEAT_WORDS = 576;
  parameter int RESULT_WORDS = 16;

  localparam int MAX_JOBS = 16;
  localparam int MAX_ERRORS = 10;
  localparam int RESET_CYCLES = 20;
  localparam int CFG_TIMEOUT = 64;
  localparam int START_TIMEOUT = 400;
  localparam logic [5:0] LAST_ROW_WORD = 6'b111_011;

  // Clocks and drive points
  localparam real CORE_PHASE = 0.25;
  localparam real CORE_HIGH = 0.469;
  localparam real CORE_LOW = 0.468;
  localparam real CORE_DRIVE = 0.2;
  localparam real CFG_PHASE = 1.313;
  localparam real CFG_HALF_PERIOD = 2.5;
  localparam real CFG_DRIVE = 1.0;

  // Tile ports
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic op_valid;
  logic [255:0] op_data;
  wire op_ready;
  wire res_valid;
  wire [127:0] res_data;
  logic res_ready;
  logic [543:0] link_w_in;
  wire [543:0] link_e_out;
  logic [543:0] link_e_in;
  wire [543:0] link_w_out;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [26:0] scan_in;
  wire [26:0] scan_out;

  zgemm_tile dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .link_w_in(link_w_in),
    .link_e_out(link_e_out),
    .link_e_in(link_e_in),
    .link_w_out(link_w_out),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  string case_prefix;
  logic [31:0] job_file [0:JOB_WORDS-1];
  logic [255:0] beat_mem [0:BEAT_WORDS-1];
  logic [127:0] result_mem [0:RESULT_WORDS-1];
  int job_count;
  int results_total;

  // Run state
  int error_count;
  longint core_cycle;
  bit monitor_on;
  bit job_open;
  int job_index;
  int stream_index;
  int stream_end;
  int reads_in_job;
  int reads_skipped;
  int read_count;
  int result_index;
  int result_end;
  int result_first;
  longint read_cycle [0:RESULT_WORDS-1];
  bit beat_taken;
  bit held_before;

  // Errors and finish
  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic void error(string message);
    error_count++;
    $display("ERROR in core cycle %0d: %s", core_cycle, message);
  endfunction

  always @(error_count)
    if (error_count >= MAX_ERRORS) finish_run();

  // Clocks
  initial begin
    clk_core = 1'b0;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_PHASE);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_HALF_PERIOD);
      clk_cfg = 1'b0;
      #(CFG_HALF_PERIOD);
    end
  end

  // Sample in the middle of each core cycle, so a netlist's zero-delay flops
  // never race the samples
  always @(negedge clk_core) begin
    logic read_enable;
    logic [6:0] read_address;
    bit last_read;
    bit new_result;
    int element;
    longint latency;

    beat_taken = 0;
    if (monitor_on) begin

      // operand handshake, judged only while a beat is offered
      if (op_valid && op_ready !== 1'b0 && op_ready !== 1'b1) error("op_ready is unknown while a beat is offered");
      beat_taken = op_valid && op_ready === 1'b1;

      // last pair read at the macro
      read_enable = `READ_ENABLE;
      read_address = `READ_ADDRESS;
      if (read_enable !== 1'b0 && read_enable !== 1'b1) error("read enable of engine 0's row real file is unknown");
      if (read_enable === 1'b1 && ^read_address === 1'bx) error("read address of engine 0's row real file is unknown");
      last_read = read_enable === 1'b1 && read_address[5:0] === LAST_ROW_WORD;
`ifdef READ_TAG
      if ((read_enable === 1'b1 && `READ_TAG === 1'b1) != last_read)
        error($sformatf("last tag %b disagrees with the read of address %h", `READ_TAG, read_address));
`endif
      if (last_read) begin
        if (!job_open) error("last pair read outside a job");
        else begin
          reads_in_job++;
          if (reads_in_job > reads_skipped) begin
            if (read_count >= result_end) error("more last pair reads than the job's elements");
            else begin
              read_cycle[read_count] = core_cycle;
              read_count++;
            end
          end
        end
      end

      // results, res_ready held at 1
      if (res_valid !== 1'b0 && res_valid !== 1'b1) error("res_valid is unknown");
      new_result = res_valid === 1'b1 && !held_before;
      held_before = res_valid === 1'b1 && res_ready !== 1'b1;
      if (new_result) begin
        if (!job_open || result_index >= result_end) error("result outside a job");
        else begin
          element = result_index - result_first;
          if (res_data !== result_mem[result_index])
            error($sformatf("element %0d.%0d is %h, the model gives %h", job_index, element, res_data,
                            result_mem[result_index]));
          if (result_index >= read_count)
            error($sformatf("element %0d.%0d left before its last pair was read", job_index, element));
          else begin
            latency = core_cycle - read_cycle[result_index];
            $display("element %0d.%0d: last pair read in cycle %0d, result valid in cycle %0d, latency %0d",
                     job_index, element, read_cycle[result_index], core_cycle, latency);
          end
          result_index++;
        end
      end
    end
  end

  // Drive the operand stream just after each core edge
  always @(posedge clk_core) begin
    core_cycle++;
    #(CORE_DRIVE);
    if (beat_taken) stream_index++;
    op_valid = job_open && stream_index < stream_end;
    op_data = stream_index < stream_end ? beat_mem[stream_index] : '0;
  end

  // Register port
  task automatic cfg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input int limit, output logic [31:0] read_data);
    int waited;
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    @(negedge clk_cfg);
    while (cfg_ack !== 1'b1) begin
      if (cfg_ack !== 1'b0) error("cfg_ack is unknown");
      waited++;
      if (waited > limit) begin
        error($sformatf("no cfg_ack for register %h after %0d clk_cfg cycles", address, limit));
        finish_run();
      end
      @(negedge clk_cfg);
    end
    read_data = cfg_rdata;
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  // Case loading
  function automatic bit known_words();
    for (int i = 0; i < JOB_WORDS; i++)
      if (^job_file[i] === 1'bx) return 0;
    for (int i = 0; i < BEAT_WORDS; i++)
      if (^beat_mem[i] === 1'bx) return 0;
    for (int i = 0; i < RESULT_WORDS; i++)
      if (^result_mem[i] === 1'bx) return 0;
    return 1;
  endfunction

  task automatic load_case();
    int beats;
    int results;
    $readmemh({case_prefix, ".jobs.hex"}, job_file);
    $readmemh({case_prefix, ".beats.hex"}, beat_mem);
    $readmemh({case_prefix, ".results.hex"}, result_mem);
    if (!known_words()) begin
      error($sformatf("%s files do not fill their %0d, %0d and %0d words", case_prefix, JOB_WORDS, BEAT_WORDS,
                      RESULT_WORDS));
      finish_run();
    end
    job_count = int'(job_file[0]);
    if (job_count < 1 || job_count > MAX_JOBS || JOB_WORDS != 1 + 4 * job_count) begin
      error($sformatf("%s.jobs.hex lists %0d jobs in %0d words", case_prefix, job_count, JOB_WORDS));
      finish_run();
    end
    beats = 0;
    results = 0;
    for (int job = 0; job < job_count; job++) begin
      beats += int'(job_file[2 + 4 * job]);
      results += int'(job_file[3 + 4 * job]);
    end
    if (beats != BEAT_WORDS || results != RESULT_WORDS) begin
      error($sformatf("the jobs need %0d beats and %0d results, the files hold %0d and %0d", beats, results,
                      BEAT_WORDS, RESULT_WORDS));
      finish_run();
    end
    results_total = results;
  endtask

  // One job with res_ready at 1 and the stream at full rate
  task automatic run_job(input int job, inout int beat_base, inout int result_base);
    logic [31:0] word;
    logic [31:0] ignored;
    int rows;
    int columns;
    int passes;
    int results;
    longint bound;
    longint started;
    string order;

    word = job_file[1 + 4 * job];
    rows = int'(word[7:0]) + 1;
    columns = int'(word[15:8]) + 1;
    passes = int'(word[23:16]) + 1;
    results = int'(job_file[3 + 4 * job]);
    bound = longint'(job_file[4 + 4 * job]);

    // open the job before START, so the stream waits on op_ready
    job_index = job;
    stream_index = beat_base;
    stream_end = beat_base + int'(job_file[2 + 4 * job]);
    reads_in_job = 0;
    reads_skipped = results > 0 ? (passes - 1) * rows * columns : 0;
    result_first = result_base;
    result_index = result_base;
    read_count = result_base;
    result_end = result_base + results;
    cfg_transfer(1'b1, 8'h00, word, CFG_TIMEOUT, ignored);
    job_open = 1;
    cfg_transfer(1'b1, 8'h01, 32'h1, START_TIMEOUT, ignored);
    started = core_cycle;
    order = word[24] ? "columns" : "rows";
    $display("latency_tb: job %0d (R %0d, C %0d, P %0d, %s held) started in core cycle %0d", job, rows, columns,
             passes, order, started);

    // wait for every beat and result
    while (stream_index < stream_end || result_index < result_end) begin
      @(posedge clk_core);
      if (core_cycle - started > 3 * bound + 5000) begin
        error($sformatf("job %0d stopped at beat %0d of %0d and result %0d of %0d", job, stream_index - beat_base,
                        stream_end - beat_base, result_index - result_base, results));
        finish_run();
      end
    end
    repeat (20) @(posedge clk_core);
    if (results > 0 && reads_in_job != passes * rows * columns)
      error($sformatf("job %0d: %0d last pair reads for %0d elements in %0d passes", job, reads_in_job,
                      rows * columns, passes));
    $display("latency_tb: job %0d done in core cycle %0d, %0d beats, %0d results, %0d last pair reads", job,
             core_cycle, stream_end - beat_base, results, reads_in_job);
    job_open = 0;
    beat_base = stream_end;
    result_base = result_end;
  endtask

  // Main sequence
  initial begin
    int beat_base;
    int result_base;

    $timeformat(-9, 3, " ns", 0);
    error_count = 0;
    core_cycle = 0;
    monitor_on = 0;
    job_open = 0;
    stream_index = 0;
    stream_end = 0;
    read_count = 0;
    result_index = 0;
    result_end = 0;
    held_before = 0;
    beat_taken = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    res_ready = 1'b1;
    link_w_in = '0;
    link_e_in = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // load the case
    if (!$value$plusargs("case=%s", case_prefix)) begin
      error("no +case=PREFIX given");
      finish_run();
    end
    load_case();
    $display("latency_tb: case %s, %0d jobs, %0d beats, %0d results", case_prefix, job_count, BEAT_WORDS,
             results_total);

    // reset both domains
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_DRIVE);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    monitor_on = 1;
    $display("latency_tb: reset released, monitor on in core cycle %0d", core_cycle);

    // run the jobs
    beat_base = 0;
    result_base = 0;
    for (int job = 0; job < job_count; job++) run_job(job, beat_base, result_base);
    $display("latency_tb: %0d results checked", result_index);
    finish_run();
  end

endmodule
