module amc_spine_register (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [1:0]   bus_valid,
    input  wire [511:0] bus_data,
    output reg  [1:0]   ret_valid,
    output reg  [511:0] ret_data
);

    wire beat;
    wire data_clk;

    assign beat = |bus_valid;

    always @(posedge clk) begin
        if (reset) begin
            ret_valid <= 2'd0;
        end else begin
            ret_valid <= bus_valid;
        end
    end

    amc_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        ret_data <= bus_data;
    end

endmodule
