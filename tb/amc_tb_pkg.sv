package amc_tb_pkg;

  typedef struct packed {
    logic         write;
    logic [25:0]  addr;
    logic [63:0]  mask;
    logic [511:0] data;
    longint       index;
    longint       cycle;
  } command_t;

  typedef struct packed {
    longint index;
    longint cycle;
  } return_t;

  // macro model to bench
  command_t commands[$];
  return_t  returns[$];
  longint   accepted = 0;
  longint   stall_cycles = 0;
  int       outstanding = 0;
  longint   late_returns = 0;

  // bench to macro model
  bit checks_on = 0;
  bit stall_pattern_on = 1;
  bit force_stall = 0;
  bit scan_pins_low = 0;
  int latency_override = 0;
  bit reset_late = 0;

  function automatic logic [31:0] initial_word(logic [29:0] word);
    logic [31:0] x;
    x = {2'b00, word} * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

endpackage
