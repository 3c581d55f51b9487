// Two-flop synchronizer
module synchronizer (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    // Sample the foreign signal twice; no reset, so a reset of this domain
    // never hides a level that is still held on the other side
    always @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
