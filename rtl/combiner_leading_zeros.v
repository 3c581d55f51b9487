// Combiner leading-zero count
module combiner_leading_zeros (
    input  wire [119:0] value,
    output wire [6:0]   count
);

    wire [127:0] padded;
    reg  [15:0]  byte_nonzero;
    reg  [47:0]  byte_count;
    reg  [3:0]   first_byte;
    reg  [2:0]   first_count;
    integer      group;
    integer      bit_index;
    integer      candidate;

    // Pad with ones, so that a zero value counts 120
    assign padded = {value, 8'hff};

    // Count the zeros above the first one of each byte
    always @(*) begin
        for (group = 0; group < 16; group = group + 1) begin
            byte_nonzero[group] = |padded[8*group +: 8];
            byte_count[3*group +: 3] = 3'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (padded[8*group + bit_index])
                    byte_count[3*group +: 3] = 3'd7 - bit_index[2:0];
            end
        end
    end

    // Find the first nonzero byte from the top
    always @(*) begin
        first_byte = 4'd0;
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
            if (byte_nonzero[candidate])
                first_byte = 4'd15 - candidate[3:0];
        end
    end

    // Take that byte's count
    always @(*) begin
        first_count = byte_count[3*(15 - first_byte) +: 3];
    end

    assign count = {first_byte, first_count};

endmodule
