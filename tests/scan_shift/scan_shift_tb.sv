`timescale 1ps/1ps

module scan_shift_tb;

  // Chain count, lengths and polarities traced from the netlist
  `include "scan_shift_chains.svh"

  // A delay is measured up to LONGEST + 192, with at least 64 bits compared.
  localparam int MIN_OVERLAP = 64;
  localparam int CYCLES = LONGEST + 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #500 clk = ~clk;

  // Every clock port takes clk, test_mode and scan_en are high, other inputs low.
  `include "scan_shift_dut.svh"

  // SHIFT
  // in_bits[j][t] is captured at clk edge t, out_bits[j][t] is scan_out[j]
  // after edge t, so a chain of L flops gives out[t] = in[t-L+1], inverted
  // when L plus the inverters between the flops is odd.
  logic in_bits [CHAINS][CYCLES];
  logic out_bits [CHAINS][CYCLES];
  int   seed = 11;

  initial begin
    for (int j = 0; j < CHAINS; j++) begin
      in_bits[j][0] = 1'($random(seed));
      scan_in[j] = in_bits[j][0];
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int j = 0; j < CHAINS; j++) begin
        out_bits[j][t] = scan_out[j];
        if (t + 1 < CYCLES) begin
          in_bits[j][t+1] = 1'($random(seed));
          scan_in[j] = in_bits[j][t+1];
        end
      end
    end
    judge();
  end

  // A delay fits when every output bit from the first one it reaches matches.
  function automatic bit fits(int chain, int delay, bit invert);
    for (int t = delay - 1; t < CYCLES; t++) begin
      if (out_bits[chain][t] !== (in_bits[chain][t-delay+1] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  task automatic judge();
    int failures = 0;
    for (int j = 0; j < CHAINS; j++) begin
      int measured = -1;
      bit inverted = 1'b0;
      for (int delay = 1; delay <= CYCLES - MIN_OVERLAP && measured < 0; delay++) begin
        if (fits(j, delay, 1'b0)) begin
          measured = delay;
        end else if (fits(j, delay, 1'b1)) begin
          measured = delay;
          inverted = 1'b1;
        end
      end
      if (measured < 0) begin
        $display("scan_shift: chain %0d: expected %0d cycles, the pattern never comes out", j, chain_length(j));
        failures++;
      end else if (measured != chain_length(j) || inverted != chain_inverts(j)) begin
        $display("scan_shift: chain %0d: expected %0d cycles, %s, came out after %0d, %s", j,
          chain_length(j), polarity(chain_inverts(j)), measured, polarity(inverted));
        failures++;
      end else begin
        $display("scan_shift: chain %0d: %0d flops, came out after %0d cycles, %s", j,
          chain_length(j), measured, polarity(inverted));
      end
    end
    if (failures == 0) begin
      $display("PASS scan_shift: %0d chains shift their length, %0d cycles simulated", CHAINS, CYCLES);
      $finish(0);
    end
    $display("FAIL scan_shift: %0d of %0d chains wrong", failures, CHAINS);
    $fatal(1, "scan_shift failed");
  endtask

endmodule
