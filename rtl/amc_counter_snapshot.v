module amc_counter_snapshot (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         capture,
    input  wire [575:0] count,
    output wire [575:0] held_count
);

    genvar i;

    // held snapshot, loaded on one clk edge
    // no reset and no forced clock in reset, because the ring may be copying
    // these registers when a main reset arrives
    generate
        for (i = 0; i < 18; i = i + 1) begin : g_count
            wire        held_clk;
            reg  [31:0] held;

            amc_clock_gate u_gate (
                .clk       (clk),
                .enable    (capture),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (held_clk)
            );

            always @(posedge held_clk) begin
                held <= count[32 * i +: 32];
            end

            assign held_count[32 * i +: 32] = held;
        end
    endgenerate

endmodule
