// Result skid buffer
module result_port (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         result_valid,
    input  wire [127:0] result_data,
    output reg          out_credit,
    output reg          res_valid,
    output reg  [127:0] res_data,
    input  wire         res_ready
);

    wire        advance;
    reg         spare_valid;
    reg  [127:0] spare_data;

    // Move the head whenever it is empty or taken
    assign advance = !res_valid | res_ready;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            spare_valid <= 1'b0;
            out_credit <= 1'b0;
        end else begin
            if (advance) begin
                res_valid <= spare_valid | result_valid;
                spare_valid <= spare_valid & result_valid;
            end else begin
                spare_valid <= spare_valid | result_valid;
            end

            // Return one credit per result taken
            out_credit <= res_valid & res_ready;
        end
    end

    // Fill the head from the spare first, so results stay in order
    always @(posedge clk_core) begin
        if (advance)
            res_data <= spare_valid ? spare_data : result_data;
    end

    always @(posedge clk_core) begin
        if (result_valid)
            spare_data <= result_data;
    end

endmodule
