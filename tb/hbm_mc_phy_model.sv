module hbm_mc_phy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [25:0]  cmd_addr,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_mask,
  output logic         rd_valid,
  output logic [511:0] rd_data
);

  import amc_tb_pkg::*;

  typedef struct {
    longint       due;
    longint       index;
    logic [511:0] data;
  } pending_t;

  int           latency;
  int           stall_start;
  int           stall_low;
  int           stall_high;
  int           stall_random;
  int unsigned  seed;
  int           late;
  logic [31:0]  noise;
  logic         rst_n_sampled;
  bit           late_edge;
  bit           late_drop;
  longint       cycle;
  logic [511:0] memory [logic [25:0]];
  pending_t     pending[$];

  // settings
  initial begin
    latency = 32;
    stall_start = 0;
    stall_low = 0;
    stall_high = 0;
    stall_random = 0;
    seed = 1;
    late = 0;
    void'($value$plusargs("phy_latency=%d", latency));
    void'($value$plusargs("phy_stall_start=%d", stall_start));
    void'($value$plusargs("phy_stall_low=%d", stall_low));
    void'($value$plusargs("phy_stall_high=%d", stall_high));
    void'($value$plusargs("phy_stall_random=%d", stall_random));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phy_reset_late=%d", late));
    reset_late = late != 0;
    if (latency < 2) begin
      $error("hbm_mc_phy: phy_latency must be 2 or more");
      latency = 2;
    end
    noise = 32'h1234_5678 ^ seed;
    cycle = 0;
    rst_n_sampled = 1'b0;
    late_drop = 0;
    pending.delete();
    cmd_ready = 1'b1;
    rd_valid = 1'b0;
    rd_data = 'x;
  end

  function automatic logic [511:0] stored(logic [25:0] burst);
    logic [511:0] value;
    if (memory.exists(burst))
      return memory[burst];
    for (int w = 0; w < 16; w++)
      value[32 * w +: 32] = initial_word({burst, w[3:0]});
    return value;
  endfunction

  // ready pattern for the next cycle: high first, then low, from stall_start on
  function automatic logic ready_next();
    logic ready;
    ready = 1'b1;
    if (stall_pattern_on && cycle + 1 >= stall_start) begin
      if (stall_low > 0 && ((cycle + 1 - stall_start) % (stall_low + stall_high)) >= stall_high)
        ready = 1'b0;
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      if (stall_random > 0 && (noise % 100) < stall_random)
        ready = 1'b0;
    end
    if (force_stall)
      ready = 1'b0;
    return ready;
  endfunction

  // input rules
  always @(posedge clk) begin
    if (scan_pins_low && (rst_n !== 1'b0 || cmd_valid !== 1'b0))
      $error("hbm_mc_phy: rst_n %b and cmd_valid %b while scan_mode is 1", rst_n, cmd_valid);
    if (checks_on) begin
      if ($isunknown(rst_n))
        $error("hbm_mc_phy: rst_n is unknown");
      else if (!rst_n && cmd_valid !== 1'b0)
        $error("hbm_mc_phy: cmd_valid is %b while rst_n is low", cmd_valid);
      else if (rst_n && $isunknown(cmd_valid))
        $error("hbm_mc_phy: cmd_valid is unknown");
      else if (rst_n && cmd_valid && $isunknown({cmd_write, cmd_addr}))
        $error("hbm_mc_phy: cmd_write or cmd_addr unknown with cmd_valid high");
      else if (rst_n && cmd_valid && cmd_write === 1'b1 && $isunknown(wr_mask))
        $error("hbm_mc_phy: wr_mask unknown with a write command");
      else if (rst_n && cmd_valid && cmd_write === 1'b1) begin
        for (int k = 0; k < 64; k++)
          if (wr_mask[k] && $isunknown(wr_data[8 * k +: 8]))
            $error("hbm_mc_phy: wr_data byte %0d unknown under its mask bit", k);
      end
    end
  end

  // commands in order, read data a fixed time after the command
  always @(posedge clk) begin
    command_t     command;
    logic [511:0] value;

    // cycle counts rising edges from 1, as the bench does
    cycle++;
    if (!cmd_ready && checks_on)
      stall_cycles++;

    // with reset_late, the first edge that samples rst_n low still returns a read, which the
    // integration guide leaves open; the pending reads are dropped on the next edge, even when
    // that edge samples rst_n high again
    late_edge = reset_late && checks_on && rst_n === 1'b0 && rst_n_sampled === 1'b1;
    rst_n_sampled = rst_n;

    // nothing is executed before the bench has seen the reset act
    if ((rst_n !== 1'b1 || !checks_on || late_drop) && !late_edge) begin
      pending.delete();
      outstanding = 0;
      rd_valid <= 1'b0;
      rd_data <= 'x;
    end else begin
      if (!late_edge && cmd_valid === 1'b1 && cmd_ready) begin
        value = stored(cmd_addr);
        command.write = cmd_write;
        command.addr = cmd_addr;
        command.mask = cmd_write ? wr_mask : 64'd0;
        command.data = cmd_write ? wr_data : 512'd0;
        command.index = accepted;
        command.cycle = cycle;
        commands.push_back(command);
        if (cmd_write) begin
          for (int k = 0; k < 64; k++)
            if (wr_mask[k])
              value[8 * k +: 8] = wr_data[8 * k +: 8];
          memory[cmd_addr] = value;
        end else begin
          pending.push_back('{due: cycle + (latency_override >= 2 ? latency_override : latency), index: accepted,
                              data: value});
          outstanding++;
        end
        accepted++;
      end

      // a shorter latency set while reads are pending still returns them in order
      if (pending.size() > 0 && pending[0].due <= cycle + 1) begin
        rd_valid <= 1'b1;
        rd_data <= pending[0].data;
        returns.push_back('{index: pending[0].index, cycle: cycle + 1});
        void'(pending.pop_front());
        outstanding--;
        if (late_edge)
          late_returns++;
      end else begin
        rd_valid <= 1'b0;
        rd_data <= 'x;
      end
    end

    late_drop = late_edge;
    cmd_ready <= ready_next();
  end

endmodule
