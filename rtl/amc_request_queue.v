module amc_request_queue (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [5:0]   write_index,
    input  wire [255:0] write_data,
    input  wire [50:0]  write_control,
    input  wire         read_enable,
    input  wire [5:0]   read_index,
    output wire [255:0] read_data,
    output wire [50:0]  read_control
);

    // lanes 2m and 2m + 1 of the write data go to memory m, and the fifth
    // memory holds {tag, write, lane mask, byte enables}
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] control_word;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_data
            amc_ram_64x64 u_ram (
                .clk           (clk),
                .write_enable  (write_enable),
                .write_address (write_index),
                .write_data    (write_data[64*m +: 64]),
                .write_mask    ({64{1'b1}}),
                .read_enable   (read_enable),
                .read_address  (read_index),
                .read_data     (read_data[64*m +: 64])
            );
        end
    endgenerate

    amc_ram_64x64 u_control_ram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_index),
        .write_data    ({13'd0, write_control}),
        .write_mask    ({13'd0, {51{1'b1}}}),
        .read_enable   (read_enable),
        .read_address  (read_index),
        .read_data     (control_word)
    );

    assign read_control = control_word[50:0];

endmodule
