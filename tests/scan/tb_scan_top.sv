`timescale 1ns/1ps

module tb_scan_top;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        done;
  int          errors;
  int          macro_checks = 0;
  int          macro_errors = 0;

  // both clocks shift at 100 MHz from their own ports, here in phase
  always #5 clk = ~clk;

  emory_amc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .req0_valid     (1'b0),
    .req0_ready     (),
    .req0_write     (1'b0),
    .req0_mask      (8'd0),
    .req0_tag       (10'd0),
    .req0_addr      (256'd0),
    .req0_wdata     (256'd0),
    .req0_be        (32'd0),
    .rsp0_valid     (),
    .rsp0_ready     (1'b0),
    .rsp0_tag       (),
    .rsp0_mask      (),
    .rsp0_last      (),
    .rsp0_data      (),
    .req1_valid     (1'b0),
    .req1_ready     (),
    .req1_write     (1'b0),
    .req1_mask      (8'd0),
    .req1_tag       (10'd0),
    .req1_addr      (256'd0),
    .req1_wdata     (256'd0),
    .req1_be        (32'd0),
    .rsp1_valid     (),
    .rsp1_ready     (1'b0),
    .rsp1_tag       (),
    .rsp1_mask      (),
    .rsp1_last      (),
    .rsp1_data      (),
    .req2_valid     (1'b0),
    .req2_ready     (),
    .req2_write     (1'b0),
    .req2_mask      (8'd0),
    .req2_tag       (10'd0),
    .req2_addr      (256'd0),
    .req2_wdata     (256'd0),
    .req2_be        (32'd0),
    .rsp2_valid     (),
    .rsp2_ready     (1'b0),
    .rsp2_tag       (),
    .rsp2_mask      (),
    .rsp2_last      (),
    .rsp2_data      (),
    .req3_valid     (1'b0),
    .req3_ready     (),
    .req3_write     (1'b0),
    .req3_mask      (8'd0),
    .req3_tag       (10'd0),
    .req3_addr      (256'd0),
    .req3_wdata     (256'd0),
    .req3_be        (32'd0),
    .rsp3_valid     (),
    .rsp3_ready     (1'b0),
    .rsp3_tag       (),
    .rsp3_mask      (),
    .rsp3_last      (),
    .rsp3_data      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(.CHAINS(20)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // the macro is held in reset with its command port idle in every shift cycle
  always @(clk) begin
    #1;
    macro_checks++;
    if (dut.u_phy.rst_n !== 1'b0 || dut.u_phy.cmd_valid !== 1'b0) begin
      macro_errors++;
      if (macro_errors <= 5)
        $error("scan: the macro sees rst_n %b and cmd_valid %b at %0.1f ns", dut.u_phy.rst_n, dut.u_phy.cmd_valid,
               $realtime);
    end
  end

  initial begin
    amc_tb_pkg::scan_pins_low = 1;
    wait (done);
    $display("scan: macro pins checked %0d times, %0d wrong", macro_checks, macro_errors);
    if (errors == 0 && macro_errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains wrong, macro pins wrong %0d times", errors, macro_errors);
    $finish;
  end

endmodule
