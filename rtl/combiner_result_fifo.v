// Combiner result FIFO
module combiner_result_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         real_load,
    input  wire         write,
    input  wire [63:0]  part_data,
    input  wire         credit_return,
    output reg          out_valid,
    output reg  [127:0] out_data
);

    reg  [63:0]  real_part;
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [1:0]   credits;
    reg  [127:0] entry0;
    reg  [127:0] entry1;
    reg  [127:0] entry2;
    reg  [127:0] entry3;
    reg  [127:0] head;
    wire [127:0] result;
    wire         empty;
    wire         send;
    wire         store;
    wire         real_clock;
    wire         entry0_clock;
    wire         entry1_clock;
    wire         entry2_clock;
    wire         entry3_clock;
    wire         out_clock;

    // Pair the real part, which comes a cycle ahead
    clock_gate u_real_gate (
        .clk         (clk),
        .enable      (real_load),
        .test_enable (scan_en),
        .gated_clk   (real_clock)
    );

    always @(posedge real_clock)
        real_part <= part_data;

    assign result = {part_data, real_part};

    // Send while a credit is left. A new result passes straight on when
    // nothing waits, which saves the cycle the imaginary part lost.
    assign empty = write_pointer == read_pointer;
    assign send = (credits != 2'd0) & (write | ~empty);
    assign store = write & ~(empty & send);

    // Queue the waiting results
    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (store & (write_pointer[1:0] == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (entry0_clock)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (store & (write_pointer[1:0] == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (entry1_clock)
    );

    clock_gate u_entry2_gate (
        .clk         (clk),
        .enable      (store & (write_pointer[1:0] == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (entry2_clock)
    );

    clock_gate u_entry3_gate (
        .clk         (clk),
        .enable      (store & (write_pointer[1:0] == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (entry3_clock)
    );

    always @(posedge entry0_clock)
        entry0 <= result;

    always @(posedge entry1_clock)
        entry1 <= result;

    always @(posedge entry2_clock)
        entry2 <= result;

    always @(posedge entry3_clock)
        entry3 <= result;

    always @(*) begin
        case (read_pointer[1:0])
            2'd0: head = entry0;
            2'd1: head = entry1;
            2'd2: head = entry2;
            default: head = entry3;
        endcase
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
    );

    always @(posedge out_clock)
        out_data <= empty ? result : head;

    // Count pointers and credits, two credits for the top's skid buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            credits <= 2'd2;
            out_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {2'd0, store};
            read_pointer <= read_pointer + {2'd0, send & ~empty};
            credits <= credits + {1'b0, credit_return} - {1'b0, send};
            out_valid <= send;
        end
    end

endmodule
