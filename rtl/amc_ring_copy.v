module amc_ring_copy (
    input  wire         ring_clk,
    input  wire         scan_en,
    input  wire         config_write,
    input  wire [1:0]   config_write_index,
    input  wire [6:0]   config_write_value,
    input  wire         config_load,
    input  wire [27:0]  held_share,
    input  wire         snapshot_load,
    input  wire [575:0] held_count,
    output wire [27:0]  share_copy,
    output wire [575:0] count_copy
);

    genvar n;
    genvar i;

    // configuration copy
    // it has no reset, because it is read only while marked valid
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_share
            wire       share_write;
            reg  [6:0] share;

            assign share_write = config_write & (config_write_index == n);

            always @(posedge ring_clk) begin
                if (config_load) begin
                    share <= held_share[7 * n +: 7];
                end else if (share_write) begin
                    share <= config_write_value;
                end
            end

            assign share_copy[7 * n +: 7] = share;
        end
    endgenerate

    // snapshot copy
    // the gates are not forced open by the ring reset, because these registers
    // have no reset and must only ever load held data behind the acknowledge
    generate
        for (i = 0; i < 18; i = i + 1) begin : g_count
            wire        copy_clk;
            reg  [31:0] copy;

            amc_clock_gate u_gate (
                .clk       (ring_clk),
                .enable    (snapshot_load),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (copy_clk)
            );

            always @(posedge copy_clk) begin
                copy <= held_count[32 * i +: 32];
            end

            assign count_copy[32 * i +: 32] = copy;
        end
    endgenerate

endmodule
