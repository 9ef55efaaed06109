`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  localparam int CHECKED = 600;

  int       length [CHAINS];
  int       longest;
  bit       stream [CHAINS][$];
  int       matched [CHAINS];
  int       mismatched [CHAINS];
  int       unknown_before [CHAINS];
  int       shifts;
  bit       lengths_ok;
  logic [15:0] lfsr;

  initial begin
    done = 0;
    errors = 0;
    longest = 0;
    lengths_ok = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("scan: no length for chain %0d", c);
        lengths_ok = 0;
        length[c] = 1;
      end
      if (length[c] > longest)
        longest = length[c];
      matched[c] = 0;
      mismatched[c] = 0;
      unknown_before[c] = 0;
    end

    // a maximal 16-bit LFSR seeded for each chain
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ 16'(c * 16'h1357 + 1);
      for (int k = 0; k < longest + CHECKED; k++) begin
        stream[c].push_back(lfsr[0]);
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  end

  // drive and sample between rising edges
  initial begin
    scan_in = '0;
    shifts = 0;
    #0.1;
    while (shifts < longest + CHECKED) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts < length[c] && $isunknown(scan_out[c]))
          unknown_before[c]++;
        if (shifts >= length[c] && shifts < length[c] + CHECKED) begin
          logic expected;
          // every SDFH stage gives out QN, so an odd length returns the stream inverted
          expected = stream[c][shifts - length[c]] ^ length[c][0];
          if (scan_out[c] === expected) begin
            matched[c]++;
          end else begin
            mismatched[c]++;
            if (mismatched[c] <= 3)
              $error("scan: chain %0d shows %b after %0d shifts, expected %b (bit %0d of its stream, length %0d)", c,
                     scan_out[c], shifts, expected, shifts - length[c], length[c]);
          end
        end
        scan_in[c] = stream[c][shifts];
      end
      shifts++;
    end
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d: unknown for %0d shifts, then %0d of %0d bits matched%s", c, length[c],
               unknown_before[c], matched[c], CHECKED, length[c][0] ? ", inverted" : "");
      if (matched[c] != CHECKED)
        errors++;
    end
    if (!lengths_ok)
      errors++;
    done = 1;
  end

endmodule
