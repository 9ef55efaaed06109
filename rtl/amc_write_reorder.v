`include "amc_config.vh"

module amc_write_reorder (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         merged_valid,
    input  wire [25:0]  merged_addr,
    input  wire [7:0]   merged_lanes,
    input  wire         merged_last,
    output wire         merged_release,
    input  wire         lane_data_load,
    input  wire [31:0]  lane_words,
    input  wire [255:0] queue_read_data,
    input  wire [50:0]  queue_read_control,
    output reg          burst_valid,
    input  wire         burst_ready,
    output reg          burst_write,
    output reg  [25:0]  burst_addr,
    output wire [511:0] burst_data,
    output wire [63:0]  burst_mask,
    output reg  [7:0]   burst_lanes,
    output reg  [31:0]  burst_words,
    output reg  [9:0]   burst_tag,
    output reg          burst_last
);

    localparam WORDS = `AMC_WORDS_PER_PASS;
    localparam PASSES = 16 / WORDS;
    localparam PASS_BITS = (PASSES > 8) ? 4 : (PASSES > 4) ? 3 : (PASSES > 2) ? 2 : 1;
    localparam WORD_SHIFT = (WORDS > 8) ? 4 : (WORDS > 4) ? 3 : (WORDS > 2) ? 2 : (WORDS > 1) ? 1 : 0;
    localparam integer FINAL = PASSES - 1;
    localparam [3:0] LAST_PASS = FINAL[3:0];

    // lane data held for every burst of the request
    reg  [255:0]      held_data;
    reg  [31:0]       held_enables;
    reg  [7:0]        held_mask;
    reg               held_write;
    reg  [9:0]        held_tag;
    reg  [31:0]       held_words;

    wire              held_clk;
    wire [3:0]        pass;
    wire [3:0]        pass_base;
    wire              last_pass;
    wire              output_free;
    wire              step;
    wire              complete;
    wire [7:0]        writing;
    wire [8*WORDS-1:0] word_match;
    wire [32*WORDS-1:0] pass_data;
    wire [4*WORDS-1:0] pass_mask;
    wire [PASSES-1:0] slice_load;
    wire [PASSES-1:0] slice_clk;

    genvar l;
    genvar j;
    genvar b;
    genvar p;

    amc_clock_gate u_held_gate (.clk(clk), .enable(lane_data_load), .reset(reset), .scan_en(scan_en), .gated_clk(held_clk));

    always @(posedge held_clk) begin
        held_data <= queue_read_data;
        held_enables <= queue_read_control[31:0];
        held_mask <= queue_read_control[39:32];
        held_write <= queue_read_control[40];
        held_tag <= queue_read_control[50:41];
        held_words <= lane_words;
    end

    // passes
    generate
        if (PASSES > 1) begin : g_count
            reg [PASS_BITS-1:0] count;

            always @(posedge clk) begin
                if (reset) begin
                    count <= {PASS_BITS{1'b0}};
                end else if (complete) begin
                    count <= {PASS_BITS{1'b0}};
                end else if (step) begin
                    count <= count + 1'b1;
                end
            end

            assign pass = {{(4-PASS_BITS){1'b0}}, count};
        end else begin : g_single
            assign pass = 4'd0;
        end
    endgenerate

    assign pass_base = pass << WORD_SHIFT;
    assign last_pass = pass == LAST_PASS;

    // a read takes one pass and writes zero data and mask over the whole burst
    assign output_free = ~burst_valid | burst_ready;
    assign step = merged_valid & output_free;
    assign complete = step & (~held_write | last_pass);
    assign merged_release = complete;

    // reorder network
    assign writing = {8{held_write}} & merged_lanes;

    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            for (j = 0; j < WORDS; j = j + 1) begin : g_word
                localparam [3:0] OFFSET = j;
                assign word_match[WORDS*l + j] = writing[l] & (held_words[4*l +: 4] == pass_base + OFFSET);
            end
        end
        for (j = 0; j < WORDS; j = j + 1) begin : g_word
            for (b = 0; b < 4; b = b + 1) begin : g_byte
                wire [7:0]  hit;
                wire [63:0] lane_byte;

                for (l = 0; l < 8; l = l + 1) begin : g_lane
                    assign hit[l] = word_match[WORDS*l + j] & held_enables[4*l + b];
                    assign lane_byte[8*l +: 8] = held_data[32*l + 8*b +: 8];
                end

                amc_byte_select u_select (.hit(hit), .lane_byte(lane_byte), .selected(pass_data[32*j + 8*b +: 8]), .enable(pass_mask[4*j + b]));
            end
        end
    endgenerate

    // burst register
    always @(posedge clk) begin
        if (reset) begin
            burst_valid <= 1'b0;
        end else begin
            burst_valid <= complete | (burst_valid & ~burst_ready);
        end
    end

    generate
        for (p = 0; p < PASSES; p = p + 1) begin : g_slice
            localparam [3:0] PASS = p;

            reg [32*WORDS-1:0] data;
            reg [4*WORDS-1:0]  mask;

            assign slice_load[p] = step & (~held_write | pass == PASS);

            amc_clock_gate u_gate (.clk(clk), .enable(slice_load[p]), .reset(reset), .scan_en(scan_en), .gated_clk(slice_clk[p]));

            always @(posedge slice_clk[p]) begin
                data <= pass_data;
                mask <= pass_mask;
            end

            assign burst_data[32*WORDS*p +: 32*WORDS] = data;
            assign burst_mask[4*WORDS*p +: 4*WORDS] = mask;
        end
    endgenerate

    // the last slice is loaded exactly when the burst completes
    always @(posedge slice_clk[PASSES-1]) begin
        burst_write <= held_write;
        burst_addr <= merged_addr;
        burst_lanes <= merged_lanes & held_mask;
        burst_words <= held_words;
        burst_tag <= held_tag;
        burst_last <= merged_last;
    end

endmodule
