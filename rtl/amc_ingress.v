module amc_ingress #(
    parameter CREDITS = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [7:0]   req_mask,
    input  wire [9:0]   req_tag,
    // address bits [1:0] of each lane are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [255:0] req_wdata,
    input  wire [31:0]  req_be,
    input  wire         credit_return,
    output wire         request_valid,
    output wire [7:0]   request_lane_valid,
    output wire [207:0] request_burst,
    output wire [31:0]  request_words,
    output wire         queue_write_enable,
    output wire [5:0]   queue_write_index,
    output wire [255:0] queue_write_data,
    output wire [50:0]  queue_write_control
);

    localparam COUNT_BITS = (CREDITS > 15) ? 5 : (CREDITS > 7) ? 4 : 3;
    localparam [COUNT_BITS-1:0] CREDIT_RESET = CREDITS;
    localparam [COUNT_BITS-1:0] ONE = 1;

    reg                  ready;
    reg [COUNT_BITS-1:0] credits;
    reg                  accepted;
    reg [5:0]            write_index;

    reg                  held_write;
    reg [7:0]            held_mask;
    reg [9:0]            held_tag;
    reg [239:0]          held_addr;
    reg [255:0]          held_wdata;
    reg [31:0]           held_be;

    wire                 accept;
    wire [COUNT_BITS-1:0] credits_more;
    wire [COUNT_BITS-1:0] credits_less;
    wire                 empty_read;
    wire                 request_clk;

    genvar l;

    assign accept = req_valid & ready;
    assign req_ready = ready;

    // credits
    // there is one credit for each entry of the sorted-request FIFO, and the
    // late accept and credit return only select between precomputed values
    assign credits_more = credits + ONE;
    assign credits_less = credits - ONE;

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
            credits <= CREDIT_RESET;
            accepted <= 1'b0;
            write_index <= 6'd0;
        end else begin
            if (accept & ~credit_return) begin
                credits <= credits_less;
            end else if (~accept & credit_return) begin
                credits <= credits_more;
            end
            if (accept) begin
                ready <= credit_return | (credits > ONE);
            end else begin
                ready <= credit_return | (credits != {COUNT_BITS{1'b0}});
            end
            accepted <= accept;
            if (accepted) begin
                write_index <= write_index + 6'd1;
            end
        end
    end

    // request registers
    amc_clock_gate u_request_gate (.clk(clk), .enable(accept), .reset(reset), .scan_en(scan_en), .gated_clk(request_clk));

    always @(posedge request_clk) begin
        held_write <= req_write;
        held_mask <= req_mask;
        held_tag <= req_tag;
        held_addr <= {req_addr[255:226], req_addr[223:194], req_addr[191:162], req_addr[159:130], req_addr[127:98], req_addr[95:66], req_addr[63:34], req_addr[31:2]};
        held_wdata <= req_wdata;
        held_be <= req_be;
    end

    // queue write
    assign queue_write_enable = accepted;
    assign queue_write_index = write_index;
    assign queue_write_data = held_wdata;
    assign queue_write_control = {held_tag, held_write, held_mask, held_be};

    // sort input
    // an empty read is issued to lane 0's burst address, so lane 0 enters the
    // sort as a valid lane and the empty lane mask clears its lanes later
    assign empty_read = ~held_write & (held_mask == 8'd0);
    assign request_lane_valid = {held_mask[7:1], held_mask[0] | empty_read};
    assign request_valid = accepted;

    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            assign request_burst[26*l +: 26] = held_addr[30*l + 4 +: 26];
            assign request_words[4*l +: 4] = held_addr[30*l +: 4];
        end
    endgenerate

endmodule
