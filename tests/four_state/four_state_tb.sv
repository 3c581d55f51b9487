// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  // Reset length in clk_cfg cycles and run length in clk_core cycles, set by the script
  parameter int RESET_CYCLES = 4;
  parameter int RUN_CYCLES = 400;

  localparam int LINK_STAGES = 2;
  localparam int RESET_SETTLE = 4;
  localparam int STATUS_TIMEOUT = 16;
  localparam int MAX_REPORTS = 40;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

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

  // Run state
  int core_cycle;
  int cfg_cycle;
  int released_core_cycle;
  int released_cfg_cycle;
  bit released;
  bit finished;
  int core_samples;
  int cfg_samples;
  int unknown_count;
  int held_count;
  int status_reads;

  // Unknown bits of a value
  function automatic int unknown_bits(input logic [543:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    return count;
  endfunction

  function automatic int first_unknown(input logic [543:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) return i;
    return -1;
  endfunction

  function automatic string bits_text(input logic [543:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--)
      case (value[i])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    return text;
  endfunction

  function automatic void check_known(input string name, input logic [543:0] value, input int width,
                                      input string clock, input int cycle);
    int count;
    count = unknown_bits(value, width);
    if (count == 0) return;
    unknown_count++;
    if (unknown_count <= MAX_REPORTS) begin
      if (width <= 32)
        $display("UNKNOWN %s = %s in %s cycle %0d at %0t", name, bits_text(value, width), clock, cycle,
                 $realtime);
      else
        $display("UNKNOWN %s: %0d of %0d bits X or Z, first bit %0d, in %s cycle %0d at %0t", name, count, width,
                 first_unknown(value, width), clock, cycle, $realtime);
    end
  endfunction

  function automatic void check_low(input string name, input logic value, input string clock, input int cycle);
    if (value === 1'b0) return;
    held_count++;
    if (held_count <= MAX_REPORTS)
      $display("NOT HELD %s = %b in reset, %s cycle %0d at %0t", name, value, clock, cycle, $realtime);
  endfunction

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

  // Count edges and drive known link data that changes every cycle
  always @(posedge clk_core) begin
    core_cycle++;
    #(CORE_DRIVE);
    link_w_in = {17{core_cycle * 32'h9e37_79b9}};
    link_e_in = ~link_w_in;
  end

  always @(posedge clk_cfg) cfg_cycle++;

  // Check the core outputs in the middle of each cycle
  always @(negedge clk_core) begin
    if (!finished) begin
      if (core_cycle >= LINK_STAGES) begin
        check_known("link_e_out", link_e_out, 544, "clk_core", core_cycle);
        check_known("link_w_out", link_w_out, 544, "clk_core", core_cycle);
      end
      if (!released && core_cycle >= RESET_SETTLE) begin
        check_low("op_ready", op_ready, "clk_core", core_cycle);
        check_low("res_valid", res_valid, "clk_core", core_cycle);
      end
      if (released) begin
        check_known("op_ready", op_ready, 1, "clk_core", core_cycle);
        check_known("res_valid", res_valid, 1, "clk_core", core_cycle);
        check_known("scan_out", scan_out, 27, "clk_core", core_cycle);
        if (res_valid === 1'b1) check_known("res_data", res_data, 128, "clk_core", core_cycle);
        core_samples++;
      end
    end
  end

  // Check the register port outputs in the middle of each clk_cfg cycle
  always @(negedge clk_cfg) begin
    if (!finished) begin
      if (!released && cfg_cycle >= RESET_SETTLE) check_low("cfg_ack", cfg_ack, "clk_cfg", cfg_cycle);
      if (released) begin
        check_known("cfg_ack", cfg_ack, 1, "clk_cfg", cfg_cycle);
        if (cfg_ack === 1'b1) check_known("cfg_rdata", cfg_rdata, 32, "clk_cfg", cfg_cycle);
        cfg_samples++;
      end
    end
  end

  // Read STATUS from the first clk_cfg cycle after the release
  task automatic read_status();
    int waited = 0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_STATUS;
    @(negedge clk_cfg);
    while (cfg_ack !== 1'b1 && waited < STATUS_TIMEOUT) begin
      waited++;
      @(negedge clk_cfg);
    end
    if (cfg_ack === 1'b1) begin
      status_reads++;
      $display("four_state_tb: STATUS reads %h in clk_cfg cycle %0d, %0d cycles after the release", cfg_rdata,
               cfg_cycle, cfg_cycle - released_cfg_cycle);
    end
    else
      $display("ERROR no cfg_ack for the STATUS read after %0d clk_cfg cycles", STATUS_TIMEOUT);
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    cfg_req = 1'b0;
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_cycle = 0;
    cfg_cycle = 0;
    released = 0;
    finished = 0;
    core_samples = 0;
    cfg_samples = 0;
    unknown_count = 0;
    held_count = 0;
    status_reads = 0;

    // hold both resets with every input known
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    res_ready = 1'b1;
    link_w_in = '0;
    link_e_in = '1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("four_state_tb: both resets low for %0d clk_cfg cycles", RESET_CYCLES);

    // release both resets away from the clock edges
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #(CFG_DRIVE);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released = 1;
    released_core_cycle = core_cycle;
    released_cfg_cycle = cfg_cycle;
    $display("four_state_tb: resets released at %0t, clk_core cycle %0d, clk_cfg cycle %0d", $realtime, core_cycle,
             cfg_cycle);

    read_status();

    // run on with the outputs checked
    while (core_cycle - released_core_cycle < RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    finished = 1;
    $display("four_state_tb: checked %0d clk_core and %0d clk_cfg samples, %0d unknown, %0d not held in reset",
             core_samples, cfg_samples, unknown_count, held_count);
    if (unknown_count == 0 && held_count == 0 && status_reads == 1) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
