module amc_coalescer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [7:0]   req_mask,
    input  wire [9:0]   req_tag,
    input  wire [255:0] req_addr,
    input  wire [255:0] req_wdata,
    input  wire [31:0]  req_be,
    output wire         burst_valid,
    input  wire         burst_ready,
    output wire         burst_write,
    output wire [25:0]  burst_addr,
    output wire [511:0] burst_data,
    output wire [63:0]  burst_mask,
    output wire [7:0]   burst_lanes,
    output wire [31:0]  burst_words,
    output wire [9:0]   burst_tag,
    output wire         burst_last,
    output wire         evt_request
);

    // a credit comes back six cycles after its request was accepted (request
    // register, three sort stages, FIFO, merge), so six entries and six
    // credits keep one request per cycle
    localparam DEPTH = 6;
    localparam RECORD = 279;

    wire         request_valid;
    wire [7:0]   request_lane_valid;
    wire [207:0] request_burst;
    wire [31:0]  request_words;

    wire         queue_write_enable;
    wire [5:0]   queue_write_index;
    wire [255:0] queue_write_data;
    wire [50:0]  queue_write_control;
    wire         queue_read_enable;
    wire [5:0]   queue_read_index;
    wire [255:0] queue_read_data;
    wire [50:0]  queue_read_control;

    wire         sorted_valid;
    wire [7:0]   sorted_lane_valid;
    wire [207:0] sorted_burst;
    wire [23:0]  sorted_lane;
    wire [31:0]  sorted_words;
    wire [6:0]   sorted_split;

    wire [RECORD-1:0] fifo_write_data;
    wire [RECORD-1:0] head;
    wire         head_valid;
    wire         head_pop;

    wire         lane_data_load;
    wire [31:0]  lane_words;
    wire         merged_valid;
    wire [25:0]  merged_addr;
    wire [7:0]   merged_lanes;
    wire         merged_last;
    wire         merged_release;

    // ingress
    amc_ingress #(.CREDITS(DEPTH)) u_ingress (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .req_valid           (req_valid),
        .req_ready           (req_ready),
        .req_write           (req_write),
        .req_mask            (req_mask),
        .req_tag             (req_tag),
        .req_addr            (req_addr),
        .req_wdata           (req_wdata),
        .req_be              (req_be),
        .credit_return       (head_pop),
        .request_valid       (request_valid),
        .request_lane_valid  (request_lane_valid),
        .request_burst       (request_burst),
        .request_words       (request_words),
        .queue_write_enable  (queue_write_enable),
        .queue_write_index   (queue_write_index),
        .queue_write_data    (queue_write_data),
        .queue_write_control (queue_write_control)
    );

    assign evt_request = request_valid;

    // queue memories
    amc_request_queue u_queue (
        .clk           (clk),
        .write_enable  (queue_write_enable),
        .write_index   (queue_write_index),
        .write_data    (queue_write_data),
        .write_control (queue_write_control),
        .read_enable   (queue_read_enable),
        .read_index    (queue_read_index),
        .read_data     (queue_read_data),
        .read_control  (queue_read_control)
    );

    // sort
    amc_sort u_sort (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .in_valid       (request_valid),
        .in_lane_valid  (request_lane_valid),
        .in_burst       (request_burst),
        .in_words       (request_words),
        .out_valid      (sorted_valid),
        .out_lane_valid (sorted_lane_valid),
        .out_burst      (sorted_burst),
        .out_lane       (sorted_lane),
        .out_words      (sorted_words)
    );

    amc_neighbour_compare u_compare (
        .lane_valid (sorted_lane_valid[7:1]),
        .burst      (sorted_burst),
        .split      (sorted_split)
    );

    // sorted-request FIFO
    assign fifo_write_data = {sorted_words, sorted_lane, sorted_burst, sorted_split, sorted_lane_valid};

    amc_sorted_fifo #(.WIDTH(RECORD), .DEPTH(DEPTH)) u_fifo (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .write_valid (sorted_valid),
        .write_data  (fifo_write_data),
        .read_valid  (head_valid),
        .read_data   (head),
        .read_pop    (head_pop)
    );

    // merge
    amc_merge u_merge (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .head_valid        (head_valid),
        .head_lane_valid   (head[7:0]),
        .head_split        (head[14:8]),
        .head_burst        (head[222:15]),
        .head_lane         (head[246:223]),
        .head_words        (head[278:247]),
        .head_pop          (head_pop),
        .queue_read_enable (queue_read_enable),
        .queue_read_index  (queue_read_index),
        .lane_data_load    (lane_data_load),
        .lane_words        (lane_words),
        .merged_valid      (merged_valid),
        .merged_addr       (merged_addr),
        .merged_lanes      (merged_lanes),
        .merged_last       (merged_last),
        .merged_release    (merged_release)
    );

    // write reorder and burst register
    amc_write_reorder u_reorder (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .merged_valid       (merged_valid),
        .merged_addr        (merged_addr),
        .merged_lanes       (merged_lanes),
        .merged_last        (merged_last),
        .merged_release     (merged_release),
        .lane_data_load     (lane_data_load),
        .lane_words         (lane_words),
        .queue_read_data    (queue_read_data),
        .queue_read_control (queue_read_control),
        .burst_valid        (burst_valid),
        .burst_ready        (burst_ready),
        .burst_write        (burst_write),
        .burst_addr         (burst_addr),
        .burst_data         (burst_data),
        .burst_mask         (burst_mask),
        .burst_lanes        (burst_lanes),
        .burst_words        (burst_words),
        .burst_tag          (burst_tag),
        .burst_last         (burst_last)
    );

endmodule
