// black box, the macro's own views replace it in synthesis, layout and sign-off
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module hbm_mc_phy (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire         cmd_write,
    input  wire [25:0]  cmd_addr,
    input  wire [511:0] wr_data,
    input  wire [63:0]  wr_mask,
    output wire         rd_valid,
    output wire [511:0] rd_data
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
