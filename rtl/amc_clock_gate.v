module amc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire scan_en,
    output wire gated_clk
);

    // the clock runs while the domain is in reset, because every register
    // behind the gate uses the synchronous reset
    wire gate_enable;

    assign gate_enable = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
