`timescale 1ns/1ps

module tb_scan_slice;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;
  int         errors;

  // shift at 100 MHz
  always #5 clk = ~clk;

  amc_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_write      (1'b0),
    .req_mask       (8'd0),
    .req_tag        (10'd0),
    .req_addr       (256'd0),
    .req_wdata      (256'd0),
    .req_be         (32'd0),
    .rsp_valid      (),
    .rsp_ready      (1'b0),
    .rsp_tag        (),
    .rsp_mask       (),
    .rsp_last       (),
    .rsp_data       (),
    .bst_want       (),
    .bst_want_write (),
    .bst_grant      (1'b0),
    .bst_valid      (),
    .bst_write      (),
    .bst_addr       (),
    .bst_data       (),
    .bst_mask       (),
    .ret_valid      (1'b0),
    .ret_data       (512'd0),
    .ret_credit     (),
    .evt_request    (),
    .evt_beat       (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(.CHAINS(4)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    wait (done);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains wrong", errors);
    $finish;
  end

endmodule
