module amc_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [7:0]   req_mask,
    input  wire [9:0]   req_tag,
    input  wire [255:0] req_addr,
    input  wire [255:0] req_wdata,
    input  wire [31:0]  req_be,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [9:0]   rsp_tag,
    output wire [7:0]   rsp_mask,
    output wire         rsp_last,
    output wire [255:0] rsp_data,
    output wire         bst_want,
    output wire         bst_want_write,
    input  wire         bst_grant,
    output wire         bst_valid,
    output wire         bst_write,
    output wire [25:0]  bst_addr,
    output wire [511:0] bst_data,
    output wire [63:0]  bst_mask,
    input  wire         ret_valid,
    input  wire [511:0] ret_data,
    output wire         ret_credit,
    output wire         evt_request,
    output wire         evt_beat,
    input  wire         scan_en,
    // scan inputs are read once the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    reg          reset;
    wire         burst_valid;
    wire         burst_ready;
    wire         burst_write;
    wire [25:0]  burst_addr;
    wire [511:0] burst_data;
    wire [63:0]  burst_mask;
    wire [7:0]   burst_lanes;
    wire [31:0]  burst_words;
    wire [9:0]   burst_tag;
    wire         burst_last;
    wire         launch_read;
    wire [31:0]  launch_words;
    wire [7:0]   launch_lanes;
    wire [9:0]   launch_tag;
    wire         launch_last;
    wire         head_pop;
    wire [127:0] head_select;
    wire [7:0]   head_lanes;
    wire [9:0]   head_tag;
    wire         head_last;
    wire         beat_valid;
    wire [9:0]   beat_tag;
    wire [7:0]   beat_mask;
    wire         beat_last;
    wire [255:0] beat_data;
    wire         beat_returned;

    // reset pin register
    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    amc_coalescer u_coalescer (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_write   (req_write),
        .req_mask    (req_mask),
        .req_tag     (req_tag),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_be      (req_be),
        .burst_valid (burst_valid),
        .burst_ready (burst_ready),
        .burst_write (burst_write),
        .burst_addr  (burst_addr),
        .burst_data  (burst_data),
        .burst_mask  (burst_mask),
        .burst_lanes (burst_lanes),
        .burst_words (burst_words),
        .burst_tag   (burst_tag),
        .burst_last  (burst_last),
        .evt_request (evt_request)
    );

    amc_burst_queue u_burst_queue (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .burst_valid    (burst_valid),
        .burst_ready    (burst_ready),
        .burst_write    (burst_write),
        .burst_addr     (burst_addr),
        .burst_data     (burst_data),
        .burst_mask     (burst_mask),
        .burst_lanes    (burst_lanes),
        .burst_words    (burst_words),
        .burst_tag      (burst_tag),
        .burst_last     (burst_last),
        .bst_want       (bst_want),
        .bst_want_write (bst_want_write),
        .bst_grant      (bst_grant),
        .bst_valid      (bst_valid),
        .bst_write      (bst_write),
        .bst_addr       (bst_addr),
        .bst_data       (bst_data),
        .bst_mask       (bst_mask),
        .launch_read    (launch_read),
        .launch_words   (launch_words),
        .launch_lanes   (launch_lanes),
        .launch_tag     (launch_tag),
        .launch_last    (launch_last)
    );

    amc_read_tracker u_read_tracker (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .launch_read  (launch_read),
        .launch_words (launch_words),
        .launch_lanes (launch_lanes),
        .launch_tag   (launch_tag),
        .launch_last  (launch_last),
        .head_pop     (head_pop),
        .head_select  (head_select),
        .head_lanes   (head_lanes),
        .head_tag     (head_tag),
        .head_last    (head_last)
    );

    amc_read_reorder u_read_reorder (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .ret_valid   (ret_valid),
        .ret_data    (ret_data),
        .head_select (head_select),
        .head_lanes  (head_lanes),
        .head_tag    (head_tag),
        .head_last   (head_last),
        .head_pop    (head_pop),
        .beat_valid  (beat_valid),
        .beat_tag    (beat_tag),
        .beat_mask   (beat_mask),
        .beat_last   (beat_last),
        .beat_data   (beat_data)
    );

    amc_return_fifo u_return_fifo (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_tag      (beat_tag),
        .beat_mask     (beat_mask),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .rsp_valid     (rsp_valid),
        .rsp_ready     (rsp_ready),
        .rsp_tag       (rsp_tag),
        .rsp_mask      (rsp_mask),
        .rsp_last      (rsp_last),
        .rsp_data      (rsp_data),
        .beat_returned (beat_returned)
    );

    // events
    assign ret_credit = beat_returned;
    assign evt_beat = beat_returned;

    assign scan_out = 4'd0;

endmodule
