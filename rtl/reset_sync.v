// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    // Assert at once, release after two edges of clk
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Keep the domain out of reset while scan shifts through it
    assign reset_n_out = stage2 | test_mode;

endmodule
