// Mesh link stages
module link (
    input  wire         clk_core,
    input  wire [543:0] link_w_in,
    output reg  [543:0] link_e_out,
    input  wire [543:0] link_e_in,
    output reg  [543:0] link_w_out
);

    reg [543:0] eastward;
    reg [543:0] westward;

    always @(posedge clk_core) begin
        eastward <= link_w_in;
        link_e_out <= eastward;
        westward <= link_e_in;
        link_w_out <= westward;
    end

endmodule
