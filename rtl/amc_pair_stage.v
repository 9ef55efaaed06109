module amc_pair_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         first_valid,
    input  wire         first_write,
    input  wire [25:0]  first_addr,
    input  wire [511:0] first_data,
    input  wire [63:0]  first_mask,
    input  wire         second_valid,
    input  wire         second_write,
    input  wire [25:0]  second_addr,
    input  wire [511:0] second_data,
    input  wire [63:0]  second_mask,
    output reg          burst_valid,
    output reg          burst_write,
    output reg  [25:0]  burst_addr,
    output reg  [511:0] burst_data,
    output reg  [63:0]  burst_mask
);

    // the arbiter grants one slice per cycle, so at most one valid is high
    wire arrival;
    wire burst_clk;

    assign arrival = first_valid | second_valid;

    always @(posedge clk) begin
        if (reset) begin
            burst_valid <= 1'b0;
        end else begin
            burst_valid <= arrival;
        end
    end

    amc_clock_gate u_gate (
        .clk       (clk),
        .enable    (arrival),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (burst_clk)
    );

    always @(posedge burst_clk) begin
        burst_write <= first_valid ? first_write : second_write;
        burst_addr <= first_valid ? first_addr : second_addr;
        burst_data <= first_valid ? first_data : second_data;
        burst_mask <= first_valid ? first_mask : second_mask;
    end

endmodule
