module amc_burst_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         burst_valid,
    output reg          burst_ready,
    input  wire         burst_write,
    input  wire [25:0]  burst_addr,
    input  wire [511:0] burst_data,
    input  wire [63:0]  burst_mask,
    input  wire [7:0]   burst_lanes,
    input  wire [31:0]  burst_words,
    input  wire [9:0]   burst_tag,
    input  wire         burst_last,
    output reg          bst_want,
    output reg          bst_want_write,
    input  wire         bst_grant,
    output reg          bst_valid,
    output reg          bst_write,
    output reg  [25:0]  bst_addr,
    output reg  [511:0] bst_data,
    output reg  [63:0]  bst_mask,
    output wire         launch_read,
    output reg  [31:0]  launch_words,
    output reg  [7:0]   launch_lanes,
    output reg  [9:0]   launch_tag,
    output reg          launch_last
);

    // a burst is counted from the edge that queues it to the edge that
    // launches it, four cycles when the grant comes back two cycles after
    // bst_want. burst_ready is registered from the count before the launch of
    // the same cycle is known, so a fifth entry keeps one burst per cycle.
    localparam DEPTH = 5;
    localparam PAYLOAD = 576;
    localparam WIDTH = 603;

    integer index;
    genvar entry_index;

    wire                   push;
    wire [PAYLOAD-1:0]     payload;
    wire [WIDTH-1:0]       incoming;
    wire [DEPTH*WIDTH-1:0] stored;
    wire [DEPTH-1:0]       head_write;
    reg                    selected_write;
    reg  [25:0]            selected_addr;
    reg  [PAYLOAD-1:0]     selected_payload;
    reg  [50:0]            selected_read;
    reg  [2:0]             count_next;
    reg  [2:0]             count;
    reg  [DEPTH-1:0]       tail;
    reg  [DEPTH-1:0]       head;
    reg                    granted;
    wire                   launch_clk;

    assign push = burst_valid & burst_ready;

    // a read carries no data, so its tracker fields are kept in the low
    // payload bits, and the payload is passed on for writes alone.
    assign payload[PAYLOAD-1:51] = {burst_mask, burst_data[511:51]};
    assign payload[50:0] = burst_write ? burst_data[50:0] : {burst_last, burst_tag, burst_lanes, burst_words};
    assign incoming = {payload, burst_addr, burst_write};

    // grant pin register
    always @(posedge clk) begin
        if (reset) begin
            granted <= 1'b0;
        end else begin
            granted <= bst_grant;
        end
    end

    // occupancy and ready
    always @(*) begin
        count_next = count;
        if (push & ~granted) begin
            count_next = count + 3'd1;
        end
        if (granted & ~push) begin
            count_next = count - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            burst_ready <= 1'b0;
        end else begin
            count <= count_next;
            burst_ready <= (count_next < DEPTH);
        end
    end

    // entry pointers
    always @(posedge clk) begin
        if (reset) begin
            tail <= {{(DEPTH - 1){1'b0}}, 1'b1};
            head <= {{(DEPTH - 1){1'b0}}, 1'b1};
        end else begin
            if (push) begin
                tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
            end
            if (granted) begin
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            end
        end
    end

    // report each queued burst
    always @(posedge clk) begin
        if (reset) begin
            bst_want <= 1'b0;
            bst_want_write <= 1'b0;
        end else begin
            bst_want <= push;
            bst_want_write <= push & burst_write;
        end
    end

    // queue entries
    generate
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : entries
            wire            entry_clk;
            reg [WIDTH-1:0] entry;

            amc_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & tail[entry_index]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= incoming;
            end

            assign stored[entry_index*WIDTH +: WIDTH] = entry;
            assign head_write[entry_index] = head[entry_index] & entry[0];
        end
    endgenerate

    // oldest entry
    always @(*) begin
        selected_write = 1'b0;
        selected_addr = 26'd0;
        selected_payload = {PAYLOAD{1'b0}};
        selected_read = 51'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            selected_write = selected_write | head_write[index];
            selected_addr = selected_addr | ({26{head[index]}} & stored[index*WIDTH+1 +: 26]);
            selected_payload = selected_payload | ({PAYLOAD{head_write[index]}} & stored[index*WIDTH+27 +: PAYLOAD]);
            selected_read = selected_read | ({51{head[index]}} & stored[index*WIDTH+27 +: 51]);
        end
    end

    // launch registers
    always @(posedge clk) begin
        if (reset) begin
            bst_valid <= 1'b0;
        end else begin
            bst_valid <= granted;
        end
    end

    amc_clock_gate u_launch_gate (
        .clk       (clk),
        .enable    (granted),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    always @(posedge launch_clk) begin
        if (reset) begin
            bst_write <= 1'b0;
        end else begin
            bst_write <= selected_write;
        end
    end

    always @(posedge launch_clk) begin
        bst_addr <= selected_addr;
        bst_data <= selected_payload[511:0];
        bst_mask <= selected_payload[575:512];
        {launch_last, launch_tag, launch_lanes, launch_words} <= selected_read;
    end

    // tracker entry of a launched read
    assign launch_read = bst_valid & ~bst_write;

endmodule
