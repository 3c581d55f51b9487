// Scan shift testbench

`timescale 1ns/10ps

module scan_tb;

    parameter CHAINS = 1;
    parameter CYCLES = 1;

    reg clock = 1'b0;
    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    reg [CHAINS-1:0] scan_data_in;
    wire [CHAINS-1:0] scan_data_out;
    wire [CHAINS-1:0] first_flop;
    wire [CHAINS-1:0] last_flop;
    reg [1023:0] pattern_file;
    integer cycle;

    scan_dut dut (
        .clock(clock),
        .scan_data_in(scan_data_in),
        .scan_data_out(scan_data_out),
        .first_flop(first_flop),
        .last_flop(last_flop)
    );

    // Shift clock at 10 ns
    always #5 clock = ~clock;

    // Apply each bit at the falling edge and sample the chains before the next rising edge
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file)) begin
            $display("ERROR no +pattern=FILE given");
            $finish;
        end
        $readmemb(pattern_file, pattern);
        scan_data_in = pattern[0];
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            @(posedge clock);
            @(negedge clock);
            $display("S %0d %b %b %b", cycle, scan_data_out, first_flop, last_flop);
            if (cycle < CYCLES)
                scan_data_in = pattern[cycle];
        end
        $display("scan_tb: %0d shift cycles on %0d chains", CYCLES, CHAINS);
        $finish;
    end

endmodule
