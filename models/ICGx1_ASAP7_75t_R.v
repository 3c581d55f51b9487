// Behavioral model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // Transparent while the clock is low
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
