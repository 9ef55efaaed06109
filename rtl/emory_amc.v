module emory_amc (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          req0_valid,
    output wire          req0_ready,
    input  wire          req0_write,
    input  wire [7:0]    req0_mask,
    input  wire [9:0]    req0_tag,
    input  wire [255:0]  req0_addr,
    input  wire [255:0]  req0_wdata,
    input  wire [31:0]   req0_be,
    input  wire          req1_valid,
    output wire          req1_ready,
    input  wire          req1_write,
    input  wire [7:0]    req1_mask,
    input  wire [9:0]    req1_tag,
    input  wire [255:0]  req1_addr,
    input  wire [255:0]  req1_wdata,
    input  wire [31:0]   req1_be,
    input  wire          req2_valid,
    output wire          req2_ready,
    input  wire          req2_write,
    input  wire [7:0]    req2_mask,
    input  wire [9:0]    req2_tag,
    input  wire [255:0]  req2_addr,
    input  wire [255:0]  req2_wdata,
    input  wire [31:0]   req2_be,
    input  wire          req3_valid,
    output wire          req3_ready,
    input  wire          req3_write,
    input  wire [7:0]    req3_mask,
    input  wire [9:0]    req3_tag,
    input  wire [255:0]  req3_addr,
    input  wire [255:0]  req3_wdata,
    input  wire [31:0]   req3_be,
    output wire          rsp0_valid,
    input  wire          rsp0_ready,
    output wire [9:0]    rsp0_tag,
    output wire [7:0]    rsp0_mask,
    output wire          rsp0_last,
    output wire [255:0]  rsp0_data,
    output wire          rsp1_valid,
    input  wire          rsp1_ready,
    output wire [9:0]    rsp1_tag,
    output wire [7:0]    rsp1_mask,
    output wire          rsp1_last,
    output wire [255:0]  rsp1_data,
    output wire          rsp2_valid,
    input  wire          rsp2_ready,
    output wire [9:0]    rsp2_tag,
    output wire [7:0]    rsp2_mask,
    output wire          rsp2_last,
    output wire [255:0]  rsp2_data,
    output wire          rsp3_valid,
    input  wire          rsp3_ready,
    output wire [9:0]    rsp3_tag,
    output wire [7:0]    rsp3_mask,
    output wire          rsp3_last,
    output wire [255:0]  rsp3_data,
    input  wire          ring_in_valid,
    input  wire [47:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [47:0]   ring_out_data,
    input  wire          scan_mode,
    input  wire          scan_en,
    // the top's own chains are read once they are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0]   scan_out
);

    wire          reset_sync;
    wire          ring_reset;
    reg           reset_hub;
    reg           reset_spine;
    reg           reset_ring;
    reg           phy_reset_n;
    wire          slice_reset_n;
    wire [3:0]    bst_want;
    wire [3:0]    bst_want_write;
    wire [3:0]    bst_grant;
    wire [3:0]    bst_valid;
    wire [3:0]    bst_write;
    wire [103:0]  bst_addr;
    wire [2047:0] bst_data;
    wire [255:0]  bst_mask;
    wire [3:0]    ret_valid;
    wire [511:0]  ret_data_west;
    wire [511:0]  ret_data_east;
    wire [3:0]    ret_credit;
    wire [3:0]    evt_request;
    wire [3:0]    evt_beat;
    wire [3:0]    evt_read_grant;
    wire [3:0]    evt_write_grant;
    wire          evt_stall;
    wire          evt_blocked;
    wire [27:0]   share;
    wire          west_valid;
    wire          west_write;
    wire [25:0]   west_addr;
    wire [511:0]  west_data;
    wire [63:0]   west_mask;
    wire          east_valid;
    wire          east_write;
    wire [25:0]   east_addr;
    wire [511:0]  east_data;
    wire [63:0]   east_mask;
    wire [3:0]    bus_valid;
    wire [511:0]  bus_data;
    wire          macro_rst_n;
    wire          cmd_valid;
    wire          cmd_ready;
    wire          cmd_write;
    wire [25:0]   cmd_addr;
    wire [511:0]  wr_data;
    wire [63:0]   wr_mask;
    wire          rd_valid;
    wire [511:0]  rd_data;

    // reset synchronizers
    amc_reset_sync u_reset_sync (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset      (reset_sync)
    );

    amc_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_in_n (ring_rst_n),
        .reset      (ring_reset)
    );

    // main-domain reset distribution
    always @(posedge clk) begin
        reset_hub <= reset_sync;
        reset_spine <= reset_sync;
        reset_ring <= reset_sync;
    end

    // each slice registers its rst_n pin, which makes that register its
    // distribution stage, so every main-domain register resets on one edge
    assign slice_reset_n = ~reset_sync;

    // the macro's reset follows the hub's by one edge, so cmd_valid is
    // already low when rst_n falls
    always @(posedge clk) begin
        phy_reset_n <= ~reset_hub;
    end

    // slices
    amc_slice u_slice0 (
        .clk            (clk),
        .rst_n          (slice_reset_n),
        .req_valid      (req0_valid),
        .req_ready      (req0_ready),
        .req_write      (req0_write),
        .req_mask       (req0_mask),
        .req_tag        (req0_tag),
        .req_addr       (req0_addr),
        .req_wdata      (req0_wdata),
        .req_be         (req0_be),
        .rsp_valid      (rsp0_valid),
        .rsp_ready      (rsp0_ready),
        .rsp_tag        (rsp0_tag),
        .rsp_mask       (rsp0_mask),
        .rsp_last       (rsp0_last),
        .rsp_data       (rsp0_data),
        .bst_want       (bst_want[0]),
        .bst_want_write (bst_want_write[0]),
        .bst_grant      (bst_grant[0]),
        .bst_valid      (bst_valid[0]),
        .bst_write      (bst_write[0]),
        .bst_addr       (bst_addr[25:0]),
        .bst_data       (bst_data[511:0]),
        .bst_mask       (bst_mask[63:0]),
        .ret_valid      (ret_valid[0]),
        .ret_data       (ret_data_west),
        .ret_credit     (ret_credit[0]),
        .evt_request    (evt_request[0]),
        .evt_beat       (evt_beat[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    amc_slice u_slice1 (
        .clk            (clk),
        .rst_n          (slice_reset_n),
        .req_valid      (req1_valid),
        .req_ready      (req1_ready),
        .req_write      (req1_write),
        .req_mask       (req1_mask),
        .req_tag        (req1_tag),
        .req_addr       (req1_addr),
        .req_wdata      (req1_wdata),
        .req_be         (req1_be),
        .rsp_valid      (rsp1_valid),
        .rsp_ready      (rsp1_ready),
        .rsp_tag        (rsp1_tag),
        .rsp_mask       (rsp1_mask),
        .rsp_last       (rsp1_last),
        .rsp_data       (rsp1_data),
        .bst_want       (bst_want[1]),
        .bst_want_write (bst_want_write[1]),
        .bst_grant      (bst_grant[1]),
        .bst_valid      (bst_valid[1]),
        .bst_write      (bst_write[1]),
        .bst_addr       (bst_addr[51:26]),
        .bst_data       (bst_data[1023:512]),
        .bst_mask       (bst_mask[127:64]),
        .ret_valid      (ret_valid[1]),
        .ret_data       (ret_data_west),
        .ret_credit     (ret_credit[1]),
        .evt_request    (evt_request[1]),
        .evt_beat       (evt_beat[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    amc_slice u_slice2 (
        .clk            (clk),
        .rst_n          (slice_reset_n),
        .req_valid      (req2_valid),
        .req_ready      (req2_ready),
        .req_write      (req2_write),
        .req_mask       (req2_mask),
        .req_tag        (req2_tag),
        .req_addr       (req2_addr),
        .req_wdata      (req2_wdata),
        .req_be         (req2_be),
        .rsp_valid      (rsp2_valid),
        .rsp_ready      (rsp2_ready),
        .rsp_tag        (rsp2_tag),
        .rsp_mask       (rsp2_mask),
        .rsp_last       (rsp2_last),
        .rsp_data       (rsp2_data),
        .bst_want       (bst_want[2]),
        .bst_want_write (bst_want_write[2]),
        .bst_grant      (bst_grant[2]),
        .bst_valid      (bst_valid[2]),
        .bst_write      (bst_write[2]),
        .bst_addr       (bst_addr[77:52]),
        .bst_data       (bst_data[1535:1024]),
        .bst_mask       (bst_mask[191:128]),
        .ret_valid      (ret_valid[2]),
        .ret_data       (ret_data_east),
        .ret_credit     (ret_credit[2]),
        .evt_request    (evt_request[2]),
        .evt_beat       (evt_beat[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    amc_slice u_slice3 (
        .clk            (clk),
        .rst_n          (slice_reset_n),
        .req_valid      (req3_valid),
        .req_ready      (req3_ready),
        .req_write      (req3_write),
        .req_mask       (req3_mask),
        .req_tag        (req3_tag),
        .req_addr       (req3_addr),
        .req_wdata      (req3_wdata),
        .req_be         (req3_be),
        .rsp_valid      (rsp3_valid),
        .rsp_ready      (rsp3_ready),
        .rsp_tag        (rsp3_tag),
        .rsp_mask       (rsp3_mask),
        .rsp_last       (rsp3_last),
        .rsp_data       (rsp3_data),
        .bst_want       (bst_want[3]),
        .bst_want_write (bst_want_write[3]),
        .bst_grant      (bst_grant[3]),
        .bst_valid      (bst_valid[3]),
        .bst_write      (bst_write[3]),
        .bst_addr       (bst_addr[103:78]),
        .bst_data       (bst_data[2047:1536]),
        .bst_mask       (bst_mask[255:192]),
        .ret_valid      (ret_valid[3]),
        .ret_data       (ret_data_east),
        .ret_credit     (ret_credit[3]),
        .evt_request    (evt_request[3]),
        .evt_beat       (evt_beat[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    // pair stages under the two columns
    amc_pair_stage u_pair_west (
        .clk          (clk),
        .reset        (reset_spine),
        .scan_en      (scan_en),
        .first_valid  (bst_valid[0]),
        .first_write  (bst_write[0]),
        .first_addr   (bst_addr[25:0]),
        .first_data   (bst_data[511:0]),
        .first_mask   (bst_mask[63:0]),
        .second_valid (bst_valid[1]),
        .second_write (bst_write[1]),
        .second_addr  (bst_addr[51:26]),
        .second_data  (bst_data[1023:512]),
        .second_mask  (bst_mask[127:64]),
        .burst_valid  (west_valid),
        .burst_write  (west_write),
        .burst_addr   (west_addr),
        .burst_data   (west_data),
        .burst_mask   (west_mask)
    );

    amc_pair_stage u_pair_east (
        .clk          (clk),
        .reset        (reset_spine),
        .scan_en      (scan_en),
        .first_valid  (bst_valid[2]),
        .first_write  (bst_write[2]),
        .first_addr   (bst_addr[77:52]),
        .first_data   (bst_data[1535:1024]),
        .first_mask   (bst_mask[191:128]),
        .second_valid (bst_valid[3]),
        .second_write (bst_write[3]),
        .second_addr  (bst_addr[103:78]),
        .second_data  (bst_data[2047:1536]),
        .second_mask  (bst_mask[255:192]),
        .burst_valid  (east_valid),
        .burst_write  (east_write),
        .burst_addr   (east_addr),
        .burst_data   (east_data),
        .burst_mask   (east_mask)
    );

    amc_hub u_hub (
        .clk             (clk),
        .reset           (reset_hub),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .phy_reset_n     (phy_reset_n),
        .bst_want        (bst_want),
        .bst_want_write  (bst_want_write),
        .bst_grant       (bst_grant),
        .west_valid      (west_valid),
        .west_write      (west_write),
        .west_addr       (west_addr),
        .west_data       (west_data),
        .west_mask       (west_mask),
        .east_valid      (east_valid),
        .east_write      (east_write),
        .east_addr       (east_addr),
        .east_data       (east_data),
        .east_mask       (east_mask),
        .ret_credit      (ret_credit),
        .bus_valid       (bus_valid),
        .bus_data        (bus_data),
        .share           (share),
        .evt_read_grant  (evt_read_grant),
        .evt_write_grant (evt_write_grant),
        .evt_stall       (evt_stall),
        .evt_blocked     (evt_blocked),
        .macro_rst_n     (macro_rst_n),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_write       (cmd_write),
        .cmd_addr        (cmd_addr),
        .wr_data         (wr_data),
        .wr_mask         (wr_mask),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data)
    );

    // return bus registers, one under each column
    amc_spine_register u_return_west (
        .clk       (clk),
        .reset     (reset_spine),
        .scan_en   (scan_en),
        .bus_valid (bus_valid[1:0]),
        .bus_data  (bus_data),
        .ret_valid (ret_valid[1:0]),
        .ret_data  (ret_data_west)
    );

    amc_spine_register u_return_east (
        .clk       (clk),
        .reset     (reset_spine),
        .scan_en   (scan_en),
        .bus_valid (bus_valid[3:2]),
        .bus_data  (bus_data),
        .ret_valid (ret_valid[3:2]),
        .ret_data  (ret_data_east)
    );

    hbm_mc_phy u_phy (
        .clk       (clk),
        .rst_n     (macro_rst_n),
        .cmd_valid (cmd_valid),
        .cmd_ready (cmd_ready),
        .cmd_write (cmd_write),
        .cmd_addr  (cmd_addr),
        .wr_data   (wr_data),
        .wr_mask   (wr_mask),
        .rd_valid  (rd_valid),
        .rd_data   (rd_data)
    );

    amc_ring_node u_ring (
        .ring_clk        (ring_clk),
        .ring_reset      (ring_reset),
        .clk             (clk),
        .reset           (reset_ring),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .evt_request     (evt_request),
        .evt_read_grant  (evt_read_grant),
        .evt_write_grant (evt_write_grant),
        .evt_beat        (evt_beat),
        .evt_stall       (evt_stall),
        .evt_blocked     (evt_blocked),
        .share           (share)
    );

    // top chains, tied low until stitched
    assign scan_out[19:16] = 4'd0;

endmodule
