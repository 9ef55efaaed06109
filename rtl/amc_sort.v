module amc_sort (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [7:0]   in_lane_valid,
    input  wire [207:0] in_burst,
    input  wire [31:0]  in_words,
    output wire         out_valid,
    output wire [7:0]   out_lane_valid,
    output wire [207:0] out_burst,
    output wire [23:0]  out_lane,
    output wire [31:0]  out_words
);

    // a record is {masked, burst address, lane number}, so masked lanes sort
    // last, and the lane number takes no part in the order

    // each stage holds two levels of the network, and the comparisons of its
    // second level are made beside those of the first, between every pair of
    // records that can meet there, then chosen by the first level's swaps
    wire [29:0]  a [0:7];
    wire [29:0]  a_mid [0:7];
    wire [29:0]  a_out [0:7];
    wire [29:0]  b [0:7];
    wire [29:0]  b_mid [0:7];
    wire [29:0]  b_out [0:7];
    wire [29:0]  c [0:7];
    wire [29:0]  c_mid [0:7];
    wire [29:0]  c_out [0:7];

    wire         a01;
    wire         a23;
    wire         a45;
    wire         a67;
    wire         a02;
    wire         a03;
    wire         a12;
    wire         a13;
    wire         a46;
    wire         a47;
    wire         a56;
    wire         a57;
    wire         a_swap02;
    wire         a_swap13;
    wire         a_swap46;
    wire         a_swap57;

    wire         b12;
    wire         b56;
    wire         b04;
    wire         b37;
    wire         b15;
    wire         b16;
    wire         b25;
    wire         b26;
    wire         b_swap15;
    wire         b_swap26;

    wire         c24;
    wire         c35;
    wire         c12;
    wire         c14;
    wire         c32;
    wire         c34;
    wire         c52;
    wire         c54;
    wire         c36;
    wire         c56;
    wire         c_swap12;
    wire         c_swap34;
    wire         c_swap56;

    reg          stage1_valid;
    reg          stage2_valid;
    reg          stage3_valid;
    reg  [231:0] stage1;
    reg  [239:0] stage2;
    reg  [239:0] stage3;
    reg  [31:0]  stage1_words;
    reg  [31:0]  stage2_words;
    reg  [31:0]  stage3_words;

    wire         stage1_clk;
    wire         stage2_clk;
    wire         stage3_clk;

    genvar l;

    // lane records
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_record
            localparam [2:0] LANE = l;
            assign a[l] = {~in_lane_valid[l], in_burst[26*l +: 26], LANE};
        end
    endgenerate

    // stage 1, level 1: (0,1) (2,3) (4,5) (6,7)
    amc_key_greater u_a01 (.a(a[0][29:3]), .b(a[1][29:3]), .greater(a01));
    amc_key_greater u_a23 (.a(a[2][29:3]), .b(a[3][29:3]), .greater(a23));
    amc_key_greater u_a45 (.a(a[4][29:3]), .b(a[5][29:3]), .greater(a45));
    amc_key_greater u_a67 (.a(a[6][29:3]), .b(a[7][29:3]), .greater(a67));

    assign a_mid[0] = a01 ? a[1] : a[0];
    assign a_mid[1] = a01 ? a[0] : a[1];
    assign a_mid[2] = a23 ? a[3] : a[2];
    assign a_mid[3] = a23 ? a[2] : a[3];
    assign a_mid[4] = a45 ? a[5] : a[4];
    assign a_mid[5] = a45 ? a[4] : a[5];
    assign a_mid[6] = a67 ? a[7] : a[6];
    assign a_mid[7] = a67 ? a[6] : a[7];

    // stage 1, level 2: (0,2) (1,3) (4,6) (5,7)
    amc_key_greater u_a02 (.a(a[0][29:3]), .b(a[2][29:3]), .greater(a02));
    amc_key_greater u_a03 (.a(a[0][29:3]), .b(a[3][29:3]), .greater(a03));
    amc_key_greater u_a12 (.a(a[1][29:3]), .b(a[2][29:3]), .greater(a12));
    amc_key_greater u_a13 (.a(a[1][29:3]), .b(a[3][29:3]), .greater(a13));
    amc_key_greater u_a46 (.a(a[4][29:3]), .b(a[6][29:3]), .greater(a46));
    amc_key_greater u_a47 (.a(a[4][29:3]), .b(a[7][29:3]), .greater(a47));
    amc_key_greater u_a56 (.a(a[5][29:3]), .b(a[6][29:3]), .greater(a56));
    amc_key_greater u_a57 (.a(a[5][29:3]), .b(a[7][29:3]), .greater(a57));

    assign a_swap02 = a01 ? (a23 ? a13 : a12) : (a23 ? a03 : a02);
    assign a_swap13 = a01 ? (a23 ? a02 : a03) : (a23 ? a12 : a13);
    assign a_swap46 = a45 ? (a67 ? a57 : a56) : (a67 ? a47 : a46);
    assign a_swap57 = a45 ? (a67 ? a46 : a47) : (a67 ? a56 : a57);

    assign a_out[0] = a_swap02 ? a_mid[2] : a_mid[0];
    assign a_out[2] = a_swap02 ? a_mid[0] : a_mid[2];
    assign a_out[1] = a_swap13 ? a_mid[3] : a_mid[1];
    assign a_out[3] = a_swap13 ? a_mid[1] : a_mid[3];
    assign a_out[4] = a_swap46 ? a_mid[6] : a_mid[4];
    assign a_out[6] = a_swap46 ? a_mid[4] : a_mid[6];
    assign a_out[5] = a_swap57 ? a_mid[7] : a_mid[5];
    assign a_out[7] = a_swap57 ? a_mid[5] : a_mid[7];

    // lane bit 2 is not stored after stage 1, because positions 0 to 3 still
    // hold lanes 0 to 3 there
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_stage1
            localparam LANE_HIGH = l / 4;
            assign b[l] = {stage1[29*l + 2 +: 27], LANE_HIGH[0], stage1[29*l +: 2]};
        end
    endgenerate

    // stage 2, level 3: (1,2) (5,6)
    amc_key_greater u_b12 (.a(b[1][29:3]), .b(b[2][29:3]), .greater(b12));
    amc_key_greater u_b56 (.a(b[5][29:3]), .b(b[6][29:3]), .greater(b56));

    assign b_mid[0] = b[0];
    assign b_mid[1] = b12 ? b[2] : b[1];
    assign b_mid[2] = b12 ? b[1] : b[2];
    assign b_mid[3] = b[3];
    assign b_mid[4] = b[4];
    assign b_mid[5] = b56 ? b[6] : b[5];
    assign b_mid[6] = b56 ? b[5] : b[6];
    assign b_mid[7] = b[7];

    // stage 2, level 4: (0,4) (1,5) (2,6) (3,7)
    amc_key_greater u_b04 (.a(b[0][29:3]), .b(b[4][29:3]), .greater(b04));
    amc_key_greater u_b37 (.a(b[3][29:3]), .b(b[7][29:3]), .greater(b37));
    amc_key_greater u_b15 (.a(b[1][29:3]), .b(b[5][29:3]), .greater(b15));
    amc_key_greater u_b16 (.a(b[1][29:3]), .b(b[6][29:3]), .greater(b16));
    amc_key_greater u_b25 (.a(b[2][29:3]), .b(b[5][29:3]), .greater(b25));
    amc_key_greater u_b26 (.a(b[2][29:3]), .b(b[6][29:3]), .greater(b26));

    assign b_swap15 = b12 ? (b56 ? b26 : b25) : (b56 ? b16 : b15);
    assign b_swap26 = b12 ? (b56 ? b15 : b16) : (b56 ? b25 : b26);

    assign b_out[0] = b04 ? b_mid[4] : b_mid[0];
    assign b_out[4] = b04 ? b_mid[0] : b_mid[4];
    assign b_out[1] = b_swap15 ? b_mid[5] : b_mid[1];
    assign b_out[5] = b_swap15 ? b_mid[1] : b_mid[5];
    assign b_out[2] = b_swap26 ? b_mid[6] : b_mid[2];
    assign b_out[6] = b_swap26 ? b_mid[2] : b_mid[6];
    assign b_out[3] = b37 ? b_mid[7] : b_mid[3];
    assign b_out[7] = b37 ? b_mid[3] : b_mid[7];

    generate
        for (l = 0; l < 8; l = l + 1) begin : g_stage2
            assign c[l] = stage2[30*l +: 30];
        end
    endgenerate

    // stage 3, level 5: (2,4) (3,5)
    amc_key_greater u_c24 (.a(c[2][29:3]), .b(c[4][29:3]), .greater(c24));
    amc_key_greater u_c35 (.a(c[3][29:3]), .b(c[5][29:3]), .greater(c35));

    assign c_mid[0] = c[0];
    assign c_mid[1] = c[1];
    assign c_mid[2] = c24 ? c[4] : c[2];
    assign c_mid[4] = c24 ? c[2] : c[4];
    assign c_mid[3] = c35 ? c[5] : c[3];
    assign c_mid[5] = c35 ? c[3] : c[5];
    assign c_mid[6] = c[6];
    assign c_mid[7] = c[7];

    // stage 3, level 6: (1,2) (3,4) (5,6)
    amc_key_greater u_c12 (.a(c[1][29:3]), .b(c[2][29:3]), .greater(c12));
    amc_key_greater u_c14 (.a(c[1][29:3]), .b(c[4][29:3]), .greater(c14));
    amc_key_greater u_c32 (.a(c[3][29:3]), .b(c[2][29:3]), .greater(c32));
    amc_key_greater u_c34 (.a(c[3][29:3]), .b(c[4][29:3]), .greater(c34));
    amc_key_greater u_c52 (.a(c[5][29:3]), .b(c[2][29:3]), .greater(c52));
    amc_key_greater u_c54 (.a(c[5][29:3]), .b(c[4][29:3]), .greater(c54));
    amc_key_greater u_c36 (.a(c[3][29:3]), .b(c[6][29:3]), .greater(c36));
    amc_key_greater u_c56 (.a(c[5][29:3]), .b(c[6][29:3]), .greater(c56));

    assign c_swap12 = c24 ? c14 : c12;
    assign c_swap34 = c35 ? (c24 ? c52 : c54) : (c24 ? c32 : c34);
    assign c_swap56 = c35 ? c36 : c56;

    assign c_out[0] = c_mid[0];
    assign c_out[1] = c_swap12 ? c_mid[2] : c_mid[1];
    assign c_out[2] = c_swap12 ? c_mid[1] : c_mid[2];
    assign c_out[3] = c_swap34 ? c_mid[4] : c_mid[3];
    assign c_out[4] = c_swap34 ? c_mid[3] : c_mid[4];
    assign c_out[5] = c_swap56 ? c_mid[6] : c_mid[5];
    assign c_out[6] = c_swap56 ? c_mid[5] : c_mid[6];
    assign c_out[7] = c_mid[7];

    // stage valids
    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    // stage registers
    amc_clock_gate u_stage1_gate (.clk(clk), .enable(in_valid), .reset(reset), .scan_en(scan_en), .gated_clk(stage1_clk));
    amc_clock_gate u_stage2_gate (.clk(clk), .enable(stage1_valid), .reset(reset), .scan_en(scan_en), .gated_clk(stage2_clk));
    amc_clock_gate u_stage3_gate (.clk(clk), .enable(stage2_valid), .reset(reset), .scan_en(scan_en), .gated_clk(stage3_clk));

    // the words stay in lane order beside the network, which is the order that
    // the write reorder network and the read tracker want
    always @(posedge stage1_clk) begin
        stage1 <= {a_out[7][29:3], a_out[7][1:0], a_out[6][29:3], a_out[6][1:0], a_out[5][29:3], a_out[5][1:0], a_out[4][29:3], a_out[4][1:0], a_out[3][29:3], a_out[3][1:0], a_out[2][29:3], a_out[2][1:0], a_out[1][29:3], a_out[1][1:0], a_out[0][29:3], a_out[0][1:0]};
        stage1_words <= in_words;
    end

    always @(posedge stage2_clk) begin
        stage2 <= {b_out[7], b_out[6], b_out[5], b_out[4], b_out[3], b_out[2], b_out[1], b_out[0]};
        stage2_words <= stage1_words;
    end

    always @(posedge stage3_clk) begin
        stage3 <= {c_out[7], c_out[6], c_out[5], c_out[4], c_out[3], c_out[2], c_out[1], c_out[0]};
        stage3_words <= stage2_words;
    end

    // sorted outputs
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_output
            assign out_lane_valid[l] = ~stage3[30*l + 29];
            assign out_burst[26*l +: 26] = stage3[30*l + 3 +: 26];
            assign out_lane[3*l +: 3] = stage3[30*l +: 3];
        end
    endgenerate

    assign out_valid = stage3_valid;
    assign out_words = stage3_words;

endmodule
