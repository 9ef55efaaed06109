module amc_byte_select (
    input  wire [7:0]  hit,
    input  wire [63:0] lane_byte,
    output wire [7:0]  selected,
    output wire        enable
);

    // a tree of two-way selects in which the higher lane of each pair wins
    wire [31:0] pair_byte;
    wire [3:0]  pair_hit;
    wire [15:0] quad_byte;
    wire [1:0]  quad_hit;
    wire [7:0]  winner;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_pair
            assign pair_byte[8*k +: 8] = hit[2*k+1] ? lane_byte[16*k+8 +: 8] : lane_byte[16*k +: 8];
            assign pair_hit[k] = hit[2*k+1] | hit[2*k];
        end
        for (k = 0; k < 2; k = k + 1) begin : g_quad
            assign quad_byte[8*k +: 8] = pair_hit[2*k+1] ? pair_byte[16*k+8 +: 8] : pair_byte[16*k +: 8];
            assign quad_hit[k] = pair_hit[2*k+1] | pair_hit[2*k];
        end
    endgenerate

    assign winner = quad_hit[1] ? quad_byte[15:8] : quad_byte[7:0];
    assign enable = quad_hit[1] | quad_hit[0];
    assign selected = {8{enable}} & winner;

endmodule
