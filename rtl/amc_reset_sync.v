module amc_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset
);

    // assertion is synchronized as well as release, so every register and
    // clock-gate enable sees both edges of the reset on a timed clock edge
    reg stage1_n;
    reg stage2_n;

    always @(posedge clk) begin
        stage1_n <= reset_in_n;
        stage2_n <= stage1_n;
    end

    assign reset = ~stage2_n;

endmodule
