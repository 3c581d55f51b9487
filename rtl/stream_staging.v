// Operand staging banks and slot table
module stream_staging (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   entry_valid,
    input  wire [255:0] entry0_data,
    input  wire [255:0] entry1_data,
    input  wire [5:0]   entry0_address,
    input  wire [5:0]   entry1_address,
    output wire [1:0]   bank_written,
    input  wire [1:0]   row_read,
    input  wire [5:0]   row_address0,
    input  wire [5:0]   row_address1,
    input  wire [1:0]   col_read,
    input  wire [5:0]   col_address0,
    input  wire [5:0]   col_address1,
    output wire [255:0] read_data0,
    output wire [255:0] read_data1,
    input  wire         open,
    input  wire [1:0]   open_slot,
    input  wire         final_valid,
    input  wire [1:0]   final_slot,
    input  wire         row_take,
    input  wire [1:0]   row_take_slot,
    input  wire         row_retire,
    input  wire [1:0]   row_retire_slot,
    input  wire         col_take,
    input  wire [1:0]   col_take_slot,
    input  wire         col_retire,
    input  wire [1:0]   col_retire_slot,
    output reg  [3:0]   slot_free,
    output reg  [3:0]   slot_full
);

    // Give slicer reads priority
    wire [1:0] bank_read = row_read | col_read;

    assign bank_written = entry_valid & ~bank_read;

    wire [5:0] address0 = row_read[0] ? row_address0 :
                          col_read[0] ? col_address0 : entry0_address;
    wire [5:0] address1 = row_read[1] ? row_address1 :
                          col_read[1] ? col_address1 : entry1_address;

    // Instance the two banks
    sram_64x256 u_bank0 (
        .clk        (clk),
        .enable     (bank_read[0] | bank_written[0]),
        .write      (bank_written[0]),
        .address    (address0),
        .write_data (entry0_data),
        .read_data  (read_data0)
    );

    sram_64x256 u_bank1 (
        .clk        (clk),
        .enable     (bank_read[1] | bank_written[1]),
        .write      (bank_written[1]),
        .address    (address1),
        .write_data (entry1_data),
        .read_data  (read_data1)
    );

    // Mark a slot full once its exponent is stored, three cycles after its
    // last beat was taken. No bank is reserved for more than two cycles in
    // a row, so the beat has been written by then.
    wire [3:0] opened = open ? (4'b0001 << open_slot) : 4'b0000;
    wire [3:0] closed = final_valid ? (4'b0001 << final_slot) : 4'b0000;
    wire [3:0] taken = (row_take ? (4'b0001 << row_take_slot) : 4'b0000) |
                       (col_take ? (4'b0001 << col_take_slot) : 4'b0000);
    wire [3:0] retired = (row_retire ? (4'b0001 << row_retire_slot) : 4'b0000) |
                         (col_retire ? (4'b0001 << col_retire_slot) : 4'b0000);

    // Update the slot flags
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_free <= 4'b1111;
            slot_full <= 4'b0000;
        end else begin
            slot_free <= (slot_free & ~opened) | retired;
            slot_full <= (slot_full & ~taken) | closed;
        end
    end

endmodule
