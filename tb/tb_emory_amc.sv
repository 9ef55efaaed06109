`timescale 1ns/1ps

module tb_emory_amc;

  import amc_tb_pkg::*;

  localparam int PORTS = 4;
  localparam int REQUEST_MAX = 1024;
  localparam int BURST_MAX = 1024;
  localparam int BEAT_MAX = 1024;
  localparam int WRITTEN_MAX = 2048;
  localparam int RING_TIMEOUT = 8;
  localparam int RING_LATENCY = 1;
  localparam logic [31:0] ID_VALUE = 32'h414D_4301;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_OK = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SHARE = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h08;
  localparam logic [7:0] REG_REQS = 8'h10;
  localparam logic [7:0] REG_STALLS = 8'h20;
  localparam logic [7:0] REG_BLOCKED = 8'h21;

  // clocks and resets
  real  period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns, clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // asynchronous to clk: 5 ns with an odd offset
  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // ports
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
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = 48'd0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 20'd0;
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  int     words_per_pass;
  int     errors = 0;
  longint cycle = 0;
  longint ring_edge = 0;

  int error_lines = 40;

  function automatic void fail(string what);
    errors++;
    if (errors <= error_lines)
      $display("error: %0.1f ns, cycle %0d: %s", $realtime, cycle, what);
    if (errors == error_lines)
      $display("error: further errors are counted only");

    // stop a run that is far gone, so that it does not wait for traffic that never comes
    if (errors == 1000) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // vectors
  logic [575:0] request_mem  [PORTS * REQUEST_MAX];
  logic [607:0] burst_mem  [PORTS * BURST_MAX];
  logic [287:0] beat_mem [PORTS * BEAT_MAX];
  logic [63:0]  written_mem [WRITTEN_MAX];
  int           request_count  [PORTS];
  int           burst_count  [PORTS];
  int           beat_count [PORTS];
  bit           written_pair [logic [61:0]];
  string        set_name;
  string        vector_set [PORTS];
  int           vector_source [PORTS];

  // drivers
  bit     driver_on     [PORTS];
  bit     driver_repeat [PORTS];
  bit     driver_stop   [PORTS];
  bit     driver_showing [PORTS];
  int     driver_next   [PORTS];
  int     driver_total  [PORTS];
  int     driver_gap    [PORTS];
  bit     driver_junk = 0;
  bit     driver_serial = 0;
  int     serial_port = 0;
  int     serial_wait = 0;
  int     rsp_mode   [PORTS];
  int     rsp_percent = 70;
  logic   ready_at_negedge [PORTS];

  // checkers
  bit     loose_order = 0;
  bit     burst_used   [PORTS * BURST_MAX];
  int     burst_next    [PORTS];
  int     burst_total  [PORTS];
  int     beat_next   [PORTS];
  int     beat_total [PORTS];
  bit     prev_valid [PORTS];
  bit     prev_ready [PORTS];
  logic [278:0] prev_beat [PORTS];
  int     reads_accepted [PORTS];
  int     lasts_received [PORTS];
  longint return_cycles [PORTS][$];
  longint last_latency [PORTS];
  longint last_return [PORTS];
  int     cmd_port [longint];
  int     port_sequence[$];
  int     latency_max = 0;
  int     latency_samples = 0;
  bit     measure_latency = 0;
  bit     record_accepts = 0;
  longint accept_cycles[$];

  // totals since the last main reset, for the counters
  longint counted_requests  [PORTS];
  longint counted_reads    [PORTS];
  longint counted_writes    [PORTS];
  longint counted_beats [PORTS];
  longint stalls_at_reset = 0;

  // totals over the run, for rates
  longint total_requests  [PORTS];
  longint total_reads    [PORTS];
  longint total_writes    [PORTS];
  longint total_beats [PORTS];

  // main reset windows
  bit     in_reset_check = 0;
  bit     hold_check = 0;
  longint no_commands_from = 0;
  longint no_commands_to = -1;
  longint release_edge = -1;
  longint first_ready [PORTS];
  longint first_accept [PORTS];

  // return link held at zero from the edge on which a main reset acts until the port's first beat
  logic   rst_n_sampled = 1'b1;
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  bit     link_quiet [PORTS];
  longint quiet_cycles [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_write[p] = 1'b0;
      req_mask[p] = 8'd0;
      req_tag[p] = 10'd0;
      req_addr[p] = 256'd0;
      req_wdata[p] = 256'd0;
      req_be[p] = 32'd0;
      rsp_ready[p] = 1'b0;
      request_count[p] = 0;
      burst_count[p] = 0;
      beat_count[p] = 0;
      driver_on[p] = 0;
      driver_repeat[p] = 0;
      driver_stop[p] = 0;
      driver_showing[p] = 0;
      driver_next[p] = 0;
      driver_total[p] = 0;
      driver_gap[p] = 0;
      rsp_mode[p] = 0;
      ready_at_negedge[p] = 1'b0;
      burst_next[p] = 0;
      burst_total[p] = 0;
      beat_next[p] = 0;
      beat_total[p] = 0;
      prev_valid[p] = 0;
      prev_ready[p] = 0;
      prev_beat[p] = '0;
      reads_accepted[p] = 0;
      lasts_received[p] = 0;
      counted_requests[p] = 0;
      counted_reads[p] = 0;
      counted_writes[p] = 0;
      counted_beats[p] = 0;
      total_requests[p] = 0;
      total_reads[p] = 0;
      total_writes[p] = 0;
      total_beats[p] = 0;
      first_ready[p] = -1;
      first_accept[p] = -1;
      link_quiet[p] = 0;
      quiet_cycles[p] = 0;
      vector_set[p] = "";
      vector_source[p] = p;
      last_latency[p] = -1;
      last_return[p] = -1;
    end
  end

  // vector loading
  function automatic string vector_path(string set, int port, string kind);
    if (port < 0)
      return $sformatf("tests/cases/%s_%s.hex", set, kind);
    return $sformatf("tests/cases/%s_p%0d_%s.hex", set, port, kind);
  endfunction

  task automatic load_set(string set, bit whole);
    int total;
    total = 0;
    take_commands();
    set_name = set;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < REQUEST_MAX; i++)
        request_mem[p * REQUEST_MAX + i] = '0;
      for (int i = 0; i < BURST_MAX; i++)
        burst_mem[p * BURST_MAX + i] = '0;
      for (int i = 0; i < BEAT_MAX; i++)
        beat_mem[p * BEAT_MAX + i] = '0;
      if (vector_source[p] >= 0) begin
        string from;
        from = vector_set[p] != "" ? vector_set[p] : set;
        $readmemh(vector_path(from, vector_source[p], "req"), request_mem, p * REQUEST_MAX);
        $readmemh(vector_path(from, vector_source[p], "burst"), burst_mem, p * BURST_MAX);
        $readmemh(vector_path(from, vector_source[p], "beat"), beat_mem, p * BEAT_MAX);
      end
      request_count[p] = 0;
      while (request_count[p] < REQUEST_MAX && request_mem[p * REQUEST_MAX + request_count[p]][11])
        request_count[p]++;
      burst_count[p] = 0;
      while (burst_count[p] < BURST_MAX && burst_mem[p * BURST_MAX + burst_count[p]][3])
        burst_count[p]++;
      beat_count[p] = 0;
      while (beat_count[p] < BEAT_MAX && beat_mem[p * BEAT_MAX + beat_count[p]][31])
        beat_count[p]++;
      total += request_count[p];
    end
    written_pair.delete();
    if (whole) begin
      for (int i = 0; i < WRITTEN_MAX; i++)
        written_mem[i] = '0;
      $readmemh(vector_path(set, -1, "written"), written_mem);
      for (int i = 0; i < WRITTEN_MAX && written_mem[i][31]; i++)
        written_pair[{written_mem[i][29:0], written_mem[i][63:32]}] = 1;
    end
    if (total == 0)
      fail($sformatf("no requests in the vectors of %s", set));
    $display("set %s: requests %0d %0d %0d %0d", set, request_count[0], request_count[1], request_count[2], request_count[3]);
  endtask

  // start a port on the loaded set; iterations 0 repeats the set until driver_stop
  task automatic start_port(int p, int iterations, int first);
    driver_repeat[p] = iterations == 0;
    driver_stop[p] = 0;
    driver_next[p] = first;
    driver_total[p] = request_count[p] * (iterations == 0 ? 1 : iterations);
    burst_next[p] = first;
    beat_next[p] = first;
    burst_total[p] = burst_count[p] * (iterations == 0 ? 1 : iterations);
    beat_total[p] = beat_count[p] * (iterations == 0 ? 1 : iterations);
    driver_gap[p] = request_count[p] > 0 ? int'(request_mem[p * REQUEST_MAX + first % request_count[p]][7:0]) : 0;
    reads_accepted[p] = 0;
    lasts_received[p] = 0;
    driver_on[p] = request_count[p] > 0;
  endtask

  task automatic start_ports(int mask, int iterations);
    for (int p = 0; p < PORTS; p++)
      if (mask >> p & 1)
        start_port(p, iterations, 0);
  endtask

  function automatic bit port_done(int p);
    return (!driver_on[p] || driver_next[p] >= driver_total[p]) && burst_next[p] >= burst_total[p] && beat_next[p] >= beat_total[p];
  endfunction

  function automatic bit all_done();
    for (int p = 0; p < PORTS; p++)
      if (!port_done(p))
        return 0;
    return 1;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_done(int limit, string what);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("%s: not complete after %0d cycles", what, limit));
      for (int p = 0; p < PORTS; p++)
        $display("  port %0d: requests %0d of %0d, bursts %0d of %0d, beats %0d of %0d, ready %b", p, driver_next[p],
                 driver_total[p], burst_next[p], burst_total[p], beat_next[p], beat_total[p], req_ready[p]);
    end
    // anything after this is unexpected and caught by the checkers
    wait_cycles(100);
  endtask

  // request drivers and return ready, between clock edges
  always @(negedge clk) begin
    logic [575:0] record;
    for (int p = 0; p < PORTS; p++) begin
      bit turn;
      ready_at_negedge[p] = req_ready[p];
      turn = !driver_serial || (serial_port == p && serial_wait == 0);
      driver_showing[p] = 0;
      if (driver_on[p] && driver_next[p] < driver_total[p] && turn && driver_gap[p] == 0 && !(driver_junk && req_ready[p] !== 1'b1)) begin
        record = request_mem[p * REQUEST_MAX + driver_next[p] % request_count[p]];
        req_valid[p] = 1'b1;
        req_write[p] = record[8];
        req_mask[p] = record[19:12];
        req_tag[p] = record[29:20];
        req_addr[p] = record[287:32];
        req_be[p] = record[319:288];
        req_wdata[p] = record[575:320];
        driver_showing[p] = 1;
      end else if (driver_junk) begin
        // no transfer can take place while ready is low, so anything may be shown
        req_valid[p] = req_ready[p] === 1'b0 ? 1'($urandom_range(1)) : 1'b0;
        req_write[p] = 1'($urandom_range(1));
        req_mask[p] = 8'($urandom);
        req_tag[p] = 10'($urandom);
        req_addr[p] = {8{$urandom}};
        req_be[p] = $urandom;
        req_wdata[p] = {8{$urandom}};
      end else begin
        req_valid[p] = 1'b0;
      end
      if (driver_on[p] && driver_next[p] < driver_total[p] && turn && driver_gap[p] > 0)
        driver_gap[p]--;

      case (rsp_mode[p])
        0: rsp_ready[p] = 1'b1;
        1: rsp_ready[p] = 1'($urandom_range(99) < rsp_percent);
        default: rsp_ready[p] = 1'b0;
      endcase
    end
  end

  // beat comparison against the model's record
  function automatic void check_beat(int p, logic [287:0] expected);
    logic [31:0] got;
    logic [31:0] word;
    string where;
    where = $sformatf("port %0d beat %0d of %s", p, beat_next[p], set_name);
    if (rsp_tag[p] !== expected[9:0] || rsp_mask[p] !== expected[17:10] || rsp_last[p] !== expected[18]) begin
      fail($sformatf("%s: tag %h mask %h last %b, expected tag %h mask %h last %b", where, rsp_tag[p], rsp_mask[p],
                     rsp_last[p], expected[9:0], expected[17:10], expected[18]));
      return;
    end
    for (int l = 0; l < 8; l++) begin
      got = rsp_data[p][32 * l +: 32];
      word = expected[32 + 32 * l +: 32];
      if (!expected[10 + l]) begin
        if (got !== 32'd0)
          fail($sformatf("%s: lane %0d is not in the mask but carries %h", where, l, got));
      end else if (expected[19]) begin
        if (got !== initial_word(word[29:0]) && !written_pair.exists({word[29:0], got}))
          fail($sformatf("%s: lane %0d word %h holds %h, neither its first value nor one written to it", where, l,
                         word[29:0], got));
      end else if (got !== word) begin
        fail($sformatf("%s: lane %0d data %h, expected %h", where, l, got, word));
      end
    end
  endfunction

  // command comparison against the heads of the ports' burst streams
  function automatic bit same_command(command_t c, logic [607:0] e);
    if (c.write !== e[0] || c.addr !== e[29:4])
      return 0;
    if (!c.write)
      return 1;
    if (c.mask !== e[95:32])
      return 0;
    for (int k = 0; k < 64; k++)
      if (e[32 + k] && c.data[8 * k +: 8] !== e[96 + 8 * k +: 8])
        return 0;
    return 1;
  endfunction

  function automatic void take_command(command_t c);
    int found;
    found = -1;
    if (c.cycle >= no_commands_from && c.cycle <= no_commands_to)
      fail($sformatf("command %s %h accepted by the macro while the main domain is in reset",
                     c.write ? "write" : "read", c.addr));
    for (int p = 0; p < PORTS && found < 0; p++)
      if (burst_next[p] < burst_total[p] && burst_count[p] > 0 && same_command(c, burst_mem[p * BURST_MAX + burst_next[p] % burst_count[p]]))
        found = p;

    // ports on the same addresses issue equal commands, so one may take another port's place for a while
    if (loose_order) begin
      found = -1;
      for (int pass = 0; pass < 2 && found < 0; pass++)
        for (int p = 0; p < PORTS && found < 0; p++)
          for (int j = burst_next[p]; j < burst_total[p] && (pass == 1 || j == burst_next[p]) && found < 0; j++)
            if (!burst_used[p * BURST_MAX + j] && same_command(c, burst_mem[p * BURST_MAX + j])) begin
              found = p;
              burst_used[p * BURST_MAX + j] = 1;
            end
    end
    if (found < 0) begin
      string heads;
      heads = "";
      for (int p = 0; p < PORTS; p++)
        if (burst_next[p] < burst_total[p] && burst_count[p] > 0)
          heads = {heads, $sformatf(" p%0d:%s %h", p, burst_mem[p * BURST_MAX + burst_next[p] % burst_count[p]][0] ? "write" : "read",
                                    burst_mem[p * BURST_MAX + burst_next[p] % burst_count[p]][29:4])};
      fail($sformatf("macro command %0d %s %h mask %h matches no port's next burst of %s (next:%s)", c.index,
                     c.write ? "write" : "read", c.addr, c.mask, set_name, heads));
      for (int p = 0; p < PORTS; p++)
        if (burst_next[p] < burst_total[p] && burst_count[p] > 0 && burst_mem[p * BURST_MAX + burst_next[p] % burst_count[p]][29:4] == c.addr)
          $display("  port %0d expects mask %h data %h, the macro got data %h", p,
                   burst_mem[p * BURST_MAX + burst_next[p] % burst_count[p]][95:32], burst_mem[p * BURST_MAX + burst_next[p] % burst_count[p]][607:96],
                   c.data);
      return;
    end
    if (loose_order) begin
      while (burst_next[found] < burst_total[found] && burst_used[found * BURST_MAX + burst_next[found]])
        burst_next[found]++;
    end else begin
      burst_next[found]++;
    end
    cmd_port[c.index] = found;
    port_sequence.push_back(found);
    if (record_accepts)
      accept_cycles.push_back(c.cycle);
    if (c.write) begin
      counted_writes[found]++;
      total_writes[found]++;
    end else begin
      counted_reads[found]++;
      total_reads[found]++;
    end
  endfunction

  // the macro model may log a command after this process ran at the same edge, so the queue is drained again before expectations change
  function automatic void take_commands();
    while (commands.size() > 0)
      take_command(commands.pop_front());
  endfunction

  // checkers at the clock edge
  always @(posedge clk) begin
    cycle++;

    // edges counted from the first that samples the new level of rst_n; registers act on the fourth
    if (rst_n === 1'b0 && rst_n_sampled !== 1'b0) begin
      reset_low_edge = cycle;
      reset_high_edge = -1;
    end
    if (rst_n === 1'b1 && rst_n_sampled === 1'b0)
      reset_high_edge = cycle;
    rst_n_sampled = rst_n;
    if (reset_low_edge >= 0 && cycle == reset_low_edge + 4)
      for (int p = 0; p < PORTS; p++)
        link_quiet[p] = 1;

    for (int p = 0; p < PORTS; p++) begin
      bit held;
      held = reset_high_edge < 0 || cycle < reset_high_edge + 4;
      if (link_quiet[p] && held && req_ready[p] !== 1'b0)
        fail($sformatf("req%0d_ready is %b while the main domain is in reset", p, req_ready[p]));
      if (link_quiet[p] && !held && rsp_valid[p] === 1'b1) begin
        link_quiet[p] = 0;
      end else if (link_quiet[p]) begin
        quiet_cycles[p]++;
        if ({rsp_valid[p], rsp_tag[p], rsp_mask[p], rsp_last[p], rsp_data[p]} !== '0)
          fail($sformatf("port %0d: rsp valid %b tag %h mask %h last %b data %h before its first beat after reset", p,
                         rsp_valid[p], rsp_tag[p], rsp_mask[p], rsp_last[p], rsp_data[p]));
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (req_ready[p] !== ready_at_negedge[p] && rst_n === 1'b1 && checks_on)
        fail($sformatf("req%0d_ready changed between the falling and rising edge", p));

      // requests
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        if (!driver_showing[p]) begin
          fail($sformatf("port %0d accepted a request that was not offered while ready was high", p));
        end else begin
          if (first_accept[p] < 0)
            first_accept[p] = cycle;
          counted_requests[p]++;
          total_requests[p]++;
          if (!req_write[p])
            reads_accepted[p]++;
          driver_next[p]++;
          if (driver_repeat[p] && !driver_stop[p] && driver_next[p] == driver_total[p]) begin
            driver_total[p] += request_count[p];
            burst_total[p] += burst_count[p];
            beat_total[p] += beat_count[p];
          end
          if (driver_next[p] < driver_total[p])
            driver_gap[p] = int'(request_mem[p * REQUEST_MAX + driver_next[p] % request_count[p]][7:0]);
          if (driver_serial)
            serial_wait = -1;
        end
      end
      if (req_ready[p] === 1'b1 && first_ready[p] < 0)
        first_ready[p] = cycle;

      // return beats
      if (checks_on && rst_n === 1'b1 && $isunknown(rsp_valid[p]))
        fail($sformatf("rsp%0d_valid is unknown", p));
      if (checks_on && rsp_valid[p] === 1'b1) begin
        logic [278:0] shown;
        shown = {rsp_tag[p], rsp_mask[p], rsp_last[p], rsp_data[p]};
        if (prev_valid[p] && !prev_ready[p]) begin
          if (hold_check && shown !== prev_beat[p])
            fail($sformatf("port %0d changed a beat that was not accepted", p));
        end else if (return_cycles[p].size() > 0) begin
          longint latency;
          last_return[p] = return_cycles[p].pop_front();
          latency = cycle - last_return[p];
          last_latency[p] = latency;
          if (measure_latency) begin
            latency_samples++;
            if (latency > latency_max)
              latency_max = int'(latency);
          end
        end
        if (rsp_ready[p] === 1'b1) begin
          if (beat_next[p] >= beat_total[p] || beat_count[p] == 0) begin
            fail($sformatf("port %0d returned an unexpected beat: tag %h mask %h last %b", p, rsp_tag[p], rsp_mask[p],
                           rsp_last[p]));
          end else begin
            check_beat(p, beat_mem[p * BEAT_MAX + beat_next[p] % beat_count[p]]);
            beat_next[p]++;
          end
          if (!in_reset_check)
            counted_beats[p]++;
          total_beats[p]++;
          if (rsp_last[p])
            lasts_received[p]++;
        end
        prev_beat[p] = shown;
      end
      prev_valid[p] = rsp_valid[p] === 1'b1;
      prev_ready[p] = rsp_ready[p] === 1'b1;

      if (in_reset_check && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0))
        fail($sformatf("port %0d: ready %b, valid %b while the main domain is in reset", p, req_ready[p], rsp_valid[p]));
    end

    take_commands();

    while (returns.size() > 0) begin
      return_t r;
      r = returns.pop_front();
      if (cmd_port.exists(r.index)) begin
        return_cycles[cmd_port[r.index]].push_back(r.cycle);
        cmd_port.delete(r.index);
      end
    end

    // serial mode: the next port waits until every read of this one has returned
    if (driver_serial) begin
      if (serial_wait < 0 && lasts_received[serial_port] == reads_accepted[serial_port])
        serial_wait = 20;
      else if (serial_wait > 0) begin
        serial_wait--;
        if (serial_wait == 0) begin
          int next;
          next = serial_port;
          for (int k = PORTS; k >= 1; k--)
            if (driver_next[(serial_port + k) % PORTS] < driver_total[(serial_port + k) % PORTS])
              next = (serial_port + k) % PORTS;
          serial_port = next;
        end
      end
    end
  end

  // ring: every flit is forwarded one ring_clk cycle later
  typedef struct {
    logic        valid;
    logic [47:0] flit;
    int          id;
  } ring_tx_t;

  ring_tx_t    ring_tx[$];
  longint      ring_sent_edge [int];
  bit          ring_done  [longint];
  logic        ring_got_valid [longint];
  logic [47:0] ring_got_flit  [longint];
  logic        ring_in_valid_at [longint];
  logic [47:0] ring_in_flit_at  [longint];
  int          ring_ids = 0;
  bit          ring_background = 1;
  longint      ring_unsure_from = -1000;
  longint      ring_unsure_to = 1000000000;
  longint      ring_drop_from = -1;
  longint      ring_drop_to = -2;
  longint      ring_first_handled = -1;
  longint      ring_release_edge = -1;
  logic [31:0] share_shadow [PORTS];

  initial
    for (int p = 0; p < PORTS; p++)
      share_shadow[p] = 32'd48;

  function automatic logic [47:0] flit(logic [1:0] op, logic [5:0] hops, logic [7:0] addr, logic [31:0] data);
    return {op, hops, addr, data};
  endfunction

  always @(negedge ring_clk) begin
    ring_tx_t entry;
    if (ring_tx.size() > 0) begin
      entry = ring_tx.pop_front();
      ring_in_valid = entry.valid;
      ring_in_data = entry.flit;
      ring_sent_edge[entry.id] = ring_edge + 1;
    end else if (ring_background) begin
      // flits for other nodes and responses passing through
      ring_in_valid = 1'($urandom_range(1));
      ring_in_data = {2'($urandom), 6'($urandom_range(63, 1)), 8'($urandom), $urandom};
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {16'($urandom), $urandom};
    end
  end

  always @(posedge ring_clk) begin
    longint k;
    logic        sent_valid;
    logic [47:0] sent;
    ring_edge++;
    ring_in_valid_at[ring_edge] = ring_in_valid;
    ring_in_flit_at[ring_edge] = ring_in_data;
    if ($test$plusargs("ring_trace"))
      $display("ring edge %0d: in %b %h, out %b %h", ring_edge, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);

    // the output at this edge belongs to the flit sampled one ring cycle earlier
    k = ring_edge - RING_LATENCY;
    sent_valid = ring_in_valid_at.exists(k) ? ring_in_valid_at[k] : 1'b0;
    sent = ring_in_flit_at.exists(k) ? ring_in_flit_at[k] : 48'd0;
    if (ring_release_edge >= 0 && ring_first_handled < 0 && k >= ring_release_edge && ring_out_valid === 1'b1)
      ring_first_handled = k;
    ring_done[k] = 1;
    ring_got_valid[k] = ring_out_valid;
    ring_got_flit[k] = ring_out_data;
    if (k >= ring_unsure_from && k <= ring_unsure_to) begin
      // reset edges whose outcome the specification leaves open
    end else if (k >= ring_drop_from && k <= ring_drop_to) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring flit sampled at ring edge %0d (release edge %0d) was forwarded, expected dropped",
                       k, ring_release_edge));
    end else if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end else if (!sent_valid) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid high one cycle after an empty ring slot (edge %0d)", k));
    end else if (!ring_out_valid) begin
      fail($sformatf("ring flit %h sampled at ring edge %0d was lost", sent, k));
    end else if (sent[47:46] >= OP_OK) begin
      if (ring_out_data !== sent)
        fail($sformatf("ring response %h forwarded as %h", sent, ring_out_data));
    end else if (sent[45:40] != 0) begin
      if (ring_out_data !== {sent[47:46], sent[45:40] - 6'd1, sent[39:0]})
        fail($sformatf("ring request %h for another node forwarded as %h", sent, ring_out_data));
    end else begin
      if (ring_out_data[47:46] < OP_OK || ring_out_data[45:32] !== sent[45:32])
        fail($sformatf("ring access %h answered with %h", sent, ring_out_data));
      else if ((ring_out_data[47:46] == OP_ERROR || sent[47:46] == OP_WRITE) && ring_out_data[31:0] !== sent[31:0])
        fail($sformatf("ring access %h answered with %h: the data of the request were not kept", sent, ring_out_data));
    end
    ring_in_valid_at.delete(k);
    ring_in_flit_at.delete(k);
  end

  // one access, repeated after the time-out while flits are lost
  task automatic ring_access(logic [1:0] op, logic [7:0] addr, logic [31:0] data, output logic [1:0] answer,
                             output logic [31:0] value);
    int tries;
    tries = 0;
    forever begin
      int id;
      longint k;
      id = ring_ids++;
      ring_tx.push_back('{valid: 1'b1, flit: flit(op, 6'd0, addr, data), id: id});
      while (!ring_sent_edge.exists(id))
        @(posedge ring_clk);
      k = ring_sent_edge[id];
      while (!ring_done.exists(k))
        @(posedge ring_clk);
      if (ring_got_valid[k] === 1'b1) begin
        answer = ring_got_flit[k][47:46];
        value = ring_got_flit[k][31:0];
        return;
      end
      tries++;
      if (tries > 20) begin
        fail($sformatf("ring access to %h lost 20 times", addr));
        answer = OP_ERROR;
        value = 32'hx;
        return;
      end
      repeat (RING_TIMEOUT) @(posedge ring_clk);
    end
  endtask

  task automatic ring_expect(logic [1:0] op, logic [7:0] addr, logic [31:0] data, logic [1:0] want_op,
                             logic [31:0] want_value, string what);
    logic [1:0]  answer;
    logic [31:0] value;
    ring_access(op, addr, data, answer, value);
    if (answer !== want_op || (want_op == OP_OK && op == OP_READ && value !== want_value))
      fail($sformatf("ring %s: %s %h answered op %0d data %h, expected op %0d data %h", what,
                     op == OP_READ ? "read" : "write", addr, answer, value, want_op, want_value));
  endtask

  // poll a register until the node answers without error
  task automatic ring_poll(logic [7:0] addr, int limit, output logic [31:0] value, output int waited);
    logic [1:0] answer;
    waited = 0;
    forever begin
      ring_access(OP_READ, addr, 32'h0, answer, value);
      if (answer == OP_OK)
        return;
      waited++;
      if (waited >= limit) begin
        fail($sformatf("ring read of %h still answered with an error after %0d tries", addr, limit));
        return;
      end
      repeat (2) @(posedge ring_clk);
    end
  endtask

  task automatic ring_write_share(int p, logic [31:0] value);
    ring_expect(OP_WRITE, REG_SHARE + 8'(p), value, OP_OK, value, $sformatf("SHARE%0d write", p));
    share_shadow[p] = value & 32'h7F;
    // a configuration write reaches the main domain within 10 ring cycles
    repeat (12) @(posedge ring_clk);

    // the written share reads back, and the others keep their values
    for (int q = 0; q < PORTS; q++)
      ring_expect(OP_READ, REG_SHARE + 8'(q), 32'h0, OP_OK, share_shadow[q], $sformatf("SHARE%0d after a write of SHARE%0d", q, p));
  endtask

  // send flits in consecutive ring cycles and return their sample edges
  task automatic ring_train(logic [47:0] flits[$], output longint edges[$]);
    int first;
    first = ring_ids;
    foreach (flits[i])
      ring_tx.push_back('{valid: 1'b1, flit: flits[i], id: ring_ids++});
    edges.delete();
    for (int id = first; id < ring_ids; id++) begin
      while (!ring_sent_edge.exists(id))
        @(posedge ring_clk);
      edges.push_back(ring_sent_edge[id]);
    end
    while (!ring_done.exists(edges[edges.size() - 1]))
      @(posedge ring_clk);
  endtask

  // counters, taken by a snapshot when the traffic has stopped
  task automatic check_counters(longint blocked_min, longint blocked_max, string what);
    logic [31:0] value;
    int          waited;
    longint      want;
    ring_expect(OP_WRITE, REG_SNAPSHOT, 32'h1, OP_OK, 32'h1, {what, " snapshot"});
    ring_poll(REG_REQS, 50, value, waited);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 4; c++) begin
        logic [1:0] answer;
        ring_access(OP_READ, REG_REQS + 8'(4 * p + c), 32'h0, answer, value);
        case (c)
          0: want = counted_requests[p];
          1: want = counted_reads[p];
          2: want = counted_writes[p];
          default: want = counted_beats[p];
        endcase
        if (answer !== OP_OK || value !== 32'(want))
          fail($sformatf("%s: counter %h of port %0d reads %0d (op %0d), expected %0d", what, REG_REQS + 8'(4 * p + c), p,
                         value, answer, want));
      end
    end
    ring_expect(OP_READ, REG_STALLS, 32'h0, OP_OK, 32'(stall_cycles - stalls_at_reset), {what, " STALLS"});
    begin
      logic [1:0] answer;
      ring_access(OP_READ, REG_BLOCKED, 32'h0, answer, value);
      if (answer !== OP_OK || value < blocked_min || value > blocked_max)
        fail($sformatf("%s: BLOCKED reads %0d (op %0d), expected %0d to %0d", what, value, answer, blocked_min,
                       blocked_max));
      else
        $display("%s: BLOCKED %0d", what, value);
    end
  endtask

  // resets
  task automatic main_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    hold_check = 0;
    stalls_at_reset = stall_cycles;
    for (int p = 0; p < PORTS; p++)
      quiet_cycles[p] = 0;
    // the reset reaches the top's registers after three edges and the slices' after at most five,
    // and they are cleared on the next edge
    repeat (4) @(posedge clk);
    #(period_ns * 0.2);
    no_commands_from = cycle + 1;
    no_commands_to = 1000000000;
    repeat (2) @(posedge clk);
    #(period_ns * 0.2);
    in_reset_check = 1;
    take_commands();
    for (int p = 0; p < PORTS; p++) begin
      driver_on[p] = 0;
      burst_next[p] = 0;
      burst_total[p] = 0;
      beat_next[p] = 0;
      beat_total[p] = 0;
      return_cycles[p].delete();
      counted_requests[p] = 0;
      counted_reads[p] = 0;
      counted_writes[p] = 0;
      counted_beats[p] = 0;
      prev_valid[p] = 0;
    end
    cmd_port.delete();
    for (int p = 0; p < PORTS; p++)
      share_shadow[p] = 32'd48;
  endtask

  task automatic main_reset_release();
    @(posedge clk);
    #(period_ns * 0.6);
    for (int p = 0; p < PORTS; p++) begin
      first_ready[p] = -1;
      first_accept[p] = -1;
    end
    rst_n = 1'b1;
    @(posedge clk);
    release_edge = cycle;
    no_commands_to = cycle;
    in_reset_check = 0;
    hold_check = 1;
  endtask

  task automatic check_ready_after_release(string what);
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      if (first_ready[p] < 0 || first_ready[p] > release_edge + 9)
        fail($sformatf("%s: req%0d_ready first high at cycle %0d, release edge %0d", what, p, first_ready[p], release_edge));
      if (driver_on[p] && first_accept[p] != first_ready[p])
        fail($sformatf("%s: port %0d took its first request at cycle %0d, ready rose at cycle %0d", what, p,
                       first_accept[p], first_ready[p]));
    end
  endtask

  // release the ring reset with flits for other nodes, then an access on the third edge after release
  task automatic ring_reset_pulse(int held_cycles, output longint handled_edge);
    longint edges[$];
    logic [47:0] flits[$];
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    ring_unsure_from = ring_edge + 1;
    ring_unsure_to = ring_edge + 3;
    ring_drop_from = ring_edge + 4;
    ring_drop_to = 1000000000;
    repeat (held_cycles) @(posedge ring_clk);
    #0.5;
    flits.delete();
    flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h0));
    flits.push_back(flit(OP_READ, 6'd3, REG_ID, 32'h1));
    flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h2));
    flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h3));
    flits.push_back(flit(OP_WRITE, 6'd5, 8'h44, 32'h4));
    flits.push_back(flit(OP_READ, 6'd0, REG_SHARE, 32'h5));
    // e0 is the first edge that samples ring_rst_n high; e0 and e1 drop, e2 is handled
    ring_release_edge = ring_edge + 1;
    ring_drop_to = ring_edge + 2;
    ring_first_handled = -1;
    fork
      begin
        @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
      end
      ring_train(flits, edges);
    join
    if (edges[0] != ring_release_edge)
      fail($sformatf("ring reset flits started at edge %0d, release edge %0d", edges[0], ring_release_edge));
    if (ring_got_valid[edges[2]] !== 1'b1)
      fail("the access sampled on the third ring edge from release was not handled");
    if (ring_got_valid[edges[4]] !== 1'b1)
      fail("the flit for another node sampled on the fifth ring edge from release was not forwarded");
    handled_edge = ring_first_handled - ring_release_edge;
    $display("ring reset: first flit handled on edge e%0d, e0 being the first that samples ring_rst_n high", handled_edge);
    ring_release_edge = -1;
  endtask

  task automatic start_up();
    longint handled;
    logic [31:0] value;
    int waited;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_unsure_from = -1000;
    ring_unsure_to = 1000000000;
    repeat (10) @(posedge clk);
    checks_on = 1;
    stalls_at_reset = stall_cycles;
    no_commands_from = cycle;
    no_commands_to = 1000000000;
    in_reset_check = 1;

    // ring first, so its accesses meet the main domain in reset
    repeat (3) @(posedge ring_clk);
    ring_drop_from = ring_edge + 1;
    ring_unsure_to = ring_edge;
    ring_drop_to = 1000000000;
    begin
      longint edges[$];
      logic [47:0] flits[$];
      #0.5;
      flits.push_back(flit(OP_READ, 6'd1, REG_ID, 32'h0));
      flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h0));
      flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h0));
      flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h0));
      flits.push_back(flit(OP_READ, 6'd2, REG_ID, 32'h0));
      ring_release_edge = ring_edge + 1;
      ring_drop_to = ring_edge + 2;
      fork
        begin
          @(negedge ring_clk);
          #1.0;
          ring_rst_n = 1'b1;
        end
        ring_train(flits, edges);
      join
      if (ring_got_valid[edges[2]] !== 1'b1)
        fail("start-up: the access sampled on the third ring edge from release was not handled");
      else if (ring_got_flit[edges[2]][47:46] !== OP_ERROR)
        fail("start-up: an access while the main domain is in reset was answered without error");
      ring_release_edge = -1;
    end
    ring_expect(OP_READ, REG_ID, 32'h0, OP_ERROR, 32'h0, "start-up, main domain in reset");

    main_reset_release();
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++)
      if (first_ready[p] < 0 || first_ready[p] > release_edge + 9)
        fail($sformatf("start-up: req%0d_ready first high at cycle %0d, release edge %0d", p, first_ready[p], release_edge));
    ring_poll(REG_ID, 100, value, waited);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    $display("start-up: ring node answered after %0d error answers", waited);
  endtask

  // runs

  // a grant stall, then the macro's transfers and ready cycles between skip and window cycles after cmd_ready rises
  task automatic grant_stall(int stall, int skip, int window, output longint delay, output int taken,
                             output int ready_cycles);
    longint rise;
    longint stalls_before;
    @(negedge clk);
    force_stall = 1;
    wait_cycles(stall);
    @(negedge clk);
    force_stall = 0;
    take_commands();
    accept_cycles.delete();
    record_accepts = 1;
    // the macro model raises cmd_ready on the next edge
    rise = cycle + 1;
    repeat (skip + 1) @(negedge clk);
    stalls_before = stall_cycles;
    repeat (window - skip) @(negedge clk);
    take_commands();
    record_accepts = 0;
    ready_cycles = window - skip - int'(stall_cycles - stalls_before);
    delay = accept_cycles.size() > 0 ? accept_cycles[0] - rise : -1;
    taken = 0;
    foreach (accept_cycles[i])
      if (accept_cycles[i] > rise + skip && accept_cycles[i] <= rise + window)
        taken++;
  endtask

  task automatic run_workload();
    longint c0;
    longint c1;
    longint t0;
    longint t1;
    real rate;
    load_set("workload", 0);
    start_ports(4'hF, 8);
    while (accepted < 200)
      @(posedge clk);
    c0 = accepted;
    t0 = cycle;
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    while (accepted < 2200)
      @(posedge clk);
    c1 = accepted;
    t1 = cycle;
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    // four backlogged ports after a long grant stall: one transfer in every cycle of cmd_ready high
    begin
      longint delay;
      int taken;
      int ready_cycles;
      grant_stall(200, 16, 316, delay, taken, ready_cycles);
      $display("workload: first transfer %0d cycles after cmd_ready rose from a grant stall of 200 cycles", delay);
      if (taken != ready_cycles || ready_cycles != 300)
        fail($sformatf("workload: %0d transfers in %0d cycles with cmd_ready high after a grant stall", taken,
                       ready_cycles));
    end
    wait_done(20000, "workload");
    rate = real'(c1 - c0) / real'(t1 - t0);
    $display("FIGURE burst_rate %0.4f", rate);
    if (rate < 0.98)
      fail($sformatf("workload: %0d bursts in %0d cycles, rate %0.4f below 0.98", c1 - c0, t1 - t0, rate));
  endtask

  task automatic run_latency();
    load_set("latency", 0);
    measure_latency = 1;
    driver_serial = 1;
    serial_port = 0;
    serial_wait = 0;
    start_ports(4'hF, 1);
    wait_done(40000, "latency");
    measure_latency = 0;
    driver_serial = 0;
    $display("latency: %0d beats measured", latency_samples);
    $display("FIGURE read_latency %0d", latency_max);
    if (latency_samples < 80)
      fail($sformatf("latency: only %0d beats measured", latency_samples));
    if (latency_max > 8)
      fail($sformatf("latency: %0d cycles from rd_valid to the lane port, above 8", latency_max));
  endtask

  task automatic run_stream();
    longint c0;
    longint c1;
    longint t0;
    longint t1;
    real rate;
    real want;
    load_set("stream", 0);
    start_ports(4'h1, 20);
    while (accepted < 100)
      @(posedge clk);
    c0 = accepted;
    t0 = cycle;
    while (accepted < 700)
      @(posedge clk);
    c1 = accepted;
    t1 = cycle;
    // one port after a long grant stall, once the queued bursts have gone
    begin
      longint delay;
      int taken;
      int ready_cycles;
      real after;
      grant_stall(200, 100, 300, delay, taken, ready_cycles);
      after = real'(taken) / real'(ready_cycles);
      $display("stream: first transfer %0d cycles after cmd_ready rose from a grant stall of 200 cycles, rate %0.4f from 100 cycles on",
               delay, after);
      if (after < 0.98 * real'(words_per_pass) / 16.0 || after > real'(words_per_pass) / 16.0 + 0.02)
        fail($sformatf("stream: rate %0.4f after a grant stall", after));
    end
    wait_done(20000, "stream");
    rate = real'(c1 - c0) / real'(t1 - t0);
    want = real'(words_per_pass) / 16.0;
    $display("stream: %0d read bursts of one port in %0d cycles, rate %0.4f, WORDS_PER_PASS %0d", c1 - c0, t1 - t0, rate,
             words_per_pass);
    if (rate < 0.98 * want || rate > want + 0.02)
      fail($sformatf("stream: rate %0.4f, expected %0.3f for WORDS_PER_PASS %0d", rate, want, words_per_pass));
  endtask

  // reads whose enabled lanes fall in up to four bursts that differ in one or two address bits, so that
  // every key bit of the sort network decides an order somewhere; bit 25 of every burst is 1, which no
  // vector set uses, so the data are the macro model's first values
  task automatic make_spread_set(int requests);
    take_commands();
    set_name = "spread";
    written_pair.delete();
    for (int p = 0; p < PORTS; p++) begin
      int bursts;
      int beats;
      for (int i = 0; i < REQUEST_MAX; i++)
        request_mem[p * REQUEST_MAX + i] = '0;
      for (int i = 0; i < BURST_MAX; i++)
        burst_mem[p * BURST_MAX + i] = '0;
      for (int i = 0; i < BEAT_MAX; i++)
        beat_mem[p * BEAT_MAX + i] = '0;
      bursts = 0;
      beats = 0;
      for (int i = 0; i < requests; i++) begin
        logic [25:0]  pool [4];
        logic [25:0]  lane_burst [8];
        logic [3:0]   lane_word [8];
        logic [25:0]  order [$];
        logic [575:0] record;
        logic [7:0]   mask;
        int           flip [2];

        pool[0] = {1'b1, 25'($urandom)};
        flip[0] = $urandom_range(24);
        flip[1] = $urandom_range(24);
        pool[1] = pool[0] ^ (26'd1 << flip[0]);
        pool[2] = pool[0] ^ (26'd1 << flip[1]);
        pool[3] = pool[1] ^ (26'd1 << flip[1]);
        mask = $urandom_range(1) ? 8'hFF : 8'($urandom_range(255, 1));
        record = '0;
        record[11] = 1'b1;
        record[19:12] = mask;
        record[29:20] = 10'($urandom);
        for (int l = 0; l < 8; l++) begin
          lane_burst[l] = pool[$urandom_range(3)];
          lane_word[l] = 4'($urandom);
          record[32 + 32 * l +: 32] = mask[l] ? {lane_burst[l], lane_word[l], 2'($urandom)} : $urandom;
        end
        request_mem[p * REQUEST_MAX + i] = record;

        // one burst and one beat for each distinct burst, in ascending address
        order.delete();
        for (int l = 0; l < 8; l++)
          if (mask[l] && !(lane_burst[l] inside {order}))
            order.push_back(lane_burst[l]);
        order.sort();
        foreach (order[j]) begin
          logic [607:0] burst;
          logic [287:0] beat;
          burst = '0;
          burst[3] = 1'b1;
          burst[29:4] = order[j];
          burst_mem[p * BURST_MAX + bursts] = burst;
          bursts++;
          beat = '0;
          beat[9:0] = record[29:20];
          beat[18] = j == order.size() - 1;
          beat[31] = 1'b1;
          for (int l = 0; l < 8; l++)
            if (mask[l] && lane_burst[l] == order[j]) begin
              beat[10 + l] = 1'b1;
              beat[32 + 32 * l +: 32] = initial_word({order[j], lane_word[l]});
            end
          beat_mem[p * BEAT_MAX + beats] = beat;
          beats++;
        end
      end
      request_count[p] = requests;
      burst_count[p] = bursts;
      beat_count[p] = beats;
    end
  endtask

  task automatic run_random();
    load_set($sformatf("random_s%0d", seed), 0);
    driver_junk = 1;
    rsp_percent = 70;
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 1;
    start_ports(4'hF, 1);
    wait_done(60000, "random");
    make_spread_set(200);
    start_ports(4'hF, 1);
    wait_done(60000, "random, spread bursts");
    driver_junk = 0;
  endtask

  task automatic run_cmd_stall();
    load_set("cmd_stall", 0);
    rsp_percent = 80;
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 1;
    start_ports(4'hF, 1);
    wait_done(60000, "cmd_stall");
    stall_pattern_on = 0;
    wait_cycles(20);
    $display("cmd_stall: cmd_ready low for %0d cycles", stall_cycles - stalls_at_reset);
    if (stall_cycles - stalls_at_reset < 2000)
      fail("cmd_stall: the macro model stalled for fewer than 2000 cycles (check +phy_stall_* plusargs)");
    check_counters(0, 0, "cmd_stall");
  endtask

  // other ports' writes and read beats in each window of 1000 cycles
  task automatic watch_flow(int stalled_mask, int cycles, string what);
    longint writes_before [PORTS];
    longint beats_before [PORTS];
    for (int w = 0; w < cycles / 1000; w++) begin
      for (int p = 0; p < PORTS; p++) begin
        writes_before[p] = total_writes[p];
        beats_before[p] = total_beats[p];
      end
      wait_cycles(1000);
      for (int p = 0; p < PORTS; p++)
        if (!(stalled_mask >> p & 1) && w >= 1 && (total_writes[p] - writes_before[p] < 20 || total_beats[p] - beats_before[p] < 20))
          fail($sformatf("%s: port %0d gave %0d write bursts and %0d beats in window %0d", what, p, total_writes[p] - writes_before[p],
                         total_beats[p] - beats_before[p], w));
    end
  endtask

  task automatic stalled_phase(int stalled_mask, string what);
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = stalled_mask >> p & 1 ? 2 : 0;
    start_ports(4'hF, 0);
    watch_flow(stalled_mask, 10000, what);
    for (int p = 0; p < PORTS; p++)
      if ((stalled_mask >> p & 1) && req_ready[p] !== 1'b0)
        fail($sformatf("%s: port %0d still accepts requests after 10000 cycles with its return link stalled", what, p));
    for (int p = 0; p < PORTS; p++) begin
      driver_stop[p] = 1;
      rsp_mode[p] = 0;
    end
    wait_done(20000, what);
  endtask

  // the second stalled port fills its return FIFO first, so it has no burst waiting in the buffer
  // when it asks for entries beside the first, which holds its share; the floor gives it 4 entries
  // and keeps the rest for the other ports
  task automatic stalled_floor();
    longint prior [PORTS];
    longint prior_reads [PORTS];
    longint taken [PORTS];
    longint first;
    load_set("directed_full", 0);
    for (int p = 0; p < PORTS; p++) begin
      prior[p] = total_reads[p] + total_writes[p];
      prior_reads[p] = total_reads[p];
    end
    rsp_mode[1] = 2;
    rsp_mode[2] = 2;
    start_port(2, 1, 0);
    driver_total[2] = 8;
    burst_total[2] = 8;
    beat_total[2] = 8;
    fill_until_still(2, 400, taken[2]);
    start_port(1, 1, 0);
    fill_until_still(1, 400, taken[1]);
    driver_total[2] = request_count[2];
    burst_total[2] = burst_count[2];
    beat_total[2] = beat_count[2];
    fill_until_still(2, 400, taken[2]);
    for (int p = 1; p < 3; p++)
      taken[p] -= prior_reads[p];
    $display("rsp_stall: stalled ports 1 and 2 took %0d and %0d reads", taken[1], taken[2]);
    if (taken[1] != 56 || taken[2] != 12)
      fail($sformatf("rsp_stall, floor: stalled ports 1 and 2 took %0d and %0d reads, expected 56 and 12 (8 in the return FIFO, then the share and the floor)",
                     taken[1], taken[2]));
    first = cycle;
    start_port(0, 1, 0);
    start_port(3, 1, 0);
    while ((total_reads[0] + total_writes[0] - prior[0] < burst_count[0] ||
            total_reads[3] + total_writes[3] - prior[3] < burst_count[3]) && cycle < first + 2000)
      @(posedge clk);
    if (total_reads[0] + total_writes[0] - prior[0] != burst_count[0] ||
        total_reads[3] + total_writes[3] - prior[3] != burst_count[3])
      fail($sformatf("rsp_stall, floor: ports 0 and 3 issued %0d of %0d and %0d of %0d bursts beside two stalled links",
                     total_reads[0] + total_writes[0] - prior[0], burst_count[0],
                     total_reads[3] + total_writes[3] - prior[3], burst_count[3]));
    if (total_reads[1] - prior_reads[1] != taken[1] || total_reads[2] - prior_reads[2] != taken[2])
      fail("rsp_stall, floor: a stalled port took a further read while the others were granted");
    rsp_mode[1] = 0;
    rsp_mode[2] = 0;
    wait_done(20000, "rsp_stall, floor");
  endtask

  // the return bus shared: the backlog ports drain reads from the return buffer when the only read of
  // each other port comes back; port p takes the requests of port source[p] of set[p], and a port
  // outside the backlog sends request first[p] alone
  task automatic return_contention(int backlog, string set [PORTS], int source [PORTS], int first [PORTS]);
    longint held;
    longint prior [PORTS];
    longint start;
    longint released;
    bit     waiting;
    vector_set = set;
    vector_source = source;
    load_set(set[0], 0);
    for (int p = 0; p < PORTS; p++) begin
      vector_set[p] = "";
      vector_source[p] = p;
    end

    // backlog behind stalled links
    for (int p = 0; p < PORTS; p++)
      prior[p] = total_reads[p];
    for (int p = 0; p < PORTS; p++)
      if (backlog >> p & 1) begin
        rsp_mode[p] = 2;
        start_port(p, 1, 0);
      end
    for (int p = 0; p < PORTS; p++)
      if (backlog >> p & 1) begin
        fill_until_still(p, 200, held);
        $display("return contention: port %0d holds %0d reads behind its stalled link", p, held - prior[p]);
      end

    // one read of each other port
    for (int p = 0; p < PORTS; p++) begin
      prior[p] = total_reads[p];
      if (!(backlog >> p & 1)) begin
        start_port(p, 1, first[p]);
        driver_total[p] = first[p] + 1;
        burst_total[p] = first[p] + 1;
        beat_total[p] = first[p] + 1;
      end
    end
    start = cycle;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (!(backlog >> p & 1) && total_reads[p] == prior[p])
          waiting = 1;
    end while (waiting && cycle < start + 200);

    // the backlogs start to drain well before the single reads return from the macro
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 0;
    released = cycle;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (!(backlog >> p & 1) && beat_next[p] <= first[p])
          waiting = 1;
    end while (waiting && cycle < released + 2000);
    for (int p = 0; p < PORTS; p++)
      if (!(backlog >> p & 1)) begin
        $display("return contention: port %0d's only read returned %0d cycles after rd_valid", p, last_latency[p]);
        if (beat_next[p] <= first[p] || last_return[p] <= released || last_latency[p] > 11)
          fail($sformatf("return contention: port %0d's only read returned %0d cycles after rd_valid at cycle %0d, links released at cycle %0d",
                         p, last_latency[p], last_return[p], released));
      end
    wait_done(20000, "return contention");
  endtask

  task automatic run_rsp_stall();
    load_set("rsp_stall", 0);
    stalled_phase(4'b0001, "rsp_stall, link 0 stalled");
    stalled_phase(4'b0101, "rsp_stall, links 0 and 2 stalled");
    stalled_floor();

    // directed_full's read streams of ports 1 and 2 and the stream set's reads are never written
    return_contention(4'b0101, '{"directed_full", "stream", "directed_full", "stream"}, '{1, 0, 2, 0}, '{0, 0, 0, 1});
    return_contention(4'b1101, '{"directed_full", "ring_share", "directed_full", "stream"}, '{1, 0, 2, 0}, '{0, 0, 0, 0});
  endtask

  task automatic run_main_reset();
    logic [31:0] value;
    int waited;
    ring_write_share(2, 30);
    ring_expect(OP_READ, REG_SHARE + 8'd2, 32'h0, OP_OK, 32'd30, "SHARE2 before main reset");
    load_set("main_reset_a", 0);
    rsp_percent = 80;
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 1;
    start_ports(4'hF, 1);
    while (outstanding < 12 || total_beats[0] < 20)
      @(posedge clk);
    $display("main_reset: reset with %0d reads outstanding at the macro", outstanding);
    for (int p = 0; p < PORTS; p++)
      $display("main_reset: port %0d return link %s when the reset is asserted", p,
               {rsp_valid[p], rsp_tag[p], rsp_mask[p], rsp_last[p], rsp_data[p]} !== '0 ? "not zero" : "zero");
    main_reset_assert();
    // the ring domain learns of the reset through a synchronizer, so the access waits four ring cycles
    repeat (4) @(posedge ring_clk);
    ring_expect(OP_READ, REG_ID, 32'h0, OP_ERROR, 32'h0, "main domain in reset");
    load_set("main_reset_b", 0);
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 0;
    start_ports(4'hF, 1);
    // the first request waits for no gap, so it meets the first cycle of ready
    for (int p = 0; p < PORTS; p++)
      driver_gap[p] = 0;
    main_reset_release();
    check_ready_after_release("main_reset");
    wait_cycles(2);
    for (int p = 0; p < PORTS; p++)
      if (quiet_cycles[p] < 20)
        fail($sformatf("main_reset: port %0d return link checked at zero for only %0d cycles", p, quiet_cycles[p]));
    wait_done(30000, "main_reset");
    ring_poll(REG_ID, 100, value, waited);
    ring_expect(OP_READ, REG_SHARE + 8'd2, 32'h0, OP_OK, 32'd48, "SHARE2 after main reset");
    ring_expect(OP_READ, REG_REQS, 32'h0, OP_ERROR, 32'h0, "counter before the first snapshot after main reset");
    check_counters(0, 0, "main_reset");
  endtask

  // fully coalesced reads of eight words of one burst each; bit 25 of every burst is 1, which no
  // vector set uses, so the data are the macro model's first values
  task automatic make_read_set(string name, int requests);
    take_commands();
    set_name = name;
    written_pair.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < REQUEST_MAX; i++)
        request_mem[p * REQUEST_MAX + i] = '0;
      for (int i = 0; i < BURST_MAX; i++)
        burst_mem[p * BURST_MAX + i] = '0;
      for (int i = 0; i < BEAT_MAX; i++)
        beat_mem[p * BEAT_MAX + i] = '0;
      for (int i = 0; i < requests; i++) begin
        logic [25:0]  burst;
        logic [3:0]   first;
        logic [575:0] record;
        logic [607:0] command;
        logic [287:0] beat;
        burst = {1'b1, 25'($urandom)};
        first = 4'($urandom);
        record = '0;
        record[11] = 1'b1;
        record[19:12] = 8'hFF;
        record[29:20] = 10'($urandom);
        command = '0;
        command[3] = 1'b1;
        command[29:4] = burst;
        beat = '0;
        beat[9:0] = record[29:20];
        beat[17:10] = 8'hFF;
        beat[18] = 1'b1;
        beat[31] = 1'b1;
        for (int l = 0; l < 8; l++) begin
          logic [3:0] word;
          word = first + 4'(2 * l);
          record[32 + 32 * l +: 32] = {burst, word, 2'($urandom)};
          beat[32 + 32 * l +: 32] = initial_word({burst, word});
        end
        request_mem[p * REQUEST_MAX + i] = record;
        burst_mem[p * BURST_MAX + i] = command;
        beat_mem[p * BEAT_MAX + i] = beat;
      end
      request_count[p] = requests;
      burst_count[p] = requests;
      beat_count[p] = requests;
    end
  endtask

  // 0.2 periods after rising edge number, or at once if it has passed
  task automatic after_edge(longint number);
    while (cycle < number) begin
      @(posedge clk);
      #(period_ns * 0.2);
    end
  endtask

  // a main reset sampled low on exactly edges rising edges; counting the first of them as edge 1,
  // the reset acts on edge 4 and the release on edge edges + 4
  task automatic main_reset_pulse(int edges, bit ready_low);
    longint low_edge;
    longint acts;
    longint released;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    hold_check = 0;
    for (int p = 0; p < PORTS; p++)
      link_quiet[p] = 0;
    low_edge = cycle + 1;
    acts = low_edge + 3;
    released = low_edge + edges + 3;
    after_edge(low_edge + edges - 1);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    release_edge = low_edge + edges;

    fork
      // cmd_ready low up to the last edge in reset and high from the edge on which the release acts
      begin
        if (ready_low) begin
          after_edge(released - 2);
          force_stall = 0;
        end
      end

      // everything accepted up to the edge on which the reset acts is dropped
      begin
        after_edge(acts);
        take_commands();
        no_commands_from = acts + 1;
        no_commands_to = released;
        for (int p = 0; p < PORTS; p++) begin
          driver_on[p] = 0;
          burst_next[p] = 0;
          burst_total[p] = 0;
          beat_next[p] = 0;
          beat_total[p] = 0;
          return_cycles[p].delete();
          counted_requests[p] = 0;
          counted_reads[p] = 0;
          counted_writes[p] = 0;
          counted_beats[p] = 0;
          prev_valid[p] = 0;
          first_ready[p] = -1;
          first_accept[p] = -1;
          share_shadow[p] = 32'd48;
        end
        cmd_port.delete();
      end
    join

    after_edge(released);
    hold_check = 1;

    // the macro first samples its rst_n high on the edge after the release acts, and STALLS counts
    // the cycles with cmd_ready low from then on
    after_edge(released + 1);
    stalls_at_reset = stall_cycles;
    if (reset_low_edge != low_edge || reset_high_edge != low_edge + edges)
      fail($sformatf("main reset pulse sampled low from edge %0d to %0d, expected %0d edges from %0d", reset_low_edge,
                     reset_high_edge - 1, edges, low_edge));
  endtask

  // one read of each port at a time, each answered with its own data within limit cycles
  task automatic read_each(int reads, int limit, string what);
    for (int i = 0; i < reads; i++) begin
      longint start;
      for (int p = 0; p < PORTS; p++) begin
        start_port(p, 1, i);
        driver_total[p] = i + 1;
        burst_total[p] = i + 1;
        beat_total[p] = i + 1;
      end
      start = cycle;
      while (!all_done() && cycle < start + limit)
        @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (beat_next[p] <= i)
          fail($sformatf("%s: port %0d got no beat for read %0d within %0d cycles (requests %0d, bursts %0d)", what, p, i,
                         limit, driver_next[p], burst_next[p]));
    end
    wait_cycles(100);
  endtask

  // main resets of one to three edges with about 30 reads in flight at the macro; the late macro model
  // still returns a read on the first edge that samples its rst_n low
  task automatic short_reset_case(int edges, bit late, bit ready_low);
    string       what;
    logic [31:0] value;
    int          waited;
    int          errors_before;
    longint      stalls_before;
    longint      beats_before [PORTS];
    bit          waiting;
    what = $sformatf("short_reset, %0d edge", edges);
    if (edges > 1)
      what = {what, "s"};
    if (late)
      what = {what, ", late macro"};
    if (ready_low)
      what = {what, ", cmd_ready low"};
    errors_before = errors;

    // a long reset first, so that each case starts from a clean design; the return links are held
    // at zero from the edge on which each reset acts
    for (int p = 0; p < PORTS; p++)
      link_quiet[p] = 0;
    main_reset_assert();
    main_reset_release();
    check_ready_after_release({what, ", long reset before"});
    ring_poll(REG_ID, 100, value, waited);
    ring_write_share(2, 30);

    // reads in flight on every port
    reset_late = late;
    stall_pattern_on = ready_low;
    make_read_set("short_reset_before", 64);
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 0;
    for (int p = 0; p < PORTS; p++)
      beats_before[p] = total_beats[p];
    start_ports(4'hF, 0);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      waiting = outstanding < 26;
      for (int p = 0; p < PORTS; p++)
        if (total_beats[p] - beats_before[p] < 8)
          waiting = 1;
    end while (waiting && waited < 400);
    // cmd_ready held low from three cycles before the reset
    if (ready_low) begin
      @(negedge clk);
      stall_pattern_on = 0;
      force_stall = 1;
      wait_cycles(3);
    end
    $display("%s: reset with %0d reads outstanding at the macro", what, outstanding);
    if (outstanding < 20)
      fail($sformatf("%s: only %0d reads outstanding at the macro", what, outstanding));
    main_reset_pulse(edges, ready_low);
    stall_pattern_on = ready_low;
    stalls_before = stall_cycles;

    // no beat before the first read after the release
    check_ready_after_release(what);
    wait_cycles(300);
    make_read_set("short_reset_after", 4);
    read_each(4, 300, what);
    stall_pattern_on = 0;
    wait_cycles(20);
    if (ready_low && stall_cycles == stalls_before)
      fail($sformatf("%s: cmd_ready was never low after the release (check +phy_stall_* plusargs)", what));

    // configuration and counters restart
    ring_poll(REG_ID, 100, value, waited);
    ring_expect(OP_READ, REG_SHARE + 8'd2, 32'h0, OP_OK, 32'd48, {what, ", SHARE2"});
    ring_expect(OP_READ, REG_REQS, 32'h0, OP_ERROR, 32'h0, {what, ", counter before the first snapshot"});
    check_counters(0, 0, what);
    $display("%s: %0d errors", what, errors - errors_before);
  endtask

  task automatic run_short_reset();
    for (int ready_low = 0; ready_low < 2; ready_low++)
      for (int late = 0; late < 2; late++)
        for (int edges = 1; edges <= 3; edges++)
          short_reset_case(edges, late, ready_low);
    if (late_returns == 0)
      fail("short_reset: the late macro model never returned a read on its first edge in reset");
    $display("short_reset: %0d reads returned by the late macro model on its first edge in reset", late_returns);
  endtask

  task automatic run_ring_reset();
    longint handled;
    logic [31:0] value;
    int waited;
    ring_write_share(1, 40);
    check_counters(0, 0, "ring_reset, before");
    load_set("ring_reset", 0);
    rsp_percent = 85;
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 1;
    start_ports(4'hF, 1);
    wait_cycles(400);
    ring_reset_pulse(10, handled);
    ring_poll(REG_ID, 100, value, waited);
    $display("ring_reset: node answered after %0d error answers", waited);
    ring_expect(OP_READ, REG_SHARE + 8'd1, 32'h0, OP_OK, 32'd40, "SHARE1 after ring reset");
    ring_expect(OP_READ, REG_SHARE + 8'd0, 32'h0, OP_OK, 32'd48, "SHARE0 after ring reset");
    ring_expect(OP_READ, REG_REQS, 32'h0, OP_ERROR, 32'h0, "counter before the first snapshot after ring reset");
    wait_done(30000, "ring_reset");
    check_counters(0, 0, "ring_reset, after");
  endtask

  // reads of one port held by its stalled link until they stop reaching the macro
  task automatic fill_until_still(int p, int still, output longint bursts);
    longint last;
    int quiet;
    quiet = 0;
    last = total_reads[p];
    while (quiet < still) begin
      @(posedge clk);
      if (total_reads[p] != last) begin
        last = total_reads[p];
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    bursts = total_reads[p];
  endtask

  // reads of one port in flight under a long macro latency, bounded by its share and the reserve
  task automatic share_in_flight(int p, logic [31:0] share, longint want);
    longint prior;
    longint first;
    for (int q = 0; q < PORTS; q++)
      vector_source[q] = q == p ? 0 : -1;
    load_set("ring_share", 0);
    for (int q = 0; q < PORTS; q++)
      vector_source[q] = q;
    ring_write_share(p, share);
    latency_override = 300;
    prior = total_reads[p];
    start_port(p, 1, 0);
    first = cycle;
    while (total_reads[p] == prior && cycle < first + 100)
      @(posedge clk);
    wait_cycles(150);
    if (total_reads[p] - prior != want)
      fail($sformatf("ring: share %0d of port %0d let %0d reads be in flight, expected %0d", share, p, total_reads[p] - prior,
                     want));
    latency_override = 0;
    wait_done(20000, $sformatf("share %0d of port %0d", share, p));
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [1:0] answer;
    int waited;
    longint edges[$];
    logic [47:0] flits[$];
    longint t_request;
    longint t_burst;
    longint t_written;
    longint prior;

    // every register, back to back
    flits.delete();
    flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h0));
    for (int p = 0; p < PORTS; p++)
      flits.push_back(flit(OP_READ, 6'd0, REG_SHARE + 8'(p), 32'h0));
    flits.push_back(flit(OP_READ, 6'd7, REG_ID, 32'h0));
    flits.push_back(flit(OP_OK, 6'd0, REG_ID, 32'h1234));
    flits.push_back(flit(OP_READ, 6'd0, REG_ID, 32'h0));
    ring_train(flits, edges);
    for (int i = 0; i < 5; i++)
      if (ring_got_valid[edges[i]] !== 1'b1 || ring_got_flit[edges[i]][47:46] !== OP_OK ||
          ring_got_flit[edges[i]][31:0] !== (i == 0 ? ID_VALUE : 32'd48))
        fail($sformatf("ring: back-to-back read %0d answered %h", i, ring_got_flit[edges[i]]));
    if (ring_got_flit[edges[7]][31:0] !== ID_VALUE)
      fail("ring: ID read after flits for other nodes answered wrongly");

    // counters before the first snapshot, read-only and unmapped addresses
    ring_expect(OP_READ, REG_REQS, 32'h0, OP_ERROR, 32'h0, "counter before the first snapshot");
    ring_expect(OP_WRITE, REG_ID, 32'h5555_0000, OP_ERROR, 32'h0, "write of ID");
    ring_expect(OP_WRITE, REG_REQS + 8'd5, 32'h1, OP_ERROR, 32'h0, "write of a counter");
    ring_expect(OP_WRITE, REG_STALLS, 32'h1, OP_ERROR, 32'h0, "write of STALLS");
    ring_expect(OP_WRITE, REG_BLOCKED, 32'h1, OP_ERROR, 32'h0, "write of BLOCKED");
    for (int i = 0; i < 8; i++) begin
      logic [7:0] unmapped [8];
      unmapped = '{8'h01, 8'h03, 8'h09, 8'h0F, 8'h22, 8'h30, 8'h80, 8'hFF};
      ring_expect(OP_READ, unmapped[i], 32'hA5A5_0000 + 32'(i), OP_ERROR, 32'h0, "read of an unmapped address");
      ring_expect(OP_WRITE, unmapped[i], 32'h5A5A_0000 + 32'(i), OP_ERROR, 32'h0, "write of an unmapped address");
    end
    ring_expect(OP_READ, REG_ID, 32'h0, OP_OK, ID_VALUE, "ID after the write attempt");
    ring_expect(OP_READ, REG_SNAPSHOT, 32'h0, OP_OK, 32'h0, "read of SNAPSHOT");

    // configuration: write, read back, and a second write while the first is carried
    ring_write_share(1, 32'h5A5A_5A25);
    ring_expect(OP_READ, REG_SHARE + 8'd1, 32'h0, OP_OK, 32'h25, "SHARE1 keeps bits 6:0");
    flits.delete();
    flits.push_back(flit(OP_WRITE, 6'd0, REG_SHARE + 8'd2, 32'd30));
    flits.push_back(flit(OP_WRITE, 6'd0, REG_SHARE + 8'd3, 32'd31));
    ring_train(flits, edges);
    if (ring_got_flit[edges[0]][47:46] !== OP_OK)
      fail("ring: a configuration write after a quiet period failed");
    if (ring_got_flit[edges[1]][47:46] !== OP_ERROR)
      fail("ring: a configuration write in the next ring cycle, while the first is carried, did not fail");
    share_shadow[2] = 30;
    repeat (12) @(posedge ring_clk);
    ring_expect(OP_READ, REG_SHARE + 8'd2, 32'h0, OP_OK, 32'd30, "SHARE2 after the first of two writes");
    ring_expect(OP_READ, REG_SHARE + 8'd3, 32'h0, OP_OK, 32'd48, "SHARE3 after a failed write");
    ring_write_share(1, 48);
    ring_write_share(2, 48);

    // snapshot: a counter read and a second snapshot while one is taken
    flits.delete();
    flits.push_back(flit(OP_WRITE, 6'd0, REG_SNAPSHOT, 32'h1));
    flits.push_back(flit(OP_READ, 6'd0, REG_REQS, 32'h0));
    ring_train(flits, edges);
    if (ring_got_flit[edges[0]][47:46] !== OP_OK || ring_got_flit[edges[1]][47:46] !== OP_ERROR)
      fail($sformatf("ring: snapshot then counter read answered %h, %h", ring_got_flit[edges[0]], ring_got_flit[edges[1]]));
    ring_poll(REG_REQS, 50, value, waited);
    flits.delete();
    flits.push_back(flit(OP_WRITE, 6'd0, REG_SNAPSHOT, 32'h1));
    flits.push_back(flit(OP_WRITE, 6'd0, REG_SNAPSHOT, 32'h1));
    ring_train(flits, edges);
    if (ring_got_flit[edges[0]][47:46] !== OP_OK || ring_got_flit[edges[1]][47:46] !== OP_ERROR)
      fail($sformatf("ring: two snapshots answered %h, %h", ring_got_flit[edges[0]], ring_got_flit[edges[1]]));
    ring_poll(REG_REQS, 50, value, waited);

    // counters after traffic with cmd_ready stalls
    load_set("ring_traffic", 0);
    rsp_percent = 75;
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 1;
    start_ports(4'hF, 1);
    wait_cycles(60);
    force_stall = 1;
    wait_cycles(37);
    force_stall = 0;
    wait_cycles(50);
    force_stall = 1;
    wait_cycles(5);
    force_stall = 0;
    wait_done(20000, "ring traffic");
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 0;
    check_counters(0, 0, "ring");

    // counters past bit 13: requests at the first snapshot, bursts, beats and stalls at the second
    load_set("ring_bulk", 0);
    start_ports(4'hF, 220);
    wait_done(40000, "ring bulk, first part");
    check_counters(0, 0, "ring bulk, first part");
    start_ports(4'hF, 420);
    wait_cycles(2000);
    force_stall = 1;
    wait_cycles(8300);
    force_stall = 0;
    wait_done(80000, "ring bulk, second part");
    for (int p = 0; p < PORTS; p++)
      $display("ring bulk: port %0d counts %0d requests, %0d read bursts, %0d write bursts, %0d beats", p,
               counted_requests[p], counted_reads[p], counted_writes[p], counted_beats[p]);
    $display("ring bulk: %0d stall cycles", stall_cycles - stalls_at_reset);
    check_counters(0, 0, "ring bulk, second part");

    // a share of 0 stops the slice's reads, and BLOCKED counts the cycles
    load_set("ring_share", 0);
    ring_write_share(0, 0);
    prior = total_reads[0];
    start_port(0, 1, 0);
    driver_total[0] = 1;
    burst_total[0] = 1;
    beat_total[0] = 1;
    while (driver_next[0] < 1)
      @(posedge clk);
    t_request = cycle;
    // long enough for BLOCKED to pass bit 13
    wait_cycles(8400);
    if (total_reads[0] != prior)
      fail("ring: slice 0 issued a read with a share of 0");
    ring_expect(OP_WRITE, REG_SHARE, 32'd48, OP_OK, 32'd48, "SHARE0 back to 48");
    share_shadow[0] = 48;
    t_written = cycle;
    while (total_reads[0] == prior && cycle < t_written + 500)
      @(posedge clk);
    t_burst = cycle;
    // 10 ring cycles for the configuration, then the grant and the command pipeline
    if (t_burst - t_written > 70)
      fail($sformatf("ring: the read was issued %0d cycles after SHARE0 was written back", t_burst - t_written));
    wait_done(2000, "share 0");
    check_counters(t_burst - t_request - 40, t_burst - t_request, "ring, share 0");

    // shares bound the entries that a port holds, and alone it stops at the reserve of 16 free
    share_in_flight(0, 48, 48);
    share_in_flight(0, 100, 48);
    share_in_flight(0, 10, 10);

    // another port's share after port 0's was written
    share_in_flight(2, 20, 20);
    ring_write_share(0, 48);
    ring_write_share(2, 48);
  endtask

  // directed cases
  task automatic directed_round_robin();
    int n;
    int seen;
    int checked;
    load_set("directed_rr", 0);
    port_sequence.delete();
    start_ports(4'hF, 1);
    wait_done(5000, "round robin");
    n = port_sequence.size();
    checked = 0;
    // leave out the first and last bursts, where not every slice has one queued
    for (int i = 16; i + 4 <= n - 32; i++) begin
      seen = 0;
      for (int j = 0; j < 4; j++)
        seen |= 1 << port_sequence[i + j];
      checked++;
      if (seen != 4'hF) begin
        fail($sformatf("round robin: bursts %0d to %0d came from ports %0d %0d %0d %0d", i, i + 3, port_sequence[i],
                       port_sequence[i + 1], port_sequence[i + 2], port_sequence[i + 3]));
        break;
      end
    end
    if (checked < 100)
      fail("round robin: too few bursts checked");
  endtask

  // reads in flight under a long latency: port 1 up to its share, port 2 up to the floor below the
  // reserve, and then port 0's read R and write W to one burst and port 3's writes beside them
  task automatic directed_full();
    longint prior [PORTS];
    longint prior_reads [PORTS];
    longint first;
    load_set("directed_full", 0);
    latency_override = 400;
    for (int p = 0; p < PORTS; p++) begin
      prior[p] = total_reads[p] + total_writes[p];
      prior_reads[p] = total_reads[p];
    end
    first = cycle;
    start_port(1, 1, 0);
    while (total_reads[1] - prior_reads[1] < 48 && cycle < first + 200)
      @(posedge clk);
    wait_cycles(30);
    start_port(2, 1, 0);
    while (total_reads[2] - prior_reads[2] < 4 && cycle < first + 300)
      @(posedge clk);
    wait_cycles(30);
    if (total_reads[1] - prior_reads[1] != 48 || total_reads[2] - prior_reads[2] != 4)
      fail($sformatf("directed: ports 1 and 2 were granted %0d and %0d reads in flight, expected 48 (share) and 4 (floor)",
                     total_reads[1] - prior_reads[1], total_reads[2] - prior_reads[2]));
    start_port(0, 1, 0);
    start_port(3, 1, 0);
    wait_cycles(150);
    if (cycle - first > 380)
      fail("directed: the reads in flight did not last until the check");
    if (total_reads[2] - prior_reads[2] != 4)
      fail($sformatf("directed: port 2 holds %0d entries below the reserve, above the floor of 4", total_reads[2] - prior_reads[2]));
    if (total_reads[0] + total_writes[0] - prior[0] != burst_count[0])
      fail($sformatf("directed: slice 0 issued %0d of %0d bursts with 12 entries free", total_reads[0] + total_writes[0] - prior[0],
                     burst_count[0]));
    if (total_writes[3] + total_reads[3] - prior[3] != 60)
      fail($sformatf("directed: port 3 issued %0d of 60 writes while port 2's read waited", total_writes[3] + total_reads[3] - prior[3]));
    latency_override = 0;
    wait_done(20000, "directed, share and floor");
  endtask

  task automatic run_directed();
    longint held;
    longint prior;
    int skip;
    longint granted;

    // scan mode holds the macro in reset with its command port idle
    @(negedge clk);
    scan_mode = 1'b1;
    scan_pins_low = 1;
    wait_cycles(20);
    @(negedge clk);
    scan_mode = 1'b0;
    scan_pins_low = 0;
    wait_cycles(10);

    load_set("directed_table", 0);
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = p == 1 ? 1 : 0;
    rsp_percent = 50;
    start_ports(4'hF, 1);
    wait_done(5000, "collision table");
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 0;

    directed_round_robin();
    directed_full();

    // empty read between A and C while the share is reached and the return FIFO is full;
    // the fillers alone first show how many reads a stalled port takes
    load_set("directed_empty", 0);
    rsp_mode[0] = 2;
    start_port(0, 1, 0);
    driver_total[0] = 90;
    burst_total[0] = 90;
    beat_total[0] = 90;
    prior = total_reads[0];
    fill_until_still(0, 400, held);
    held -= prior;
    rsp_mode[0] = 0;
    wait_done(5000, "directed, fillers");
    $display("directed: a stalled port takes %0d reads", held);
    load_set("directed_empty", 0);
    skip = 90 - int'(held) + 1;
    if (skip < 0) begin
      fail($sformatf("directed: %0d fillers cannot fill a share that holds %0d bursts", 90, held));
      skip = 0;
    end
    rsp_mode[0] = 2;
    start_port(0, 1, skip);
    fill_until_still(0, 400, granted);
    if (burst_next[0] != 91)
      fail($sformatf("directed: the stalled port issued bursts up to %0d, expected up to A1 (91)", burst_next[0]));
    wait_cycles(500);
    rsp_mode[0] = 1;
    rsp_percent = 40;
    wait_done(5000, "directed, empty read");
    rsp_mode[0] = 0;

    // the same with a share of one entry
    load_set("directed_share", 0);
    ring_write_share(0, 1);
    rsp_mode[0] = 1;
    rsp_percent = 60;
    start_port(0, 1, 0);
    wait_done(5000, "directed, share 1");
    rsp_mode[0] = 0;
    ring_write_share(0, 48);

    // four ports on the same bursts: every read word is whole, and every burst is issued
    load_set("directed_xport", 1);
    loose_order = 1;
    for (int i = 0; i < PORTS * BURST_MAX; i++)
      burst_used[i] = 0;
    for (int p = 0; p < PORTS; p++)
      rsp_mode[p] = 1;
    rsp_percent = 70;
    start_ports(4'hF, 1);
    wait_done(10000, "directed, ports on the same bursts");
    loose_order = 0;
  endtask

  // watchdog
  int watchdog_cycles = 300000;

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the bench cannot see the parameter, so the run states it
    if (!$value$plusargs("words_per_pass=%d", words_per_pass))
      words_per_pass = 16;
    void'($value$plusargs("error_lines=%d", error_lines));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stream": run_stream();
      "random": run_random();
      "cmd_stall": run_cmd_stall();
      "rsp_stall": run_rsp_stall();
      "main_reset": run_main_reset();
      "short_reset": run_short_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "directed": run_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);

    $display("test %s: %0d cycles, %0d macro commands, %0d errors", test_name, cycle, accepted, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
