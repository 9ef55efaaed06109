module amc_return_buffer (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [5:0]   write_address,
    input  wire [511:0] write_data,
    input  wire         read_enable,
    input  wire [5:0]   read_address,
    output wire [511:0] read_data
);

    genvar column;

    // eight memories side by side, 64 bits of each burst in each
    generate
        for (column = 0; column < 8; column = column + 1) begin : columns
            amc_ram_64x64 u_ram (
                .clk           (clk),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data[64*column +: 64]),
                .write_mask    ({64{1'b1}}),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_data[64*column +: 64])
            );
        end
    endgenerate

endmodule
