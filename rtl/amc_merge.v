module amc_merge (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         head_valid,
    input  wire [7:0]   head_lane_valid,
    input  wire [6:0]   head_split,
    input  wire [207:0] head_burst,
    input  wire [23:0]  head_lane,
    input  wire [31:0]  head_words,
    output wire         head_pop,
    output wire         queue_read_enable,
    output wire [5:0]   queue_read_index,
    output wire         lane_data_load,
    output wire [31:0]  lane_words,
    output reg          merged_valid,
    output reg  [25:0]  merged_addr,
    output reg  [7:0]   merged_lanes,
    output reg          merged_last,
    input  wire         merged_release
);

    reg          current_valid;
    reg          current_fresh;
    reg  [7:0]   pending;
    reg  [5:0]   next_index;

    reg  [5:0]   current_index;
    reg          current_nonempty;
    reg  [6:0]   current_split;
    reg  [207:0] current_burst;
    reg  [23:0]  current_lane;
    reg  [31:0]  current_words;

    wire [7:1]   stop;
    wire [7:0]   reach;
    wire [7:0]   pending_next;
    wire [7:0]   selected;
    wire [7:0]   first;
    wire         done;
    wire         emit;
    wire         merged_ready;
    wire         take;
    wire         finish;
    wire         load;
    wire         fresh_next;

    wire [63:0]  lane_hit;
    wire [207:0] first_terms;
    wire [25:0]  first_burst;
    wire [7:0]   lane_set;

    wire         record_clk;
    wire         merged_clk;

    genvar i;
    genvar l;

    // burst loop
    // the pending mask is always the tail of the sorted valid lanes, so the run
    // ends at the first split behind a pending lane
    generate
        for (i = 1; i < 8; i = i + 1) begin : g_stop
            assign stop[i] = pending[i-1] & current_split[i-1];
            assign reach[i] = |stop[i:1];
        end
    endgenerate

    assign reach[0] = 1'b0;
    assign pending_next = pending & reach;
    assign selected = pending & ~reach;
    assign done = ~reach[7];

    // handshakes
    // a write with an empty lane mask is retired without a burst
    assign emit = current_valid & current_nonempty;
    assign merged_ready = ~merged_valid | merged_release;
    assign take = emit & merged_ready;
    assign finish = current_valid & (~current_nonempty | (done & merged_ready));
    assign load = head_valid & (~current_valid | finish);
    assign fresh_next = load | (current_fresh & ~take & ~finish);

    always @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            current_fresh <= 1'b0;
            pending <= 8'd0;
            next_index <= 6'd0;
        end else begin
            current_valid <= load | (current_valid & ~finish);
            current_fresh <= fresh_next;
            if (load) begin
                pending <= head_lane_valid;
            end else if (take) begin
                pending <= pending_next;
            end
            if (load) begin
                next_index <= next_index + 6'd1;
            end
        end
    end

    // current request
    amc_clock_gate u_record_gate (.clk(clk), .enable(load), .reset(reset), .scan_en(scan_en), .gated_clk(record_clk));

    always @(posedge record_clk) begin
        current_index <= next_index;
        current_nonempty <= head_lane_valid[0];
        current_split <= head_split;
        current_burst <= head_burst;
        current_lane <= head_lane;
        current_words <= head_words;
    end

    // lane data read
    // the queue memories are read in the cycle before the request's first burst
    // is taken, and read again while that burst waits
    assign head_pop = load;
    assign queue_read_enable = fresh_next;
    assign queue_read_index = load ? next_index : current_index;
    assign lane_data_load = take & current_fresh;
    assign lane_words = current_words;

    // burst address and lanes
    assign first[0] = pending[0];
    assign first[7:1] = pending[7:1] & ~pending[6:0];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_position
            assign first_terms[26*i +: 26] = {26{first[i]}} & current_burst[26*i +: 26];
            for (l = 0; l < 8; l = l + 1) begin : g_lane
                localparam [2:0] LANE = l;
                assign lane_hit[8*l + i] = selected[i] & (current_lane[3*i +: 3] == LANE);
            end
        end
        for (l = 0; l < 8; l = l + 1) begin : g_lane_set
            assign lane_set[l] = |lane_hit[8*l +: 8];
        end
    endgenerate

    assign first_burst = first_terms[0 +: 26] | first_terms[26 +: 26] | first_terms[52 +: 26] | first_terms[78 +: 26] | first_terms[104 +: 26] | first_terms[130 +: 26] | first_terms[156 +: 26] | first_terms[182 +: 26];

    // merged burst
    always @(posedge clk) begin
        if (reset) begin
            merged_valid <= 1'b0;
        end else begin
            merged_valid <= take | (merged_valid & ~merged_release);
        end
    end

    amc_clock_gate u_merged_gate (.clk(clk), .enable(take), .reset(reset), .scan_en(scan_en), .gated_clk(merged_clk));

    always @(posedge merged_clk) begin
        merged_addr <= first_burst;
        merged_lanes <= lane_set;
        merged_last <= done;
    end

endmodule
