// Polyphase filter lane: one symbol per clk cycle, two per clk_div2 word.
module deveron_lane
  import deveron_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_div2,
  input  logic                       rst_n,
  input  logic [WINDOW*SAMPLE_W-1:0] bcast_i,
  input  logic [3:0]                 offset_i,
  input  logic                       valid_i,
  input  logic [COEF_W-1:0]          coef_a_i,
  input  logic [COEF_W-1:0]          coef_b_i,
  input  logic                       bank_i,
  output logic [2*SAMPLE_W-1:0]      sym_o,
  output logic [1:0]                 sym_valid_o,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       scan_en,      // connected at scan insertion
  input  logic [LANE_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]     scan_out
);

  // Stage Lk is the k-th clk cycle after the window was at the pins.
  logic [7:0]                 valid_q;         // bit k: valid at the end of Lk
  logic [7:1]                 stage_enable;    // bit k: load the data registers at the end of Lk
  logic [WINDOW*SAMPLE_W-1:0] window_q;
  logic [3:0]                 offset_q;
  logic [8:0]                 offset_select;
  logic [TAPS-1:0][15:0]      products_i;
  logic [TAPS-1:0][15:0]      products_q;
  // Bits 5:0 of the sums only make the carry into bit 6, and synthesis
  // drops their registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]                acc_i;
  logic [19:0]                acc_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]                result_q;
  logic [15:0]                hold_q;
  logic                       hold_valid_q;

  assign scan_out = '0;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      hold_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[6:0], valid_i};
      hold_valid_q <= valid_q[7];
    end
  end

  // The enables become clock gates in synthesis. Test mode opens them all.
  assign stage_enable = valid_q[6:0] | {7{test_mode}};

  // L0: INPUT REGISTERS
  // These load in every cycle. A clock gate here would take its enable
  // straight from the valid_i pin, too late for the gate's setup once the
  // tree is built.
  always_ff @(posedge clk) begin
    window_q <= bcast_i;
    offset_q <= offset_i;
  end

  // L1 TO L3: TAPS
  always_comb begin
    for (int o = 0; o < 9; o++) begin
      offset_select[o] = offset_q == 4'(o);
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    lane_tap u_tap (
      .clk           (clk),
      .stage_enable  (stage_enable[3:1]),
      .candidates    (window_q[SAMPLE_W*(15-t) +: 9*SAMPLE_W]),
      .offset_select (offset_select),
      .coef_a        (coef_a_i[8*t +: 8]),
      .coef_b        (coef_b_i[8*t +: 8]),
      .bank          (bank_i),
      .product_i     (products_i[t]),
      .product_q     (products_q[t])
    );
  end

  // L4 TO L6: ADDER TREES
  lane_adder_tree u_tree_i (
    .clk          (clk),
    .stage_enable (stage_enable[6:4]),
    .products     (products_i),
    .sum          (acc_i)
  );

  lane_adder_tree u_tree_q (
    .clk          (clk),
    .stage_enable (stage_enable[6:4]),
    .products     (products_q),
    .sum          (acc_q)
  );

  // L7: ROUND AND SATURATE
  // Adding 64 before the shift is adding bit 6 after it. Bits 5:0 play no part.
  function automatic logic [7:0] round_saturate(input logic [19:6] acc);
    logic [12:0] rounded;
    rounded = acc[19:7] + 13'(acc[6]);
    if (rounded[12:7] == {6{rounded[12]}}) begin
      return rounded[7:0];
    end
    return rounded[12] ? 8'h80 : 8'h7f;
  endfunction

  always_ff @(posedge clk) begin
    if (stage_enable[7]) begin
      result_q <= {round_saturate(acc_i[19:6]), round_saturate(acc_q[19:6])};
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (valid_q[7] | test_mode) begin
      hold_q <= result_q;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      sym_o <= '0;
      sym_valid_o <= '0;
    end else begin
      sym_o <= {valid_q[7] ? result_q : 16'h0000, hold_valid_q ? hold_q : 16'h0000};
      sym_valid_o <= {valid_q[7], hold_valid_q};
    end
  end

endmodule
