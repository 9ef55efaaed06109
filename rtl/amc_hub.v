module amc_hub (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire         phy_reset_n,
    input  wire [3:0]   bst_want,
    input  wire [3:0]   bst_want_write,
    output wire [3:0]   bst_grant,
    input  wire         west_valid,
    input  wire         west_write,
    input  wire [25:0]  west_addr,
    input  wire [511:0] west_data,
    input  wire [63:0]  west_mask,
    input  wire         east_valid,
    input  wire         east_write,
    input  wire [25:0]  east_addr,
    input  wire [511:0] east_data,
    input  wire [63:0]  east_mask,
    input  wire [3:0]   ret_credit,
    output wire [3:0]   bus_valid,
    output reg  [511:0] bus_data,
    input  wire [27:0]  share,
    output wire [3:0]   evt_read_grant,
    output wire [3:0]   evt_write_grant,
    output wire         evt_stall,
    output wire         evt_blocked,
    output wire         macro_rst_n,
    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire         cmd_write,
    output wire [25:0]  cmd_addr,
    output wire [511:0] wr_data,
    output wire [63:0]  wr_mask,
    input  wire         rd_valid,
    input  wire [511:0] rd_data
);

    // a skid credit comes back eight cycles after the grant that spent it
    // (grant, slice grant and launch registers, pair stage, skid entry,
    // command register, macro edge, sampled cmd_ready), so eight entries
    // carry one burst per cycle
    localparam SKID_DEPTH = 8;

    wire         command_accepted;
    wire         release_valid;
    wire [1:0]   release_slice;
    wire         buffer_write;
    wire [5:0]   buffer_write_address;
    wire         buffer_read;
    wire [5:0]   buffer_read_address;
    wire [511:0] buffer_read_data;
    wire         bus_load;
    wire         bus_from_buffer;
    wire         capture_clk;
    wire         bus_clk;
    wire         macro_current;
    reg          macro_settled;
    reg          capture_valid;
    reg  [511:0] capture_data;

    amc_arbiter #(
        .SKID_DEPTH (SKID_DEPTH)
    ) u_arbiter (
        .clk              (clk),
        .reset            (reset),
        .bst_want         (bst_want),
        .bst_want_write   (bst_want_write),
        .share            (share),
        .command_accepted (command_accepted),
        .release_valid    (release_valid),
        .release_slice    (release_slice),
        .bst_grant        (bst_grant),
        .evt_read_grant   (evt_read_grant),
        .evt_write_grant  (evt_write_grant),
        .evt_blocked      (evt_blocked)
    );

    amc_command_port #(
        .DEPTH (SKID_DEPTH)
    ) u_command_port (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .phy_reset_n      (phy_reset_n),
        .macro_current    (macro_current),
        .west_valid       (west_valid),
        .west_write       (west_write),
        .west_addr        (west_addr),
        .west_data        (west_data),
        .west_mask        (west_mask),
        .east_valid       (east_valid),
        .east_write       (east_write),
        .east_addr        (east_addr),
        .east_data        (east_data),
        .east_mask        (east_mask),
        .command_accepted (command_accepted),
        .evt_stall        (evt_stall),
        .macro_rst_n      (macro_rst_n),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_write        (cmd_write),
        .cmd_addr         (cmd_addr),
        .wr_data          (wr_data),
        .wr_mask          (wr_mask)
    );

    // the macro's outputs are taken as idle from the edge on which the hub's
    // reset acts up to the edge on which the macro first samples its rst_n
    // high again, because the macro's reset follows the hub's by one edge and
    // until then rd_valid and cmd_ready can still belong to dropped commands
    always @(posedge clk) begin
        macro_settled <= phy_reset_n & ~reset;
    end

    assign macro_current = macro_settled & ~reset;

    // read data capture
    always @(posedge clk) begin
        capture_valid <= rd_valid & macro_current;
    end

    amc_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (rd_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_data <= rd_data;
    end

    amc_return_order u_return_order (
        .clk                  (clk),
        .reset                (reset),
        .read_grant           (evt_read_grant),
        .capture_valid        (capture_valid),
        .ret_credit           (ret_credit),
        .buffer_write         (buffer_write),
        .buffer_write_address (buffer_write_address),
        .buffer_read          (buffer_read),
        .buffer_read_address  (buffer_read_address),
        .bus_load             (bus_load),
        .bus_from_buffer      (bus_from_buffer),
        .bus_valid            (bus_valid),
        .release_valid        (release_valid),
        .release_slice        (release_slice)
    );

    amc_return_buffer u_return_buffer (
        .clk           (clk),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (capture_data),
        .read_enable   (buffer_read),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data)
    );

    // return bus register, from the buffer or straight from the capture
    amc_clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (bus_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always @(posedge bus_clk) begin
        bus_data <= bus_from_buffer ? buffer_read_data : capture_data;
    end

endmodule
