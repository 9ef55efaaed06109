`timescale 1ns/1ps

module tb_fourstate;

  localparam int PORTS = 4;
  localparam int MAIN_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 400;
  localparam int REQUESTS = 6;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  logic         req_valid [PORTS];
  logic         req_ready [PORTS];
  logic         req_write [PORTS];
  logic [7:0]   req_mask  [PORTS];
  logic [9:0]   req_tag   [PORTS];
  logic [255:0] req_addr  [PORTS];
  logic [255:0] req_wdata [PORTS];
  logic [31:0]  req_be    [PORTS];
  logic         rsp_valid [PORTS];
  logic         rsp_ready [PORTS];
  logic [9:0]   rsp_tag   [PORTS];
  logic [7:0]   rsp_mask  [PORTS];
  logic         rsp_last  [PORTS];
  logic [255:0] rsp_data  [PORTS];
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [19:0]  scan_out;

  emory_amc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_write     (req_write[0]),
    .req0_mask      (req_mask[0]),
    .req0_tag       (req_tag[0]),
    .req0_addr      (req_addr[0]),
    .req0_wdata     (req_wdata[0]),
    .req0_be        (req_be[0]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_ready     (rsp_ready[0]),
    .rsp0_tag       (rsp_tag[0]),
    .rsp0_mask      (rsp_mask[0]),
    .rsp0_last      (rsp_last[0]),
    .rsp0_data      (rsp_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_write     (req_write[1]),
    .req1_mask      (req_mask[1]),
    .req1_tag       (req_tag[1]),
    .req1_addr      (req_addr[1]),
    .req1_wdata     (req_wdata[1]),
    .req1_be        (req_be[1]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_ready     (rsp_ready[1]),
    .rsp1_tag       (rsp_tag[1]),
    .rsp1_mask      (rsp_mask[1]),
    .rsp1_last      (rsp_last[1]),
    .rsp1_data      (rsp_data[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_write     (req_write[2]),
    .req2_mask      (req_mask[2]),
    .req2_tag       (req_tag[2]),
    .req2_addr      (req_addr[2]),
    .req2_wdata     (req_wdata[2]),
    .req2_be        (req_be[2]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_ready     (rsp_ready[2]),
    .rsp2_tag       (rsp_tag[2]),
    .rsp2_mask      (rsp_mask[2]),
    .rsp2_last      (rsp_last[2]),
    .rsp2_data      (rsp_data[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_write     (req_write[3]),
    .req3_mask      (req_mask[3]),
    .req3_tag       (req_tag[3]),
    .req3_addr      (req_addr[3]),
    .req3_wdata     (req_wdata[3]),
    .req3_be        (req_be[3]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_ready     (rsp_ready[3]),
    .rsp3_tag       (rsp_tag[3]),
    .rsp3_mask      (rsp_mask[3]),
    .rsp3_last      (rsp_last[3]),
    .rsp3_data      (rsp_data[3]),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // edges counted from the first that samples each reset low
  int clk_edges = 0;
  int ring_edges = 0;
  int checks = 0;
  int unknowns = 0;
  int unknown_at_start = 0;
  int beats [PORTS];

  always @(posedge clk)
    clk_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  function automatic void unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 20)
      $error("%s is %b at %0.1f ns, clk edge %0d", name, value, $realtime, clk_edges);
  endfunction

  // control outputs, between edges once each domain's reset has acted
  always @(negedge clk) begin
    // the start is all X, so a register output is unknown until the reset acts
    if (clk_edges < 4)
      for (int p = 0; p < PORTS; p++)
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]))
          unknown_at_start++;
    if (clk_edges >= 4) begin
      checks++;
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(req_ready[p]))
          unknown($sformatf("req%0d_ready", p), req_ready[p]);
        if ($isunknown(rsp_valid[p]))
          unknown($sformatf("rsp%0d_valid", p), rsp_valid[p]);
        if ($isunknown(rsp_last[p]))
          unknown($sformatf("rsp%0d_last", p), rsp_last[p]);
      end
      if ($isunknown(dut.u_phy.rst_n))
        unknown("the macro's rst_n", dut.u_phy.rst_n);
      if ($isunknown(dut.u_phy.cmd_valid))
        unknown("the macro's cmd_valid", dut.u_phy.cmd_valid);
    end
  end

  always @(negedge ring_clk)
    if (ring_edges >= 3 && $isunknown(ring_out_valid))
      unknown("ring_out_valid", ring_out_valid);

  // a write and a read of one burst on each port, offered while ready is high
  int sent [PORTS];

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = rst_n && req_ready[p] === 1'b1 && sent[p] < REQUESTS;
      req_write[p] = sent[p] % 2 == 0;
      req_mask[p] = 8'hFF;
      req_tag[p] = 10'(16 * p + sent[p]);
      for (int l = 0; l < 8; l++) begin
        req_addr[p][32 * l +: 32] = 32'(((p * 16 + sent[p] / 2) << 6) | (2 * l) << 2);
        req_wdata[p][32 * l +: 32] = 32'(p * 1000 + sent[p] * 10 + l);
      end
      req_be[p] = '1;
      rsp_ready[p] = 1'b1;
    end

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] && req_ready[p] === 1'b1)
        sent[p]++;
      if (rsp_valid[p] === 1'b1 && rsp_ready[p])
        beats[p]++;
    end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = 0;
      beats[p] = 0;
      req_valid[p] = 1'b0;
      req_write[p] = 1'b0;
      req_mask[p] = '0;
      req_tag[p] = '0;
      req_addr[p] = '0;
      req_wdata[p] = '0;
      req_be[p] = '0;
      rsp_ready[p] = 1'b1;
    end

    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;

    wait (clk_edges >= MAIN_RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
    amc_tb_pkg::checks_on = 1;

    repeat (RUN_CYCLES) @(posedge clk);
    #0.3;
    begin
      int missing;
      missing = 0;
      for (int p = 0; p < PORTS; p++)
        if (sent[p] != REQUESTS || beats[p] != REQUESTS / 2) begin
          missing++;
          $error("port %0d took %0d of %0d requests and returned %0d of %0d beats", p, sent[p], REQUESTS, beats[p],
                 REQUESTS / 2);
        end
      if (unknown_at_start == 0)
        $error("no control output was unknown before the reset acted, so the run did not start from X");
      $display("fourstate: %0d unknown before the reset acted, %0d checks after it, %0d unknown", unknown_at_start,
               checks, unknowns);
      if (unknowns == 0 && unknown_at_start > 0 && missing == 0)
        $display("FOURSTATE PASS");
      else
        $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
