`include "amc_config.vh"

module amc_read_reorder #(
    parameter WORDS_PER_PASS = `AMC_WORDS_PER_PASS
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         ret_valid,
    input  wire [511:0] ret_data,
    input  wire [127:0] head_select,
    input  wire [7:0]   head_lanes,
    input  wire [9:0]   head_tag,
    input  wire         head_last,
    output wire         head_pop,
    output wire         beat_valid,
    output wire [9:0]   beat_tag,
    output wire [7:0]   beat_mask,
    output wire         beat_last,
    output wire [255:0] beat_data
);

    integer word;
    genvar lane;

    reg          returned_valid;
    reg  [511:0] returned_data;
    wire         returned_clk;

    // return input registers
    always @(posedge clk) begin
        if (reset) begin
            returned_valid <= 1'b0;
        end else begin
            returned_valid <= ret_valid;
        end
    end

    amc_clock_gate u_returned_gate (
        .clk       (clk),
        .enable    (ret_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (returned_clk)
    );

    always @(posedge returned_clk) begin
        returned_data <= ret_data;
    end

    assign beat_tag = head_tag;
    assign beat_mask = head_lanes;
    assign beat_last = head_last;

    // each lane has a one-hot word select from the tracker, all zero for a
    // lane outside the mask, so a lane is an AND-OR of the burst words.
    generate
        if (WORDS_PER_PASS == 16) begin : one_pass
            for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
                reg [31:0] selected;

                always @(*) begin
                    selected = 32'd0;
                    for (word = 0; word < 16; word = word + 1) begin
                        selected = selected | ({32{head_select[16*lane+word]}} & returned_data[32*word +: 32]);
                    end
                end

                assign beat_data[32*lane +: 32] = selected;
            end

            assign beat_valid = returned_valid;
            assign head_pop = returned_valid;
        end else begin : two_passes
            // the first pass takes words 0 to 7 and the second words 8 to 15
            // of the held input register. The top sends this slice at most one
            // burst every two cycles, so the register does not change between
            // the passes.
            reg          second_pass;
            wire [255:0] pass_data;
            wire         first_clk;

            always @(posedge clk) begin
                if (reset) begin
                    second_pass <= 1'b0;
                end else begin
                    second_pass <= returned_valid;
                end
            end

            assign pass_data = second_pass ? returned_data[511:256] : returned_data[255:0];

            amc_clock_gate u_first_gate (
                .clk       (clk),
                .enable    (returned_valid),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (first_clk)
            );

            // a lane selects a word in one pass at most, so the passes are ORed
            for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
                wire [7:0]  pass_select;
                reg  [31:0] selected;
                reg  [31:0] first_word;

                assign pass_select = second_pass ? head_select[16*lane+8 +: 8] : head_select[16*lane +: 8];

                always @(*) begin
                    selected = 32'd0;
                    for (word = 0; word < 8; word = word + 1) begin
                        selected = selected | ({32{pass_select[word]}} & pass_data[32*word +: 32]);
                    end
                end

                always @(posedge first_clk) begin
                    first_word <= selected;
                end

                assign beat_data[32*lane +: 32] = selected | first_word;
            end

            assign beat_valid = second_pass;
            assign head_pop = second_pass;
        end
    endgenerate

endmodule
