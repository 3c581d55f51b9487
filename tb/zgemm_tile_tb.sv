// ZGEMM tile testbench

`timescale 1ns/1ps

module zgemm_tile_tb;

  // Sizes
  localparam int LINK_WIDTH = 544;
  localparam int SCAN_WIDTH = 27;
  localparam int VECTOR_BEATS = 32;
  localparam int MAX_JOBS = 16;
  localparam int MAX_BEATS = 20000;
  localparam int MAX_RESULTS = 4096;
  localparam int JOB_WORDS = 1 + 4 * MAX_JOBS;

  // Register map
  localparam logic [7:0] ADDR_JOB = 8'h00;
  localparam logic [7:0] ADDR_START = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SPARE = 8'h5a;
  localparam logic [31:0] JOB_FIELDS = 32'h01ff_ffff;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_IN_RESET = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_OVERFLOW = 3;

  // Bench timing
  localparam real CORE_PHASE = 0.25;
  localparam real CORE_DRIVE = 0.2;
  localparam real CFG_PHASE = 1.313;
  localparam real CFG_HALF_PERIOD = 2.5;
  localparam real CFG_DRIVE = 1.0;
  localparam real SHORT_RESET = 1.0;
  localparam int CFG_TIMEOUT = 64;
  localparam int START_TIMEOUT = 400;
  localparam int RESET_ACCESS_LIMIT = 8;
  localparam int STATUS_POLLS = 12;
  localparam int STALL_CYCLES = 1500;
  localparam int DRAIN_CYCLES = 48;
  localparam int RESULT_CREDITS = 6;
  localparam int IDLE_CYCLES = 64;
  localparam int ABORT_BEAT = 2 * VECTOR_BEATS + 11;
  localparam int STEADY_FROM = 4;
  localparam int RATE_WINDOW = 7;
  localparam int RATE_BEATS = 6;
  localparam int ELEMENT_CYCLES = 56;
  localparam int SWEEP_RESULT = 2;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_MISMATCHES = 5;
  localparam int SAFE_PASSES = 16;
  localparam int OVERFLOW_SHOW_EDGES = 4;
  localparam int OVERFLOW_CLEAR_EDGES = 5;
  localparam int CORE_PULSES = 4;
  localparam int CFG_EDGES_KEPT = 8;
  localparam real RESET_GUARD = 0.01;
  localparam real NEVER = 1.0e12;
  localparam real CFG_PERIOD = 2.0 * CFG_HALF_PERIOD;
  localparam real CFG_MARGIN = 0.1;
  localparam int TRAFFIC_JOB = 2;
  localparam int ACCEPTED_JOB = 3;
  localparam int REFUSED_JOB = 4;
  localparam int SWEEP_EDGES = 5;
  localparam int SWEEP_STEPS = 37;
  localparam real SWEEP_FIRST = 0.015;
  localparam real SWEEP_STEP = 0.025;
  localparam real START_PULSE = 0.434;
  localparam real CORE_TIE = 0.0005;
  localparam real TIE_SHIFT = 0.002;
  localparam int UNSEEN_EDGES = 2;
  localparam int RETAKE_EDGES = 10;
  localparam int START_EDGES = 4;
  localparam real CUT_OFF_PULSE = 0.236;
  localparam real CUT_OFF_FIRST = 0.25;
  localparam real CUT_OFF_STEP = 0.25;
  localparam int CUT_OFF_STEPS = 19;
  localparam int CUT_OFF_READS = 4;
  localparam int STATUS_WORDS = 3 * MAX_JOBS;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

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
  logic [LINK_WIDTH-1:0] link_w_in;
  wire [LINK_WIDTH-1:0] link_e_out;
  logic [LINK_WIDTH-1:0] link_e_in;
  wire [LINK_WIDTH-1:0] link_w_out;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire [SCAN_WIDTH-1:0] scan_out;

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
  string test_name;
  string case_dir;
  logic [31:0] job_file [0:JOB_WORDS];
  logic [31:0] job_file_probe [0:JOB_WORDS];
  logic [255:0] beat_mem [0:MAX_BEATS];
  logic [255:0] beat_probe [0:MAX_BEATS];
  logic [127:0] result_mem [0:MAX_RESULTS];
  logic [127:0] result_probe [0:MAX_RESULTS];
  logic [31:0] status_file [0:STATUS_WORDS];
  logic [31:0] status_file_probe [0:STATUS_WORDS];
  int job_count;
  logic [31:0] job_word [MAX_JOBS];
  int beat_count [MAX_JOBS];
  int beat_base [MAX_JOBS];
  int result_count [MAX_JOBS];
  int result_base [MAX_JOBS];
  longint cycle_bound [MAX_JOBS];
  bit overflow_expected [MAX_JOBS];
  int overflow_first_pass [MAX_JOBS];
  int overflow_first_result [MAX_JOBS];
  int beats_total;
  int results_total;

  // Clocks and random numbers
  real core_period;
  real core_high;
  real core_low;
  longint seed;
  longint unsigned random_state;

  // Progress and errors
  bit bench_over;
  int error_count;
  int mismatch_count;
  string step;
  longint core_cycle;
  int results_checked;
  int beats_accepted;
  int cfg_transfers;
  int jobs_run;
  real job_interval [MAX_JOBS];

  // Operand source
  bit stream_open;
  int stream_gaps;
  int stream_base;
  int stream_index;
  int stream_limit;
  longint first_beat_cycle;
  longint last_beat_cycle;
  bit beat_taken [$];

  // Result sink
  ready_mode_t ready_mode;
  bit expect_open;
  int expect_job;
  int expect_base;
  int expect_index;
  int expect_limit;
  bit result_seen;
  longint result_cycle [MAX_RESULTS];
  longint result_edge [MAX_RESULTS];
  bit hold_armed;
  logic [127:0] held_data;

  // Link history
  logic [LINK_WIDTH-1:0] west_history [3];
  logic [LINK_WIDTH-1:0] east_history [3];

  // Reset tracking
  int core_reset_falls;
  int core_falls_at_core_edge;
  bit [1:0] core_low_edges;
  realtime core_fall_at [CORE_PULSES];
  realtime core_rise_at [CORE_PULSES];
  int core_pulse;
  realtime cfg_rise_time;
  realtime cfg_edge_time [2];
  realtime cfg_edge_at [CFG_EDGES_KEPT];
  bit core_reset_maybe;
  bit core_reset_sure;
  bit cfg_sync_reset;
  bit cfg_ack_before;
  bit fill_unused_job_bits;

  // Register port requests
  longint ack_core_cycle;
  realtime ack_time;
  bit start_waiting;
  bit start_acknowledged;
  logic [31:0] start_read_data;

  // START across a short core reset
  realtime core_edge_time;
  realtime start_request_time;
  realtime core_release_time;
  bit release_seen;
  int sweep_waited;
  int sweep_unseen;
  int sweep_after_ack;
  int sweep_ack_fewest;
  int sweep_ack_most;
  int sweep_skipped;

  // START cut off by a core reset
  longint core_rise_edge;
  bit retake_open;
  longint retake_ack_edge;
  int cut_off_placed [2][3][2];
  logic [15:0] cut_off_words [2][3][2];
  int cut_off_missed;

  // Revision and overflow status
  string revision;
  bit revision_b;
  longint cfg_edge_count;
  longint ack_cfg_edge;
  int overflow_job;
  bit overflow_known;
  bit overflow_value;
  bit overflow_from_zero;
  int overflow_quiet_beats;
  longint overflow_clear_edge;

  // Plane reads, kept by plane_read_check where it is compiled in
  bit plane_check_wanted;
  bit plane_check_armed;
  longint plane_reads;
  longint plane_write_to_read;
  longint plane_read_to_write;

  // Finish and errors
  function automatic void finish_bench();
    if (bench_over) return;
    bench_over = 1;
    $display("run %s: %0d jobs, %0d beats, %0d results checked, %0d register transfers, %0d core cycles, %0t",
             test_name, jobs_run, beats_accepted, results_checked, cfg_transfers, core_cycle, $realtime);
    if (plane_check_wanted || plane_reads > 0)
      $display("plane reads: %0d checked, fewest cycles from a write landing to the first read %0d, from a read to the next write of the word %0d",
               plane_reads, plane_write_to_read, plane_read_to_write);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(string message);
    if (bench_over) return;
    error_count++;
    $display("ERROR at %0t (%s): %s", $realtime, step, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end
  endfunction

  function automatic void fail_now(string message);
    if (bench_over) return;
    error_count++;
    $display("ERROR at %0t (%s): %s", $realtime, step, message);
    finish_bench();
  endfunction

  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // Random numbers
  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [LINK_WIDTH-1:0] random_link();
    logic [575:0] value;
    for (int i = 0; i < 9; i++) value[64*i +: 64] = next_random();
    return value[LINK_WIDTH-1:0];
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 4; i++) value[64*i +: 64] = next_random();
    return value;
  endfunction

  // Job fields
  function automatic int job_rows(logic [31:0] word);
    return int'(word[7:0]) + 1;
  endfunction

  function automatic int job_columns(logic [31:0] word);
    return int'(word[15:8]) + 1;
  endfunction

  function automatic int job_passes(logic [31:0] word);
    return int'(word[23:16]) + 1;
  endfunction

  function automatic int job_streamed(logic [31:0] word);
    return word[24] ? job_rows(word) : job_columns(word);
  endfunction

  function automatic bit job_refused(logic [31:0] word);
    return job_passes(word) > 1 && job_rows(word) * job_columns(word) > 128;
  endfunction

  function automatic int planned_beats(logic [31:0] word);
    int held;
    int streamed;
    if (job_refused(word)) return 0;
    held = word[24] ? job_columns(word) : job_rows(word);
    streamed = word[24] ? job_rows(word) : job_columns(word);
    return job_passes(word) * held * VECTOR_BEATS * (1 + streamed);
  endfunction

  function automatic string job_text(int job);
    logic [31:0] word = job_word[job];
    string order;
    order = choose(word[24], "columns", "rows");
    return $sformatf("%0dx%0dx%0d, %s held", job_rows(word), job_columns(word), job_passes(word), order);
  endfunction

  // Case loading
  function automatic bit readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  // Each file is read twice, over a fill of zeros and over a fill of ones, so a word that the file
  // does not supply differs between the two copies. This finds short and long files without
  // reserving any data value as a marker.
  function automatic void load_case();
    string prefix = {case_dir, "/", test_name};
    string jobs_path = {prefix, ".jobs.hex"};
    string beats_path = {prefix, ".beats.hex"};
    string results_path = {prefix, revision_b ? ".revb.results.hex" : ".results.hex"};
    string status_path = {prefix, ".revb.status.hex"};
    int beat_total;
    int result_total;

    // check the files exist
    if (!readable(jobs_path)) fail_now($sformatf("cannot read %s", jobs_path));
    if (!readable(beats_path)) fail_now($sformatf("cannot read %s", beats_path));
    if (!readable(results_path)) fail_now($sformatf("cannot read %s", results_path));
    if (revision_b && !readable(status_path)) fail_now($sformatf("cannot read %s", status_path));
    if (bench_over) return;

    // read the job list
    for (int i = 0; i <= JOB_WORDS; i++) begin
      job_file[i] = '0;
      job_file_probe[i] = '1;
    end
    $readmemh(jobs_path, job_file);
    $readmemh(jobs_path, job_file_probe);
    if (job_file[0] !== job_file_probe[0]) begin
      fail_now($sformatf("%s is empty", jobs_path));
      return;
    end
    job_count = int'(job_file[0]);
    if (job_count < 1 || job_count > MAX_JOBS) begin
      fail_now($sformatf("%s lists %0d jobs, outside 1 to %0d", jobs_path, job_count, MAX_JOBS));
      return;
    end
    for (int i = 1; i <= 4 * job_count; i++)
      if (job_file[i] !== job_file_probe[i]) begin
        fail_now($sformatf("%s ends at word %0d of %0d", jobs_path, i, 4 * job_count + 1));
        return;
      end
    if (job_file[4 * job_count + 1] === job_file_probe[4 * job_count + 1]) begin
      fail_now($sformatf("%s holds more words than its %0d jobs need", jobs_path, job_count));
      return;
    end

    // check each job against the stream rules
    beat_total = 0;
    result_total = 0;
    for (int job = 0; job < job_count; job++) begin
      job_word[job] = job_file[1 + 4 * job];
      beat_count[job] = int'(job_file[2 + 4 * job]);
      result_count[job] = int'(job_file[3 + 4 * job]);
      cycle_bound[job] = longint'(job_file[4 + 4 * job]);
      beat_base[job] = beat_total;
      result_base[job] = result_total;
      if (job_word[job] & ~JOB_FIELDS)
        fail_now($sformatf("job %0d: JOB word %h has bits outside its fields", job, job_word[job]));
      if (beat_count[job] != planned_beats(job_word[job]))
        fail_now($sformatf("job %0d (%s): %0d beats listed, the stream order gives %0d", job,
                           job_text(job), beat_count[job], planned_beats(job_word[job])));
      if (result_count[job] != (job_refused(job_word[job]) ? 0 : job_rows(job_word[job]) * job_columns(job_word[job])))
        fail_now($sformatf("job %0d (%s): %0d results listed", job, job_text(job), result_count[job]));
      if (result_count[job] > 0 && cycle_bound[job] <= 0)
        fail_now($sformatf("job %0d: no cycle bound listed", job));
      beat_total += beat_count[job];
      result_total += result_count[job];
    end
    if (beat_total > MAX_BEATS || result_total > MAX_RESULTS)
      fail_now($sformatf("case needs %0d beats and %0d results, over the bench's arrays", beat_total, result_total));
    if (bench_over) return;
    beats_total = beat_total;
    results_total = result_total;

    // read beats and results
    for (int i = 0; i <= MAX_BEATS; i++) begin
      beat_mem[i] = '0;
      beat_probe[i] = '1;
    end
    $readmemh(beats_path, beat_mem);
    $readmemh(beats_path, beat_probe);
    for (int i = 0; i <= beat_total; i++)
      if ((beat_mem[i] === beat_probe[i]) != (i < beat_total)) begin
        fail_now($sformatf("%s holds %s than the %0d beats that the jobs need", beats_path,
                           choose(i < beat_total, "fewer words", "more words"), beat_total));
        return;
      end
    for (int i = 0; i <= MAX_RESULTS; i++) begin
      result_mem[i] = '0;
      result_probe[i] = '1;
    end
    $readmemh(results_path, result_mem);
    $readmemh(results_path, result_probe);
    for (int i = 0; i <= result_total; i++)
      if ((result_mem[i] === result_probe[i]) != (i < result_total)) begin
        fail_now($sformatf("%s holds %s than the %0d results that the jobs need", results_path,
                           choose(i < result_total, "fewer words", "more words"), result_total));
        return;
      end
    if (revision_b) load_status(status_path);
  endfunction

  // Revision B lists, for each job, STATUS.overflow after the job, the first pass that
  // reports an overflow and the first result whose element reported one (all ones for none).
  function automatic void load_status(string path);
    int words = 3 * job_count;
    for (int i = 0; i <= STATUS_WORDS; i++) begin
      status_file[i] = '0;
      status_file_probe[i] = '1;
    end
    $readmemh(path, status_file);
    $readmemh(path, status_file_probe);
    for (int i = 0; i <= words; i++)
      if ((status_file[i] === status_file_probe[i]) != (i < words)) begin
        fail_now($sformatf("%s holds %s than the %0d words that the jobs need", path,
                           choose(i < words, "fewer words", "more words"), words));
        return;
      end
    for (int job = 0; job < job_count; job++) begin
      overflow_expected[job] = status_file[3 * job] == 1;
      overflow_first_pass[job] = status_file[3 * job + 1] == '1 ? -1 : int'(status_file[3 * job + 1]);
      overflow_first_result[job] = status_file[3 * job + 2] == '1 ? -1 : int'(status_file[3 * job + 2]);
      if (status_file[3 * job] > 1 || overflow_expected[job] != (overflow_first_pass[job] >= 0) ||
          overflow_expected[job] != (overflow_first_result[job] >= 0) ||
          overflow_first_pass[job] >= job_passes(job_word[job]) || overflow_first_result[job] >= result_count[job] ||
          (overflow_expected[job] && job_refused(job_word[job])))
        fail_now($sformatf("%s: job %0d (%s) has status words %h %h %h that do not fit it", path, job,
                           job_text(job), status_file[3 * job], status_file[3 * job + 1], status_file[3 * job + 2]));
    end
  endfunction

  // Clock generators
  initial begin : core_clock
    clk_core = 1'b0;
    #(CORE_PHASE);

    // round the high phase to whole picoseconds so that both phases add up to the period
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin : cfg_clock
    clk_cfg = 1'b0;
    #(CFG_PHASE);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_HALF_PERIOD);
      clk_cfg = 1'b0;
      #(CFG_HALF_PERIOD);
    end
  end

  // Core domain checks
  always @(negedge rst_core_n) core_reset_falls++;

  function automatic void check_core_edge();
    bit reset_between;
    bit idle_required;
    int index_before;
    logic [127:0] expected;

    reset_between = core_reset_falls != core_falls_at_core_edge || !rst_core_n;
    core_falls_at_core_edge = core_reset_falls;
    idle_required = core_low_edges == 2'b11;
    core_low_edges = {core_low_edges[0], !rst_core_n};

    // link stages
    west_history[2] = west_history[1];
    west_history[1] = west_history[0];
    west_history[0] = link_w_in;
    east_history[2] = east_history[1];
    east_history[1] = east_history[0];
    east_history[0] = link_e_in;
    if (core_cycle > 4) begin
      if (link_e_out !== west_history[2])
        error($sformatf("link_e_out is not link_w_in of two cycles before (bits differing: %h)",
                        link_e_out ^ west_history[2]));
      if (link_w_out !== east_history[2])
        error($sformatf("link_w_out is not link_e_in of two cycles before (bits differing: %h)",
                        link_w_out ^ east_history[2]));
    end

    // outputs held by the core reset
    if (idle_required && (op_ready !== 1'b0 || res_valid !== 1'b0))
      error($sformatf("op_ready %b and res_valid %b while rst_core_n is low", op_ready, res_valid));

    // operand port
    index_before = stream_index;
    if (rst_core_n) begin
      if (op_ready === 1'b1 && (!stream_open || stream_index >= stream_limit))
        error($sformatf("op_ready is high outside a job (beat %0d of %0d, job %s)", stream_index,
                        stream_limit, choose(stream_open, "started", "not started")));
      else if (op_ready === 1'b1 && op_valid) begin
        if (stream_index == 0) first_beat_cycle = core_cycle;
        stream_index++;
        beats_accepted++;
        last_beat_cycle = core_cycle;
      end
      else if (op_ready !== 1'b0 && op_ready !== 1'b1)
        error("op_ready is unknown");
    end
    if (stream_open && stream_index > 0 && index_before < stream_limit)
      beat_taken.push_back(stream_index != index_before);

    // result port
    if (rst_core_n && res_valid !== 1'b0) begin
      if (res_valid !== 1'b1)
        error("res_valid is unknown");
      else if (!expect_open || expect_index >= expect_limit)
        error($sformatf("res_valid is high beyond the expected results (%0d of job %0d)", expect_index, expect_job));
      else begin
        result_seen = 1;
        if (res_ready) begin
          expected = result_mem[expect_base + expect_index];
          if (res_data !== expected) begin
            mismatch_count++;
            if (mismatch_count <= MAX_MISMATCHES)
              $display("MISMATCH job %0d element %0d: expected real %h imaginary %h, got real %h imaginary %h",
                       expect_job, expect_index, expected[63:0], expected[127:64], res_data[63:0], res_data[127:64]);
            error($sformatf("result %0d of job %0d differs from the model", expect_index, expect_job));
          end
          result_cycle[expect_index] = core_cycle;
          result_edge[expect_index] = cfg_edge_count;
          expect_index++;
          results_checked++;
        end
      end
    end

    // valid held until taken
    if (hold_armed && !reset_between && (res_valid !== 1'b1 || res_data !== held_data))
      error("a result offered on the port was withdrawn or changed before res_ready took it");
    hold_armed = rst_core_n && res_valid === 1'b1 && !res_ready;
    held_data = res_data;
  endfunction

  function automatic void drive_core_inputs();
    link_w_in = random_link();
    link_e_in = random_link();
    op_valid = next_random() % 8 >= stream_gaps;
    op_data = stream_index < stream_limit ? beat_mem[stream_base + stream_index] : random_beat();
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      // toggling, random and mostly low, 64 cycles each
      default:
        case ((core_cycle / 64) % 3)
          0: res_ready = !res_ready;
          1: res_ready = next_random() % 2 == 1;
          default: res_ready = next_random() % 8 == 0;
        endcase
    endcase
  endfunction

  // Sample at the edge and drive just after it, so the tile never sees an input change on its edge.
  initial begin : core_domain
    forever begin
      @(posedge clk_core);
      core_cycle++;
      core_edge_time = $realtime;
      check_core_edge();
      #(CORE_DRIVE);
      drive_core_inputs();
    end
  end

  // Register port checks
  always @(negedge rst_core_n) begin
    core_pulse = (core_pulse + 1) % CORE_PULSES;
    core_fall_at[core_pulse] = $realtime;
    core_rise_at[core_pulse] = NEVER;
  end

  always @(posedge rst_core_n)
    if (core_rise_at[core_pulse] == NEVER) begin
      core_rise_at[core_pulse] = $realtime;
      core_rise_edge = cfg_edge_count;
    end

  always @(posedge rst_cfg_n) cfg_rise_time = $realtime;

  function automatic bit core_low_between(realtime from, realtime to);
    for (int i = 0; i < CORE_PULSES; i++)
      if (core_fall_at[i] >= 0.0 && core_fall_at[i] <= to && core_rise_at[i] > from) return 1;
    return 0;
  endfunction

  function automatic realtime cfg_edge_at_count(longint count);
    if (count < 1) return -1.0;
    return cfg_edge_at[count % CFG_EDGES_KEPT];
  endfunction

  // Count the kept clk_cfg edges after a time, up to the given edge.
  function automatic int edges_after(realtime at, longint edge_number);
    int count = 0;
    for (int back = 0; back < CFG_EDGES_KEPT - 1; back++)
      if (cfg_edge_at_count(edge_number - back) > at) count++;
    return count;
  endfunction

  // Check whether a START acknowledged at this edge was cut off by the last core reset. A fall within
  // RESET_GUARD of an edge may be seen one edge later.
  function automatic bit cut_off_at(longint ack_edge);
    realtime fall = core_fall_at[core_pulse];
    if (fall < 0.0) return 0;
    return edges_after(fall + RESET_GUARD, ack_edge) <= UNSEEN_EDGES && edges_after(fall - RESET_GUARD, ack_edge) >= 1;
  endfunction

  // The register file's copy of the core reset is set at the second clk_cfg edge after rst_core_n
  // falls and cleared at the fourth after it rises, and cfg_rdata and the decision to acknowledge
  // take the copy from the edge before cfg_ack rises. An acknowledge seen at edge n therefore
  // reflects rst_core_n between edges n - 5 and n - 3. A reset change within RESET_GUARD of an edge
  // may be taken one edge later, so such a read is accepted either way.
  // A reset synchronizer clocked by clk_cfg asserts at once and releases at the second clk_cfg edge
  // after its input rises, and cfg_sync_reset keeps its state from the edge before.
  // A START acknowledged at the first or second clk_cfg edge after rst_core_n falls is taken again
  // after the reset, and STATUS.core_in_reset may then read 1 until its answer has crossed. The first
  // read that shows 0 ends that wait, and so does a register port reset, which abandons the START.
  // The copy of the core reset clears by the fifth edge after the rise, the START taken again is
  // answered within the four edges of a START with nothing to wait for, and a read shows the answer
  // one edge later, so every read after edge RETAKE_EDGES from the rise must show 0.
  function automatic void check_cfg_edge();
    bit job_address;
    bit retake_maybe;
    longint ack_edge;
    logic in_reset;

    cfg_edge_at[cfg_edge_count % CFG_EDGES_KEPT] = $realtime;
    core_reset_maybe = core_low_between(cfg_edge_at_count(cfg_edge_count - 5) - RESET_GUARD,
                                        cfg_edge_at_count(cfg_edge_count - 3) + RESET_GUARD);
    core_reset_sure = core_low_between(cfg_edge_at_count(cfg_edge_count - 5) + RESET_GUARD,
                                       cfg_edge_at_count(cfg_edge_count - 3) - RESET_GUARD);
    job_address = cfg_addr == ADDR_JOB || cfg_addr == ADDR_START;
    in_reset = cfg_rdata[STATUS_CORE_IN_RESET];
    ack_edge = cfg_edge_count - 1;
    retake_maybe = retake_open && ack_edge > retake_ack_edge &&
                   (core_rise_at[core_pulse] == NEVER || ack_edge - core_rise_edge <= RETAKE_EDGES);
    if (cfg_ack !== 1'b0) begin
      if (cfg_ack !== 1'b1)
        error("cfg_ack is unknown");
      else begin
        if (cfg_ack_before)
          error("cfg_ack is high for two cycles in a row");
        if (cfg_sync_reset)
          error("cfg_ack is high while the register port is in reset");
        if (!cfg_req && rst_cfg_n)
          error("cfg_ack without cfg_req");
        if (cfg_req && job_address && core_reset_sure)
          error($sformatf("access to register %h acknowledged while the core was in reset", cfg_addr));
        if (cfg_req && cfg_write && cfg_rdata !== '0)
          error($sformatf("cfg_rdata is %h on a write acknowledge", cfg_rdata));
        if (cfg_req && !cfg_write && cfg_addr == ADDR_STATUS &&
            !(in_reset === 1'b1 && (core_reset_maybe || retake_maybe) || in_reset === 1'b0 && !core_reset_sure))
          error($sformatf("STATUS.core_in_reset reads %b, the core reset gives %s%s", in_reset,
                          core_reset_sure == core_reset_maybe ? $sformatf("%b", core_reset_sure) : "either",
                          retake_open ? $sformatf(", or 1 up to clk_cfg edge %0d after the rise for a START cut off by it (read at edge %0d)",
                                                  RETAKE_EDGES, ack_edge - core_rise_edge) : ""));
        if (cfg_req && !cfg_write && cfg_addr == ADDR_STATUS && in_reset === 1'b0 && retake_open &&
            ack_edge > retake_ack_edge)
          retake_open = 0;
        if (cfg_req && cfg_write && cfg_addr == ADDR_START && cfg_wdata[0] && rst_cfg_n && cut_off_at(ack_edge)) begin
          retake_open = 1;
          retake_ack_edge = ack_edge;
        end
        if (cfg_req && rst_cfg_n) cfg_transfers++;
      end
    end
    cfg_ack_before = cfg_ack === 1'b1;

    if (!rst_cfg_n || retake_open && ack_edge > retake_ack_edge && !retake_maybe) retake_open = 0;

    // register port synchronizer state at this edge
    cfg_sync_reset = !rst_cfg_n || cfg_rise_time > cfg_edge_time[1];
    cfg_edge_time[1] = cfg_edge_time[0];
    cfg_edge_time[0] = $realtime;
  endfunction

  initial begin : cfg_domain
    forever begin
      @(posedge clk_cfg);
      cfg_edge_count++;
      check_cfg_edge();
    end
  end

  // Register port driver
  // The request is driven by the caller away from the clk_cfg edge. A reset of the register port
  // abandons the request, so done stays 0.
  task automatic cfg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input int limit, output logic [31:0] read_data, output bit done);
    int waited;
    read_data = '0;
    done = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : next_random();
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) return;
      if (cfg_ack === 1'b1) break;
      waited++;
      if (waited > limit) begin
        fail_now($sformatf("no cfg_ack after %0d clk_cfg cycles for a %s of register %h", limit,
                           choose(write, "write", "read"), address));
        return;
      end
    end
    read_data = cfg_rdata;
    done = 1;
    ack_core_cycle = core_cycle;
    ack_time = $realtime;
    if (write && address == ADDR_START && data[0]) overflow_start(expect_job);
    #(CFG_DRIVE);
    ack_cfg_edge = cfg_edge_count;
    if (!rst_cfg_n) return;

    // Leave a write to a mapped register on the bus, which must do nothing while cfg_req is low.
    cfg_req = 1'b0;
    cfg_write = next_random() % 4 != 0;
    case (next_random() % 4)
      0: cfg_addr = ADDR_JOB;
      1: cfg_addr = ADDR_START;
      2: cfg_addr = ADDR_STATUS;
      default: cfg_addr = next_random();
    endcase
    cfg_wdata = next_random();
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] read_data);
    bit done;
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    cfg_transfer(write, address, data, limit, read_data, done);
    if (!done) fail_now($sformatf("access to register %h cut off by a register port reset", address));
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, CFG_TIMEOUT, ignored);
  endtask

  task automatic cfg_read_register(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, CFG_TIMEOUT, data);
  endtask

  function automatic void check_status_word(logic [31:0] status);
    if (status[31:4] !== '0 || (!revision_b && status[STATUS_OVERFLOW] !== 1'b0))
      error($sformatf("STATUS reads %h, with reserved or revision B bits set", status));
    if (revision_b) check_overflow_status(status);
  endfunction

  // Revision B overflow status
  // Reads are checked only where the interface fixes their value. From the fifth clk_cfg edge
  // after a core reset falls the flag reads clear. A job that starts with the flag clear keeps it
  // clear until it has streamed the pass of its first overflow. The overflow shows from the fourth
  // edge after the overflowing element's result, the clear of a job without one from the fourth
  // edge after its first result, and a read that shows busy at 0 gives the job's own value.
  always @(negedge rst_core_n) begin
    overflow_job = -1;
    overflow_known = 1;
    overflow_value = 0;
    overflow_clear_edge = cfg_edge_count + OVERFLOW_CLEAR_EDGES;
  end

  function automatic void overflow_start(int job);
    int pass_beats;
    if (!revision_b || job_refused(job_word[job])) return;
    overflow_from_zero = overflow_job < 0 && overflow_known && !overflow_value;
    overflow_job = job;
    overflow_known = 0;
    pass_beats = beat_count[job] / job_passes(job_word[job]);
    overflow_quiet_beats = overflow_first_pass[job] < 0 ? beat_count[job] : overflow_first_pass[job] * pass_beats;
  endfunction

  function automatic void check_overflow_status(logic [31:0] status);
    int job = overflow_job;
    int first = job < 0 ? -1 : overflow_first_result[job];
    bit running = job >= 0 && expect_job == job && expect_open;
    bit value;
    string reason;

    // pick the value that the interface fixes for this read, if any
    if (ack_cfg_edge < overflow_clear_edge) return;
    if (job < 0) begin
      if (!overflow_known) return;
      value = overflow_value;
      reason = "since the last job or core reset";
    end
    else if (!status[STATUS_BUSY] && !status[STATUS_CORE_IN_RESET]) begin
      value = overflow_expected[job];
      reason = $sformatf("at the end of job %0d", job);
      overflow_job = -1;
      overflow_known = 1;
      overflow_value = value;
    end
    else if (running && overflow_from_zero && stream_index < overflow_quiet_beats) begin
      value = 0;
      reason = $sformatf("before job %0d has streamed the pass of its first overflow", job);
    end
    else if (running && first >= 0 && expect_index > first && ack_cfg_edge >= result_edge[first] + OVERFLOW_SHOW_EDGES) begin
      value = 1;
      reason = $sformatf("after result %0d of job %0d, whose element overflowed", first, job);
    end
    else if (running && first < 0 && expect_index > 0 && ack_cfg_edge >= result_edge[0] + OVERFLOW_SHOW_EDGES) begin
      value = 0;
      reason = $sformatf("after the first result of job %0d, which has no overflow", job);
    end
    else
      return;
    if (status[STATUS_OVERFLOW] !== value)
      error($sformatf("STATUS.overflow reads %b %s, expected %b", status[STATUS_OVERFLOW], reason, value));
  endfunction

  task automatic read_status(output logic [31:0] status);
    cfg_read_register(ADDR_STATUS, status);
    check_status_word(status);
  endtask

  // Poll STATUS until the core is out of reset and idle.
  task automatic wait_core_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_status(status);
      if (!status[STATUS_CORE_IN_RESET] && !status[STATUS_BUSY]) return;
    end
    error($sformatf("STATUS still reads %h after %0d polls %s", status, STATUS_POLLS, what));
  endtask

  // Move from a clk_cfg edge to just after the next clk_core edge, less than 1 ns later. A reset
  // changed there never meets an edge of either clock, and the next clk_cfg edge is the first one
  // after the change.
  task automatic step_off_edges();
    @(posedge clk_core);
    #(CORE_DRIVE / 2);
  endtask

  task automatic pulse_core_reset(input real width);
    rst_core_n = 1'b0;
    fork
      begin
        #(width);
        rst_core_n = 1'b1;
      end
    join_none
  endtask

  // Jobs
  task automatic open_job(input int job);
    stream_open = 0;
    stream_base = beat_base[job];
    stream_index = 0;
    stream_limit = beat_count[job];
    beat_taken.delete();
    expect_job = job;
    expect_base = result_base[job];
    expect_index = 0;
    expect_limit = result_count[job];
    expect_open = 1;
    result_seen = 0;
  endtask

  task automatic abort_job();
    stream_open = 0;
    expect_open = 0;
  endtask

  task automatic write_job_register(input int job);
    logic [31:0] junk;
    logic [31:0] data;
    junk = fill_unused_job_bits ? {next_random()} & ~JOB_FIELDS : '0;
    cfg_write_register(ADDR_JOB, job_word[job] | junk);
    cfg_read_register(ADDR_JOB, data);
    if (data !== job_word[job])
      error($sformatf("JOB reads back %h after a write of %h", data, job_word[job] | junk));
  endtask

  // Write START and check STATUS once the core has taken it.
  task automatic start_job(input int job, input bit check_status, output longint ack_cycle);
    logic [31:0] status;
    step = $sformatf("job %0d start", job);
    stream_open = 1;
    cfg_access(1'b1, ADDR_START, 32'h1, START_TIMEOUT, status);
    ack_cycle = ack_core_cycle;
    if (!check_status) return;
    read_status(status);
    if (status[STATUS_REFUSED] !== job_refused(job_word[job]))
      error($sformatf("STATUS.refused is %b after the start of job %0d (%s)", status[STATUS_REFUSED], job, job_text(job)));
    if (expect_index < expect_limit && status[STATUS_BUSY] !== 1'b1)
      error($sformatf("STATUS.busy is low while job %0d runs", job));
  endtask

  // Count the fewest beats taken in any window of cycles from the job's first beat to its last.
  function automatic int fewest_beats_taken();
    int fewest = RATE_WINDOW;
    int count = 0;
    if (beat_taken.size() < RATE_WINDOW) return -1;
    for (int i = 0; i < beat_taken.size(); i++) begin
      count += beat_taken[i];
      if (i >= RATE_WINDOW) count -= beat_taken[i - RATE_WINDOW];
      if (i >= RATE_WINDOW - 1 && count < fewest) fewest = count;
    end
    return fewest;
  endfunction

  // Wait for every beat and result of the job, then check its cycle bound and STATUS.
  task automatic finish_job(input int job, input longint ack_cycle, input bit check_bound);
    longint limit;
    longint begun;
    longint cycles;
    int fewest;
    logic [31:0] status;
    step = $sformatf("job %0d run", job);
    limit = 3 * cycle_bound[job] + 5000 + (ready_mode == READY_HIGH ? 0 : 2 * STALL_CYCLES);
    begun = core_cycle;
    while (expect_index < expect_limit || stream_index < stream_limit) begin
      @(posedge clk_core);
      if (core_cycle - begun > limit) begin
        fail_now($sformatf("job %0d stopped: %0d of %0d beats and %0d of %0d results after %0d cycles",
                           job, stream_index, stream_limit, expect_index, expect_limit, limit));
        return;
      end
    end

    // give a refused job time to take beats or send results
    if (expect_limit == 0) repeat (IDLE_CYCLES) @(posedge clk_core);
    cycles = expect_limit > 0 ? result_cycle[expect_limit - 1] - ack_cycle : 0;
    job_interval[job] = -1.0;
    if (expect_limit > STEADY_FROM + 1)
      job_interval[job] = real'(result_cycle[expect_limit - 1] - result_cycle[STEADY_FROM])
                          / real'(expect_limit - 1 - STEADY_FROM);
    if (job_refused(job_word[job]))
      $display("job %0d (%s): refused, no beat taken and no result sent", job, job_text(job));
    else if (check_bound)
      $display("job %0d (%s): %0d beats, %0d results in %0d cycles after the start, bound %0d", job,
               job_text(job), stream_limit, expect_limit, cycles, cycle_bound[job]);
    else
      $display("job %0d (%s): %0d beats, %0d results in %0d cycles after the start", job,
               job_text(job), stream_limit, expect_limit, cycles);

    // Check the stream rate where every element needs two new vectors, so that both slicers
    // read staging. op_valid must have been high throughout.
    if (job_streamed(job_word[job]) == 1 && !job_refused(job_word[job]) && stream_gaps == 0 &&
        ready_mode == READY_HIGH) begin
      fewest = fewest_beats_taken();
      $display("job %0d: at least %0d beats taken in every %0d cycles of the stream", job, fewest, RATE_WINDOW);
      if (fewest < RATE_BEATS)
        error($sformatf("job %0d: %0d beats taken in some %0d cycles with op_valid high, fewer than %0d", job,
                        fewest, RATE_WINDOW, RATE_BEATS));
    end
    if (check_bound && expect_limit > 0 && cycles > cycle_bound[job])
      error($sformatf("job %0d took %0d cycles, over the model's bound of %0d (beats %0d to %0d, first result %0d)",
                      job, cycles, cycle_bound[job], first_beat_cycle - ack_cycle, last_beat_cycle - ack_cycle,
                      result_cycle[0] - ack_cycle));
    wait_core_idle($sformatf("after job %0d", job));
    if (job_refused(job_word[job])) begin
      read_status(status);
      if (status[STATUS_REFUSED] !== 1'b1) error($sformatf("STATUS.refused is not set after job %0d", job));
    end
    jobs_run++;
  endtask

  task automatic run_job(input int job, input bit check_bound);
    longint ack_cycle;
    open_job(job);
    write_job_register(job);
    start_job(job, 1'b1, ack_cycle);
    finish_job(job, ack_cycle, check_bound);
  endtask

  task automatic run_all_jobs(input bit check_bound);
    for (int job = 0; job < job_count; job++) run_job(job, check_bound);
  endtask

  // Reset and first access
  task automatic reset_tile();
    logic [31:0] status;
    bit done;
    step = "reset";
    #(0.1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #(CORE_DRIVE);
    rst_core_n = 1'b1;
    @(posedge clk_cfg);
    step_off_edges();
    rst_cfg_n = 1'b1;
    cfg_transfer(1'b0, ADDR_STATUS, '0, RESET_ACCESS_LIMIT, status, done);
    if (!done) fail_now("STATUS read after the reset was cut off");
    check_status_word(status);
    wait_core_idle("after the reset");
    plane_check_armed = 1;
    $display("reset done at %0t, core cycle %0d", $realtime, core_cycle);
  endtask

  // Runs
  task automatic run_workload();
    int longest = 0;
    run_all_jobs(1'b1);
    for (int job = 1; job < job_count; job++)
      if (result_count[job] > result_count[longest]) longest = job;
    if (job_interval[longest] < 0.0) begin
      error($sformatf("the workload's longest job has %0d results, too few to measure", result_count[longest]));
      return;
    end
    $display("FIGURE cycles_per_element %0.2f", job_interval[longest]);
    if (job_interval[longest] > 56.0)
      error($sformatf("%0.2f cycles per element, over 56", job_interval[longest]));
  endtask

  task automatic run_columns();
    run_all_jobs(1'b1);
    for (int job = 0; job < job_count; job++)
      if (job_interval[job] >= 0.0) begin
        $display("job %0d: %0.2f cycles per element in steady state", job, job_interval[job]);
        if (job_interval[job] > 56.0)
          error($sformatf("job %0d: %0.2f cycles per element with columns held, over 56", job, job_interval[job]));
      end
      else
        error($sformatf("job %0d has %0d results, too few to measure", job, result_count[job]));
  endtask

  // Give each job a stream with no gaps, a few or many, and check the bound of those with none.
  task automatic run_random();
    fill_unused_job_bits = 1;
    for (int job = 0; job < job_count; job++) begin
      case (next_random() % 3)
        0: stream_gaps = 0;
        1: stream_gaps = 1;
        default: stream_gaps = 5;
      endcase
      $display("job %0d: op_valid low in %0d of 8 cycles", job, stream_gaps);
      run_job(job, stream_gaps == 0);
    end
  endtask

  task automatic run_backpressure();
    ready_mode = READY_RANDOM;
    stream_gaps = 2;
    run_all_jobs(1'b0);
  endtask

  // Hold res_ready low until every result buffer is full, then check that exactly the six results
  // that the credits allow come out before the next element can finish.
  task automatic run_stall();
    longint ack_cycle;
    int released_at;
    int drained;
    int buffered;
    for (int job = 0; job < job_count; job++) begin
      ready_mode = READY_LOW;
      open_job(job);
      write_job_register(job);
      start_job(job, 1'b1, ack_cycle);
      step = $sformatf("job %0d stall", job);
      wait (result_seen || bench_over);
      repeat (STALL_CYCLES) @(posedge clk_core);
      $display("job %0d: res_ready released after %0d cycles, stream at beat %0d of %0d and idle for %0d cycles",
               job, STALL_CYCLES, stream_index, stream_limit, core_cycle - last_beat_cycle);
      ready_mode = READY_HIGH;
      released_at = expect_index;
      repeat (DRAIN_CYCLES) @(posedge clk_core);
      drained = expect_index - released_at;
      buffered = expect_limit - released_at < RESULT_CREDITS ? expect_limit - released_at : RESULT_CREDITS;
      $display("job %0d: %0d results in the first %0d cycles after the release", job, drained, DRAIN_CYCLES);
      if (drained != buffered)
        error($sformatf("%0d results left in the first %0d cycles after the stall, %0d were held", drained,
                        DRAIN_CYCLES, buffered));
      finish_job(job, ack_cycle, 1'b0);
    end
  endtask

  task automatic run_reset_core();
    longint ack_cycle;
    logic [31:0] data;
    bit done;
    realtime release_time;

    if (job_count < 2 || beat_count[0] <= ABORT_BEAT) begin
      fail_now($sformatf("reset_core needs two jobs, the first with more than %0d beats", ABORT_BEAT));
      return;
    end

    // abort job 0 after beat 11 of vector 2
    open_job(0);
    write_job_register(0);
    start_job(0, 1'b0, ack_cycle);
    step = "core reset in job 0";
    wait (stream_index >= ABORT_BEAT);
    if (stream_index != ABORT_BEAT) begin
      fail_now($sformatf("the stream passed beat %0d before the reset", ABORT_BEAT));
      return;
    end
    #(CORE_DRIVE / 2);
    rst_core_n = 1'b0;
    abort_job();
    $display("rst_core_n low after beat %0d of vector %0d of job 0, beat %0d still offered",
             ABORT_BEAT % VECTOR_BEATS - 1, ABORT_BEAT / VECTOR_BEATS, ABORT_BEAT % VECTOR_BEATS);
    repeat (2) @(posedge clk_cfg);
    read_status(data);
    if (data[STATUS_CORE_IN_RESET] !== 1'b1) error("STATUS.core_in_reset is low during the core reset");
    repeat (4) @(posedge clk_cfg);

    // read JOB in the first clk_cfg cycle after the reset
    step = "core reset release";
    step_off_edges();
    rst_core_n = 1'b1;
    cfg_transfer(1'b0, ADDR_JOB, '0, RESET_ACCESS_LIMIT, data, done);
    if (!done) fail_now("JOB read after the core reset was cut off");
    if (data !== job_word[0]) error($sformatf("JOB reads %h after the core reset, %h before", data, job_word[0]));
    wait_core_idle("after the core reset");
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("core out of reset, %0d idle cycles with the aborted beat still offered", IDLE_CYCLES);

    // short reset seen in STATUS
    step = "short core reset";
    @(posedge clk_cfg);
    step_off_edges();
    pulse_core_reset(SHORT_RESET);
    @(posedge clk_cfg);
    read_status(data);
    if (data[STATUS_CORE_IN_RESET] !== 1'b1) error($sformatf("a %0.1f ns core reset is not seen in STATUS (%h)", SHORT_RESET, data));
    wait_core_idle("after the short core reset");

    // START written during a core reset
    write_job_register(1);
    step = "start in core reset";
    @(posedge clk_cfg);
    step_off_edges();
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_cfg);
    open_job(1);
    stream_open = 1;
    #(CFG_DRIVE);
    start_waiting = 1;
    fork
      begin
        cfg_transfer(1'b1, ADDR_START, 32'h1, START_TIMEOUT, start_read_data, start_acknowledged);
        start_waiting = 0;
      end
    join_none
    repeat (6) @(posedge clk_cfg);
    if (!start_waiting) error("START acknowledged during the core reset");
    step_off_edges();
    rst_core_n = 1'b1;
    release_time = $realtime;
    wait (!start_waiting);
    if (!start_acknowledged) fail_now("START written in the core reset was cut off");
    if (ack_time <= release_time) error("START acknowledged before the core reset ended");
    $display("START written in the core reset acknowledged %0.1f ns after the release", ack_time - release_time);
    finish_job(1, ack_core_cycle, 1'b1);

    // START with a short core reset
    open_job(1);
    step = "start with a short core reset";
    @(posedge clk_cfg);
    step_off_edges();
    stream_open = 1;
    pulse_core_reset(SHORT_RESET);
    cfg_transfer(1'b1, ADDR_START, 32'h1, START_TIMEOUT, data, done);
    if (!done) fail_now("START written with the short core reset was cut off");
    $display("START written with a %0.1f ns core reset was taken", SHORT_RESET);
    finish_job(1, ack_core_cycle, 1'b1);

    // START taken across a short core reset
    run_start_sweep();

    // START cut off by a short core reset, STATUS read back to back
    run_cut_off_sweep();
  endtask

  // A reset change at the very time of a clk_core edge is a race in simulation, so such a pulse
  // is moved by TIE_SHIFT.
  function automatic bit meets_core_edge(realtime at);
    real period = core_high + core_low;
    real phase = (at - core_edge_time) - period * $floor((at - core_edge_time) / period);
    return phase < CORE_TIE || period - phase < CORE_TIE;
  endfunction

  // Check op_ready at every clk_core edge from a short core reset until the synchronized reset is
  // released, two edges after rst_core_n rises, and res_valid from the second edge after the fall.
  // A result can still be taken at the first edge, where res_valid falls.
  task automatic watch_short_reset();
    int edges_after_fall = 0;
    int edges_after_rise = 0;
    while (edges_after_rise < 2) begin
      @(posedge clk_core);
      edges_after_fall++;
      if (rst_core_n === 1'b1) edges_after_rise++;
      if (op_ready !== 1'b0 || edges_after_fall > 1 && res_valid !== 1'b0)
        error($sformatf("op_ready %b and res_valid %b in the core reset, %0d clk_core edges after rst_core_n fell",
                        op_ready, res_valid, edges_after_fall));
    end
    core_release_time = $realtime;
    release_seen = 1;
  endtask

  // Present a register request now, or just after the next clk_cfg edge when that edge is too close.
  task automatic cfg_transfer_soon(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    bit done;
    if (cfg_edge_at[cfg_edge_count % CFG_EDGES_KEPT] + CFG_PERIOD - $realtime < CFG_MARGIN) begin
      @(posedge clk_cfg);
      #(CFG_DRIVE);
    end
    cfg_transfer(write, address, data, CFG_TIMEOUT, read_data, done);
    if (!done) fail_now($sformatf("access to register %h cut off by a register port reset", address));
  endtask

  // Check that a read shows the start of the job, which reads busy for an accepted shape until its
  // last result has been taken, and refused without busy for a refused one.
  function automatic bit shows_start(logic [31:0] status, int job);
    if (job_refused(job_word[job])) return status[STATUS_REFUSED] === 1'b1 && status[STATUS_BUSY] === 1'b0;
    return status[STATUS_REFUSED] === 1'b0 && (status[STATUS_BUSY] === 1'b1 || expect_index >= expect_limit);
  endfunction

  // Write START for the job while the traffic job still has results to send, so that the core
  // takes it once the last of them has left, and pulse the core reset in the clk_core cycle before
  // clk_cfg edge edge_number after that result (edge 1 is the first edge after it). A START still
  // waiting at the reset must be taken after it and run. One acknowledged at the first or second
  // clk_cfg edge after the fall, before core_in_reset shows the reset, was taken before the reset
  // and must be taken again after it. One acknowledged before the reset loses its job.
  task automatic start_across_reset(input int job, input int edge_number, input real offset, input bit with_reset);
    bit pulse = with_reset;
    bit before_ack;
    bit job_runs;
    bit unseen;
    int poll;
    longint ack_cycle;
    longint limit;
    longint begun;
    longint anchor_edge;
    longint fall_edge;
    longint rise_edge;
    longint read_edge;
    longint start_ack_edge;
    realtime handover_time;
    realtime fall_time;
    realtime start_ack_time;
    logic [31:0] status;
    logic [31:0] clear_status;
    logic [31:0] data;
    string place;

    // traffic job, then JOB for the next start while it runs
    open_job(TRAFFIC_JOB);
    write_job_register(TRAFFIC_JOB);
    start_job(TRAFFIC_JOB, 1'b1, ack_cycle);
    write_job_register(job);

    // START waits behind the traffic job
    place = pulse ? $sformatf("reset %0.3f ns into the clk_core cycle before clk_cfg edge %0d after job %0d's last result",
                              offset, edge_number, TRAFFIC_JOB)
                  : "no reset";
    step = $sformatf("START of job %0d, %s", job, place);
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    if (expect_index >= expect_limit) begin
      fail_now($sformatf("job %0d sent its results before the START of job %0d; the case is too short", TRAFFIC_JOB, job));
      return;
    end
    start_request_time = $realtime;
    start_waiting = 1;
    fork
      begin
        cfg_transfer(1'b1, ADDR_START, 32'h1, START_TIMEOUT, start_read_data, start_acknowledged);
        start_waiting = 0;
      end
    join_none

    // hand the ports over to the new job once the traffic job's last result is taken
    limit = 3 * cycle_bound[TRAFFIC_JOB] + 5000;
    begun = core_cycle;
    while (expect_index < expect_limit || stream_index < stream_limit) begin
      @(posedge clk_core);
      #(CORE_DRIVE / 4);
      if (core_cycle - begun > limit) begin
        fail_now($sformatf("job %0d stopped: %0d of %0d beats and %0d of %0d results after %0d cycles", TRAFFIC_JOB,
                           stream_index, stream_limit, expect_index, expect_limit, limit));
        return;
      end
    end
    if (!start_waiting) error($sformatf("START of job %0d acknowledged while job %0d had results to send", job, TRAFFIC_JOB));
    jobs_run++;
    open_job(job);
    stream_open = 1;
    handover_time = core_edge_time;
    anchor_edge = cfg_edge_count;

    // Pulse the reset. A job whose START is still waiting starts again from its first beat.
    before_ack = 1;
    if (pulse) begin
      fall_time = cfg_edge_at[anchor_edge % CFG_EDGES_KEPT] + edge_number * CFG_PERIOD - core_period + offset;
      if (meets_core_edge(fall_time) || meets_core_edge(fall_time + START_PULSE)) fall_time += TIE_SHIFT;
      if (fall_time < $realtime + CORE_DRIVE) begin
        sweep_skipped++;
        pulse = 0;
      end
    end
    if (pulse) begin
      #(fall_time - $realtime);
      rst_core_n = 1'b0;
      fall_edge = cfg_edge_count;
      before_ack = cfg_ack !== 1'b1 && ack_time < start_request_time;
      if (!before_ack)
        abort_job();
      else begin
        if (expect_index != 0) error($sformatf("job %0d sent a result before its START was acknowledged", job));
        stream_index = 0;
        beat_taken.delete();
      end
      release_seen = 0;
      fork
        watch_short_reset();
      join_none
      #(START_PULSE);
      rst_core_n = 1'b1;
      rise_edge = cfg_edge_count;
    end

    // START acknowledge
    wait (!start_waiting || bench_over);
    if (!start_acknowledged) begin
      fail_now($sformatf("START of job %0d cut off", job));
      return;
    end
    start_ack_edge = ack_cfg_edge - 1;
    start_ack_time = ack_time - CFG_PERIOD;
    job_runs = !pulse || before_ack;
    unseen = pulse && before_ack && start_ack_edge - fall_edge <= UNSEEN_EDGES;
    if (pulse && before_ack)
      step = $sformatf("START of job %0d, %s, acknowledged at clk_cfg edge %0d after rst_core_n fell", job, place,
                       start_ack_edge - fall_edge);

    // STATUS and JOB at once
    cfg_transfer_soon(1'b0, ADDR_STATUS, '0, status);
    check_status_word(status);
    read_edge = ack_cfg_edge - 1;
    if (job_runs && !unseen && (status[STATUS_REFUSED] !== job_refused(job_word[job]) ||
                                status[STATUS_BUSY] !== !job_refused(job_word[job])))
      error($sformatf("STATUS reads %h after the START of job %0d (%s) was acknowledged", status, job, job_text(job)));
    cfg_transfer_soon(1'b0, ADDR_JOB, '0, data);
    if (data !== job_word[job]) error($sformatf("JOB reads %h, %h was written", data, job_word[job]));
    if (pulse) wait (release_seen || bench_over);
    if (pulse && job_runs && !unseen && start_ack_time <= core_release_time)
      error($sformatf("START of job %0d acknowledged at %0t, before the core left the reset at %0t", job,
                      start_ack_time, core_release_time));

    // Read STATUS until core_in_reset reads 0. A START acknowledged before the reset showed is taken
    // again, and the first read with core_in_reset at 0 already shows its answer.
    for (poll = 0; unseen && status[STATUS_CORE_IN_RESET] !== 1'b0 && poll < STATUS_POLLS; poll++)
      read_status(status);
    if (unseen && status[STATUS_CORE_IN_RESET] !== 1'b0)
      error($sformatf("STATUS still reads %h after %0d polls", status, STATUS_POLLS));
    else if (unseen && !shows_start(status, job))
      error($sformatf("STATUS reads %h at the first read with core_in_reset at 0, with the START of job %0d (%s) taken again",
                      status, job, job_text(job)));
    clear_status = status;

    // the job runs to its end, or nothing comes of an aborted one
    if (job_runs) begin
      limit = 3 * cycle_bound[job] + 5000;
      begun = core_cycle;
      while (expect_index < expect_limit || stream_index < stream_limit) begin
        @(posedge clk_core);
        if (core_cycle - begun > limit) begin
          error($sformatf("START of job %0d acknowledged, but the job stopped: %0d of %0d beats and %0d of %0d results after %0d cycles",
                          job, stream_index, stream_limit, expect_index, expect_limit, limit));
          abort_job();
          break;
        end
      end
      if (expect_open) jobs_run++;
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);
    wait_core_idle($sformatf("after job %0d", job));
    read_status(status);
    if (status[STATUS_REFUSED] !== (job_runs && job_refused(job_word[job])))
      error($sformatf("STATUS.refused is %b once job %0d (%s) is over", status[STATUS_REFUSED], job, job_text(job)));

    // report the position
    if (!pulse && edge_number > 0)
      $display("job %0d, %s: not placed, since job %0d's last result came later", job, place, TRAFFIC_JOB);
    else if (!pulse)
      $display("job %0d (%s) with no reset: START acknowledged at clk_cfg edge %0d after job %0d's last result",
               job, job_text(job), start_ack_edge - anchor_edge, TRAFFIC_JOB);
    else if (unseen) begin
      sweep_unseen++;
      $display("job %0d, %s (%0.3f ns after it): START acknowledged at clk_cfg edge %0d after the fall, to be taken again, %0d beats and %0d results after the reset, STATUS %h once core_in_reset reads 0",
               job, place, fall_time - handover_time, start_ack_edge - fall_edge, stream_index, expect_index, clear_status);
    end
    else if (job_runs) begin
      sweep_waited++;
      if (sweep_ack_fewest < 0 || start_ack_edge - fall_edge < sweep_ack_fewest) sweep_ack_fewest = start_ack_edge - fall_edge;
      if (start_ack_edge - fall_edge > sweep_ack_most) sweep_ack_most = start_ack_edge - fall_edge;
      $display("job %0d, %s (%0.3f ns after it): START waited, acknowledged at clk_cfg edge %0d after the fall, %0d beats and %0d results after the reset",
               job, place, fall_time - handover_time, start_ack_edge - fall_edge, stream_index, expect_index);
    end
    else begin
      sweep_after_ack++;
      $display("job %0d, %s (%0.3f ns after it): after the START's acknowledge, job aborted, STATUS %h read at clk_cfg edge %0d after the rise",
               job, place, fall_time - handover_time, status, read_edge - rise_edge);
    end
  endtask

  task automatic run_start_sweep();
    int jobs [2];
    if (job_count != REFUSED_JOB + 1 || job_refused(job_word[TRAFFIC_JOB]) || result_count[TRAFFIC_JOB] < 1 ||
        job_word[ACCEPTED_JOB] != '0 || !job_refused(job_word[REFUSED_JOB])) begin
      fail_now("reset_core needs a traffic job, a job of R = C = P = 1 and a refused job after its first two");
      return;
    end
    jobs[0] = ACCEPTED_JOB;
    jobs[1] = REFUSED_JOB;
    sweep_waited = 0;
    sweep_unseen = 0;
    sweep_after_ack = 0;
    sweep_ack_fewest = -1;
    sweep_ack_most = -1;
    sweep_skipped = 0;
    foreach (jobs[kind]) begin
      start_across_reset(jobs[kind], 0, 0.0, 1'b0);
      for (int edge_number = 1; edge_number <= SWEEP_EDGES; edge_number++)
        for (int position = 0; position < SWEEP_STEPS && !bench_over; position++)
          start_across_reset(jobs[kind], edge_number, SWEEP_FIRST + position * SWEEP_STEP, 1'b1);
    end
    $display("START across a %0.3f ns core reset: %0d waited and ran (acknowledged %0d to %0d clk_cfg edges after the fall), %0d acknowledged at the first or second edge after the fall, %0d after the acknowledge, %0d not placed",
             START_PULSE, sweep_waited, sweep_ack_fewest, sweep_ack_most, sweep_unseen, sweep_after_ack, sweep_skipped);
  endtask

  // Write START with the core idle and, for edge_number 1 or 2, pulse a short core reset offset ns
  // into the clk_cfg cycle before the edge that would acknowledge the START edge_number edges after
  // the fall. STATUS is then read back to back from the acknowledge on, or from one clk_cfg cycle
  // later, so that both phases of the reads are seen. The first read with core_in_reset at 0 and
  // every later one must show the start until the job is over.
  task automatic start_cut_off(input int kind, input int job, input int edge_number, input real offset, input int delay);
    bit pulse = edge_number > 0;
    bit before_ack;
    bit placed;
    bit done;
    bit busy_expected;
    bit busy_known;
    bit clear_near;
    int reads_in_reset;
    int reads_after;
    longint request_edge;
    longint anchor_edge;
    longint start_ack_edge;
    longint fall_edge;
    longint rise_edge;
    longint read_edge;
    longint first_status_edge;
    longint clear_edge;
    longint after_clear;
    longint limit;
    longint begun;
    realtime fall_time;
    logic [31:0] status;
    logic [31:0] first_status;
    string place;

    // JOB, then START with nothing to wait for
    open_job(job);
    write_job_register(job);
    place = pulse ? $sformatf("%0.3f ns core reset %0.3f ns into the clk_cfg cycle before edge %0d after the START's first sample",
                              CUT_OFF_PULSE, offset, START_EDGES + 1 - edge_number)
                  : "no reset";
    place = {place, choose(delay > 0, ", reads from one cycle after the acknowledge", ", reads from the acknowledge")};
    step = $sformatf("START of job %0d, %s", job, place);
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    request_edge = cfg_edge_count;
    start_request_time = $realtime;
    stream_open = 1;
    start_waiting = 1;
    fork
      begin
        cfg_transfer(1'b1, ADDR_START, 32'h1, START_TIMEOUT, start_read_data, start_acknowledged);
        start_waiting = 0;
      end
    join_none

    // Pulse the reset away from clk_core edges. A START not yet acknowledged is taken again, so its
    // stream starts over.
    before_ack = 1;
    fall_edge = 0;
    rise_edge = 0;
    if (pulse) begin
      fall_time = cfg_edge_at[request_edge % CFG_EDGES_KEPT] + (START_EDGES + 1 - edge_number) * CFG_PERIOD + offset;
      if (meets_core_edge(fall_time) || meets_core_edge(fall_time + CUT_OFF_PULSE)) fall_time += TIE_SHIFT;
      #(fall_time - $realtime);
      rst_core_n = 1'b0;
      fall_edge = cfg_edge_count;
      before_ack = start_waiting && cfg_ack !== 1'b1;
      if (!before_ack)
        abort_job();
      else begin
        if (expect_index != 0) error($sformatf("job %0d sent a result before its START was acknowledged", job));
        stream_index = 0;
        beat_taken.delete();
      end
      release_seen = 0;
      fork
        watch_short_reset();
      join_none
      #(CUT_OFF_PULSE);
      rst_core_n = 1'b1;
      rise_edge = cfg_edge_count;
    end
    wait (!start_waiting || bench_over);
    if (!start_acknowledged) begin
      fail_now($sformatf("START of job %0d cut off", job));
      return;
    end
    anchor_edge = pulse ? fall_edge : request_edge + 1;
    start_ack_edge = ack_cfg_edge - 1;
    placed = !pulse || before_ack && start_ack_edge - fall_edge == edge_number;
    if (!pulse && start_ack_edge - anchor_edge != START_EDGES)
      error($sformatf("START of job %0d with nothing to wait for acknowledged at clk_cfg edge %0d after its first sample",
                      job, start_ack_edge - anchor_edge));

    // note the clk_cfg edge count where the core clears busy, two clk_core edges after the last result
    clear_edge = -1;
    clear_near = 0;
    if (before_ack && !job_refused(job_word[job]))
      fork
        begin
          wait (expect_index >= expect_limit || !expect_open || bench_over);
          repeat (2) @(posedge clk_core);
          clear_near = $realtime - cfg_edge_at[cfg_edge_count % CFG_EDGES_KEPT] < RESET_GUARD ||
                       cfg_edge_at[cfg_edge_count % CFG_EDGES_KEPT] + CFG_PERIOD - $realtime < RESET_GUARD;
          clear_edge = cfg_edge_count;
        end
      join_none

    // read STATUS back to back
    if (delay > 0) begin
      @(posedge clk_cfg);
      #(CFG_DRIVE);
    end
    reads_in_reset = 0;
    reads_after = 0;
    first_status = 'x;
    first_status_edge = 0;
    limit = 3 * cycle_bound[job] + 5000;
    begun = core_cycle;
    forever begin
      cfg_transfer(1'b0, ADDR_STATUS, '0, RESET_ACCESS_LIMIT, status, done);
      if (!done) begin
        fail_now("STATUS read after the START was cut off");
        return;
      end
      check_status_word(status);
      read_edge = ack_cfg_edge - 1;

      // core reset and the wait for the START's answer
      if (reads_after == 0 && status[STATUS_CORE_IN_RESET] === 1'b1) begin
        reads_in_reset++;
        if (reads_in_reset > 2 * STATUS_POLLS) begin
          error($sformatf("STATUS still reads %h after %0d reads", status, reads_in_reset));
          break;
        end
        continue;
      end
      if (status[STATUS_CORE_IN_RESET] !== 1'b0)
        error($sformatf("STATUS reads %h after a read with core_in_reset at 0", status));
      if (reads_after == 0) begin
        first_status = status;
        first_status_edge = read_edge;
      end
      reads_after++;

      // an aborted job leaves nothing
      if (!before_ack) begin
        if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_REFUSED] !== 1'b0)
          error($sformatf("STATUS reads %h after the START of job %0d and a core reset that aborted it", status, job));
        if (reads_after >= CUT_OFF_READS) break;
        continue;
      end

      // a refused start stays refused
      if (job_refused(job_word[job])) begin
        if (!shows_start(status, job))
          error($sformatf("STATUS reads %h in read %0d with core_in_reset at 0 after the START of job %0d (%s)%s",
                          status, reads_after, job, job_text(job), choose(pulse, " was taken again", "")));
        if (reads_after >= CUT_OFF_READS) break;
        continue;
      end

      // an accepted start reads busy until the core's clear of busy has crossed
      after_clear = clear_edge < 0 ? -1 : read_edge - clear_edge;
      busy_known = after_clear < 3 - clear_near || after_clear >= 4 + clear_near;
      busy_expected = after_clear < 3;
      if (status[STATUS_REFUSED] !== 1'b0 || busy_known && status[STATUS_BUSY] !== busy_expected)
        error($sformatf("STATUS reads %h in read %0d with core_in_reset at 0 after the START of job %0d (%s)%s, %0d of %0d results taken%s",
                        status, reads_after, job, job_text(job), choose(pulse, " was taken again", ""), expect_index, expect_limit,
                        after_clear < 0 ? "" : $sformatf(", clk_cfg edge %0d after the core cleared busy", after_clear)));
      if (busy_known && !busy_expected) break;
      if (core_cycle - begun > limit) begin
        error($sformatf("job %0d stopped: %0d of %0d beats and %0d of %0d results after %0d cycles", job,
                        stream_index, stream_limit, expect_index, expect_limit, limit));
        abort_job();
        break;
      end
    end
    if (before_ack && expect_open) jobs_run++;
    if (pulse) wait (release_seen || bench_over);
    wait_core_idle($sformatf("after job %0d", job));

    // report the position
    if (placed && reads_after > 0) begin
      cut_off_placed[kind][edge_number][delay]++;
      cut_off_words[kind][edge_number][delay] |= 16'b1 << first_status[3:0];
      $display("job %0d, %s: START acknowledged at clk_cfg edge %0d after the %s, %0d reads with core_in_reset at 1, the first read with 0 at clk_cfg edge %0d after the %s shows STATUS %h, %0d reads with 0",
               job, place, start_ack_edge - anchor_edge, choose(pulse, "fall", "first sample"), reads_in_reset,
               first_status_edge - (pulse ? rise_edge : anchor_edge), choose(pulse, "rise", "first sample"), first_status, reads_after);
    end
    else if (placed)
      $display("job %0d, %s: no read with core_in_reset at 0", job, place);
    else begin
      cut_off_missed++;
      $display("job %0d, %s: START acknowledged at clk_cfg edge %0d after the fall, not the edge wanted", job,
               place, start_ack_edge - fall_edge);
    end
  endtask

  task automatic run_cut_off_sweep();
    int jobs [2];
    string words;
    jobs[0] = ACCEPTED_JOB;
    jobs[1] = REFUSED_JOB;
    cut_off_missed = 0;
    foreach (jobs[kind])
      for (int delay = 0; delay < 2; delay++)
        for (int edge_number = 0; edge_number <= UNSEEN_EDGES; edge_number++) begin
          cut_off_placed[kind][edge_number][delay] = 0;
          cut_off_words[kind][edge_number][delay] = '0;
          if (edge_number == 0)
            start_cut_off(kind, jobs[kind], 0, 0.0, delay);
          else
            for (int position = 0; position < CUT_OFF_STEPS && !bench_over; position++)
              start_cut_off(kind, jobs[kind], edge_number, CUT_OFF_FIRST + position * CUT_OFF_STEP, delay);
        end

    // every job, edge and read phase must have been reached
    foreach (jobs[kind])
      for (int delay = 0; delay < 2; delay++)
        for (int edge_number = 0; edge_number <= UNSEEN_EDGES; edge_number++) begin
          words = "";
          for (int value = 0; value < 16; value++)
            if (cut_off_words[kind][edge_number][delay][value]) words = {words, $sformatf(" %08h", value)};
          if (edge_number == 0)
            $display("START of job %0d (%s) with no reset, reads from %s: STATUS at the first read:%s", jobs[kind],
                     job_text(jobs[kind]), choose(delay > 0, "one cycle after the acknowledge", "the acknowledge"), words);
          else
            $display("START of job %0d (%s) cut off by a %0.3f ns core reset, reads from %s: acknowledged at clk_cfg edge %0d after the fall in %0d of %0d positions, STATUS at the first read with core_in_reset at 0:%s",
                     jobs[kind], job_text(jobs[kind]), CUT_OFF_PULSE, choose(delay > 0, "one cycle after the acknowledge", "the acknowledge"),
                     edge_number, cut_off_placed[kind][edge_number][delay], CUT_OFF_STEPS, words);
          if (cut_off_placed[kind][edge_number][delay] == 0)
            error($sformatf("no START of job %0d was acknowledged at clk_cfg edge %0d after the fall with reads from %s",
                            jobs[kind], edge_number, choose(delay > 0, "one cycle after the acknowledge", "the acknowledge")));
        end
    $display("START cut off: %0d positions acknowledged at another edge", cut_off_missed);
  endtask

  // Abort the job with a short core reset at every offset within one element period before an
  // expected result, so that some reset lands between an element's last pair read and its
  // result. Nothing of the aborted job may come out, and the next job must be correct.
  task automatic run_reset_sweep();
    longint ack_cycle;
    longint interval;
    longint pulse_cycle;

    if (job_count != 1 || result_count[0] <= SWEEP_RESULT || job_refused(job_word[0])) begin
      fail_now($sformatf("reset_sweep needs one job with more than %0d results", SWEEP_RESULT));
      return;
    end
    write_job_register(0);
    for (int offset = 1; offset <= ELEMENT_CYCLES; offset++) begin

      // run the job up to the result before the reset
      open_job(0);
      start_job(0, 1'b1, ack_cycle);
      step = $sformatf("core reset %0d cycles before result %0d", offset, SWEEP_RESULT);
      wait (expect_index >= SWEEP_RESULT || bench_over);
      if (bench_over) return;
      #(CORE_DRIVE / 2);
      interval = result_cycle[SWEEP_RESULT - 1] - result_cycle[SWEEP_RESULT - 2];
      pulse_cycle = result_cycle[SWEEP_RESULT - 1] + interval - offset;
      while (core_cycle < pulse_cycle) begin
        @(posedge clk_core);
        #(CORE_DRIVE / 2);
      end

      // pulse the reset and expect nothing more from the job
      if (expect_index != SWEEP_RESULT) begin
        fail_now($sformatf("result %0d left before the reset %0d cycles ahead of it", SWEEP_RESULT, offset));
        return;
      end
      pulse_core_reset(SHORT_RESET);
      abort_job();
      repeat (IDLE_CYCLES) @(posedge clk_core);
      wait_core_idle("after the core reset");
      $display("core reset %0d cycles before result %0d (results %0d cycles apart), %0d beats taken, no result after it",
               offset, SWEEP_RESULT, interval, stream_index);
    end

    // run the job once more to the end
    run_job(0, 1'b1);
  endtask

  task automatic run_reset_cfg();
    longint ack_cycle;
    logic [31:0] data;
    bit done;

    if (job_count < 2) begin
      fail_now("reset_cfg needs two jobs");
      return;
    end

    // job 0 runs, START for job 1 waits behind it
    open_job(0);
    write_job_register(0);
    start_job(0, 1'b1, ack_cycle);
    wait (stream_index >= stream_limit / 2);
    write_job_register(1);
    step = "start pending in job 0";
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    start_waiting = 1;
    fork
      begin
        cfg_transfer(1'b1, ADDR_START, 32'h1, START_TIMEOUT, start_read_data, start_acknowledged);
        start_waiting = 0;
      end
    join_none
    repeat (4) @(posedge clk_cfg);
    if (!start_waiting) error("START acknowledged while job 0 runs");
    if (expect_index >= expect_limit) begin
      fail_now("job 0 ended before the register port reset; the case is too short");
      return;
    end

    // reset the register port alone
    step = "register port reset";
    step_off_edges();
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    wait (!start_waiting);
    if (start_acknowledged) error("the pending START was acknowledged at the register port reset");
    repeat (3) @(posedge clk_cfg);
    $display("rst_cfg_n pulsed with job 0 at beat %0d of %0d and result %0d of %0d", stream_index, stream_limit,
             expect_index, expect_limit);

    // read JOB in the first clk_cfg cycle after the reset
    step = "register port reset release";
    step_off_edges();
    rst_cfg_n = 1'b1;
    cfg_transfer(1'b0, ADDR_JOB, '0, RESET_ACCESS_LIMIT, data, done);
    if (!done) fail_now("JOB read after the register port reset was cut off");
    if (data !== '0) error($sformatf("JOB reads %h after the register port reset", data));

    // defaults of the other registers
    read_status(data);
    if (data[STATUS_CORE_IN_RESET] || data[STATUS_REFUSED])
      error($sformatf("STATUS reads %h after the register port reset", data));
    if (expect_index < expect_limit && data[STATUS_BUSY] !== 1'b1)
      error("STATUS.busy is low after the register port reset while job 0 runs");
    cfg_read_register(ADDR_START, data);
    if (data !== '0) error($sformatf("START reads %h", data));
    cfg_write_register(ADDR_SPARE, next_random());
    cfg_read_register(ADDR_SPARE, data);
    if (data !== '0) error($sformatf("register %h reads %h after a write", ADDR_SPARE, data));

    // job 0 finishes and job 1 has not started
    finish_job(0, ack_cycle, 1'b1);
    step = "idle after job 0";
    repeat (2 * IDLE_CYCLES) @(posedge clk_core);
    wait_core_idle("with the dropped START");

    // writes that start nothing
    cfg_write_register(ADDR_START, 32'hffff_fffe);
    cfg_write_register(ADDR_STATUS, 32'hffff_ffff);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    wait_core_idle("after a START write with bit 0 clear");
    run_job(1, 1'b1);
  endtask

  // Overflow status reads
  function automatic void compare_overflow(logic [31:0] status, bit value, string when);
    bit expected = revision_b && value;
    $display("STATUS.overflow reads %b %s", status[STATUS_OVERFLOW], when);
    if (status[STATUS_OVERFLOW] !== expected)
      error($sformatf("STATUS.overflow reads %b %s, expected %b", status[STATUS_OVERFLOW], when, expected));
  endfunction

  task automatic expect_overflow(input bit value, input string when);
    logic [31:0] status;
    read_status(status);
    compare_overflow(status, value, when);
  endtask

  // Read STATUS until a read is acknowledged at the given clk_cfg edge or later.
  task automatic read_status_from(input longint edge_number, output logic [31:0] status);
    do
      read_status(status);
    while (ack_cfg_edge < edge_number && !bench_over);
  endtask

  // Start a job whose first element overflows, read the flag before pass 17 has streamed if the
  // previous job left it clear, and again once the first result has been taken. The job is left
  // running.
  task automatic start_overflow_job(input int job, input bit read_before, output longint ack_cycle);
    logic [31:0] status;
    int quiet_beats;
    bit read_early;
    quiet_beats = SAFE_PASSES * (beat_count[job] / job_passes(job_word[job]));
    read_early = 0;
    open_job(job);
    write_job_register(job);
    start_job(job, 1'b1, ack_cycle);

    // read before the first pass that can overflow
    step = $sformatf("job %0d before pass %0d", job, SAFE_PASSES + 1);
    for (int poll = 0; read_before && poll < 3 && stream_index < quiet_beats; poll++) begin
      read_status(status);
      if (stream_index < quiet_beats) begin
        read_early = 1;
        compare_overflow(status, 1'b0, $sformatf("at beat %0d of job %0d, before pass %0d", stream_index, job,
                                                 SAFE_PASSES + 1));
      end
    end
    if (read_before && !read_early) error($sformatf("job %0d streamed pass %0d before STATUS was read", job, SAFE_PASSES + 1));

    // read after the overflowing element's result
    step = $sformatf("job %0d after result 0", job);
    wait (expect_index > 0 || bench_over);
    if (bench_over) return;
    read_status_from(result_edge[0] + OVERFLOW_SHOW_EDGES, status);
    compare_overflow(status, 1'b1, $sformatf("after result 0 of job %0d, with %0d of %0d results taken", job,
                                              expect_index, expect_limit));
    if (status[STATUS_BUSY] !== 1'b1) error($sformatf("job %0d ended before STATUS was read after its overflow", job));
  endtask

  // Pulse the register port reset and read STATUS in the first clk_cfg cycle after it.
  task automatic pulse_cfg_reset(input bit value, input string when);
    logic [31:0] status;
    bit done;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (3) @(posedge clk_cfg);
    step_off_edges();
    rst_cfg_n = 1'b1;
    cfg_transfer(1'b0, ADDR_STATUS, '0, RESET_ACCESS_LIMIT, status, done);
    if (!done) fail_now("STATUS read after the register port reset was cut off");
    check_status_word(status);
    compare_overflow(status, value, when);
    if (expect_open && expect_index < expect_limit && status[STATUS_BUSY] !== 1'b1)
      error("STATUS.busy is low after the register port reset while the job runs");
  endtask

  // Hold the core reset until the flag must read clear, and read STATUS again in the first
  // clk_cfg cycle after the release.
  task automatic pulse_core_reset_clear(input string when);
    logic [31:0] status;
    longint fall_edge;
    bit done;
    rst_core_n = 1'b0;
    abort_job();
    fall_edge = cfg_edge_count;
    read_status_from(fall_edge + OVERFLOW_CLEAR_EDGES, status);
    compare_overflow(status, 1'b0, $sformatf("at clk_cfg edge %0d of a core reset %s", ack_cfg_edge - fall_edge, when));
    if (status[STATUS_CORE_IN_RESET] !== 1'b1) error("STATUS.core_in_reset is low during the core reset");
    @(posedge clk_cfg);
    step_off_edges();
    rst_core_n = 1'b1;
    cfg_transfer(1'b0, ADDR_STATUS, '0, RESET_ACCESS_LIMIT, status, done);
    if (!done) fail_now("STATUS read after the core reset was cut off");
    check_status_word(status);
    compare_overflow(status, 1'b0, $sformatf("in the first read after a core reset %s", when));
    wait_core_idle($sformatf("after the core reset %s", when));
  endtask

  // The case's jobs run in order with the flag read after each. The last three, an overflow in
  // the first of several elements, a refused job and a job of one pass, then take the flag
  // through its set, clear and resets.
  task automatic run_overflow();
    int poll_job = job_count - 3;
    int refused_job = job_count - 2;
    int clear_job = job_count - 1;
    longint ack_cycle;
    logic [31:0] status;

    if (job_count < 4 || result_count[poll_job] < 2 || job_passes(job_word[poll_job]) <= SAFE_PASSES ||
        !job_refused(job_word[refused_job]) || job_passes(job_word[clear_job]) != 1 || result_count[clear_job] < 2 ||
        (revision_b && (overflow_first_result[poll_job] != 0 || overflow_expected[clear_job]))) begin
      fail_now("overflow needs an overflow in the first element, a refused job and a job of one pass last");
      return;
    end

    // results and flag of every job
    for (int job = 0; job < poll_job; job++) begin
      run_job(job, 1'b1);
      expect_overflow(overflow_expected[job], $sformatf("after job %0d (%s)", job, job_text(job)));
    end

    // set during a job, kept by a refused job and a STATUS write
    start_overflow_job(poll_job, 1'b1, ack_cycle);
    finish_job(poll_job, ack_cycle, 1'b1);
    expect_overflow(1'b1, $sformatf("after job %0d", poll_job));
    run_job(refused_job, 1'b1);
    expect_overflow(1'b1, $sformatf("after the refused job %0d", refused_job));
    cfg_write_register(ADDR_STATUS, 32'hffff_ffff);
    expect_overflow(1'b1, "after a write to STATUS");

    // cleared by the next job before its first result
    open_job(clear_job);
    write_job_register(clear_job);
    start_job(clear_job, 1'b1, ack_cycle);
    step = $sformatf("job %0d after result 0", clear_job);
    wait (expect_index > 0 || bench_over);
    if (bench_over) return;
    read_status_from(result_edge[0] + OVERFLOW_SHOW_EDGES, status);
    compare_overflow(status, 1'b0, $sformatf("after result 0 of job %0d", clear_job));
    if (status[STATUS_BUSY] !== 1'b1) error($sformatf("job %0d ended before STATUS was read after its first result", clear_job));
    finish_job(clear_job, ack_cycle, 1'b1);
    expect_overflow(1'b0, $sformatf("after job %0d", clear_job));

    // each reset alone while idle, with the flag set
    run_job(poll_job, 1'b1);
    expect_overflow(1'b1, $sformatf("after job %0d", poll_job));
    step = "register port reset with the flag set";
    @(posedge clk_cfg);
    step_off_edges();
    pulse_cfg_reset(1'b1, "in the first read after a register port reset");
    step = "core reset with the flag set";
    @(posedge clk_cfg);
    step_off_edges();
    pulse_core_reset_clear("while idle");

    // register port reset in mid-traffic after an overflow
    start_overflow_job(poll_job, 1'b1, ack_cycle);
    step = "register port reset in mid-traffic";
    step_off_edges();
    pulse_cfg_reset(1'b1, $sformatf("in the first read after a register port reset in job %0d", poll_job));
    finish_job(poll_job, ack_cycle, 1'b1);
    expect_overflow(1'b1, $sformatf("after job %0d", poll_job));

    // core reset in mid-traffic after an overflow, then the job again
    start_overflow_job(poll_job, 1'b0, ack_cycle);
    step = "core reset in mid-traffic";
    step_off_edges();
    pulse_core_reset_clear($sformatf("in job %0d", poll_job));
    repeat (IDLE_CYCLES) @(posedge clk_core);
    run_job(poll_job, 1'b1);
    expect_overflow(1'b1, $sformatf("after job %0d", poll_job));

    // both resets
    @(posedge clk_cfg);
    step_off_edges();
    reset_tile();
    expect_overflow(1'b0, "after both resets");
  endtask

  // Main sequence
  initial begin : main
    bench_over = 0;
    error_count = 0;
    mismatch_count = 0;
    step = "load";
    core_cycle = 0;
    results_checked = 0;
    beats_accepted = 0;
    cfg_transfers = 0;
    jobs_run = 0;
    stream_open = 0;
    stream_gaps = 0;
    stream_base = 0;
    stream_index = 0;
    stream_limit = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    ready_mode = READY_HIGH;
    expect_open = 0;
    expect_job = 0;
    expect_base = 0;
    expect_index = 0;
    expect_limit = 0;
    result_seen = 0;
    hold_armed = 0;
    held_data = '0;
    core_reset_falls = 0;
    core_falls_at_core_edge = 0;
    core_low_edges = 2'b00;
    core_pulse = 0;
    for (int i = 0; i < CORE_PULSES; i++) begin
      core_fall_at[i] = -1.0;
      core_rise_at[i] = -1.0;
    end
    cfg_rise_time = -1.0;
    cfg_edge_time[0] = -1.0;
    cfg_edge_time[1] = -1.0;
    for (int i = 0; i < CFG_EDGES_KEPT; i++) cfg_edge_at[i] = -1.0;
    core_reset_maybe = 0;
    core_reset_sure = 0;
    core_rise_edge = 0;
    retake_open = 0;
    retake_ack_edge = 0;
    cfg_sync_reset = 0;
    cfg_ack_before = 0;
    fill_unused_job_bits = 0;
    ack_core_cycle = 0;
    ack_time = 0;
    start_waiting = 0;
    start_acknowledged = 0;
    start_read_data = '0;
    core_edge_time = 0.0;
    start_request_time = 0.0;
    core_release_time = 0.0;
    release_seen = 0;
    plane_check_armed = 0;
    plane_reads = 0;
    plane_write_to_read = -1;
    plane_read_to_write = -1;
    cfg_edge_count = 0;
    ack_cfg_edge = 0;
    overflow_job = -1;
    overflow_known = 0;
    overflow_value = 0;
    overflow_from_zero = 0;
    overflow_quiet_beats = 0;
    overflow_clear_edge = 0;
    for (int job = 0; job < MAX_JOBS; job++) begin
      overflow_expected[job] = 0;
      overflow_first_pass[job] = -1;
      overflow_first_result[job] = -1;
    end
    for (int i = 0; i < 3; i++) begin
      west_history[i] = '0;
      east_history[i] = '0;
    end
    for (int job = 0; job < MAX_JOBS; job++) job_interval[job] = -1.0;

    // inputs
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    op_valid = 1'b0;
    op_data = '0;
    res_ready = 1'b0;
    link_w_in = '0;
    link_e_in = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // plusargs and case files
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    plane_check_wanted = $test$plusargs("plane_check");
    if (!$value$plusargs("revision=%s", revision)) revision = "A";
    revision_b = revision == "B";
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0001_0000_01b3);
    if (random_state == 0) random_state = 1;
    if (test_name == "") fail_now("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_cfg %0.1f ns", test_name, seed, core_period, 2 * CFG_HALF_PERIOD);
    if (revision != "A" && !revision_b) fail_now($sformatf("unknown revision %s, give A or B", revision));
    if (revision_b) $display("revision B: results from %s/%s.revb.results.hex, STATUS.overflow checked", case_dir, test_name);
    if (!bench_over) load_case();
    if (!bench_over) begin
      $display("case %s/%s: %0d jobs, %0d beats, %0d results", case_dir, test_name, job_count, beats_total, results_total);

      // watchdog
      begin
        longint budget = 30000;
        for (int job = 0; job < job_count; job++) budget += 2 * (3 * cycle_bound[job] + 5000);
        if (test_name == "reset_sweep") budget += ELEMENT_CYCLES * (cycle_bound[0] + 1000);
        if (test_name == "reset_core" && job_count > REFUSED_JOB)
          budget += 2 * (1 + SWEEP_EDGES * SWEEP_STEPS) * (2 * (cycle_bound[TRAFFIC_JOB] + cycle_bound[ACCEPTED_JOB]) + 2000) +
                    4 * (1 + UNSEEN_EDGES * CUT_OFF_STEPS) * (2 * cycle_bound[ACCEPTED_JOB] + 2000);
        if (test_name == "overflow" && job_count >= 3) budget += 8 * (3 * cycle_bound[job_count - 3] + 5000);
        fork
          begin
            #(real'(budget) * core_period);
            fail_now($sformatf("watchdog: no verdict after %0d core cycles", budget));
          end
        join_none
      end

      reset_tile();
      case (test_name)
        "workload": run_workload();
        "columns": run_columns();
        "merge", "special", "limits", "deep": run_all_jobs(1'b1);
        "random": run_random();
        "backpressure": run_backpressure();
        "stall": run_stall();
        "reset_core": run_reset_core();
        "reset_cfg": run_reset_cfg();
        "reset_sweep": run_reset_sweep();
        "overflow": run_overflow();
        default: fail_now($sformatf("unknown test %s", test_name));
      endcase
      step = "end";
      wait_core_idle("at the end");
      if (plane_check_wanted && results_checked > 0 && plane_reads == 0)
        error("+plane_check given, but no plane read was checked in the engines' register files");
    end
    finish_bench();
  end

endmodule
