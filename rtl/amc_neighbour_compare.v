module amc_neighbour_compare (
    input  wire [7:1]   lane_valid,
    input  wire [207:0] burst,
    output wire [6:0]   split
);

    // split[i] is set where sorted lane i + 1 starts a burst of its own
    genvar i;

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_split
            assign split[i] = lane_valid[i+1] & (burst[26*(i+1) +: 26] != burst[26*i +: 26]);
        end
    endgenerate

endmodule
