// One filter tap: window select, bank select and the I and Q multipliers.
module lane_tap (
  input  logic         clk,
  input  logic [2:0]   stage_enable,   // loads at the ends of L1, L2 and L3
  input  logic [143:0] candidates,     // w[15-t+o] at 16o+15:16o, o = 0 to 8
  input  logic [8:0]   offset_select,  // one-hot offset
  input  logic [7:0]   coef_a,
  input  logic [7:0]   coef_b,
  input  logic         bank,
  output logic [15:0]  product_i,
  output logic [15:0]  product_q
);

  logic [15:0] sample_d;
  logic [15:0] sample_q;
  logic [7:0]  coef_q;
  logic [8:0]  coef_pairs;
  logic [3:0]  booth_one;
  logic [3:0]  booth_two;
  logic [3:0]  booth_neg;

  // WINDOW SELECT
  always_comb begin
    sample_d = '0;
    for (int o = 0; o < 9; o++) begin
      sample_d |= candidates[16*o +: 16] & {16{offset_select[o]}};
    end
  end

  // The coefficient path is only the bank mux, because the macro read and
  // the wire across the gap take most of the cycle.
  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      sample_q <= sample_d;
      coef_q <= bank ? coef_b : coef_a;
    end
  end

  // BOOTH DIGITS, shared by I and Q
  assign coef_pairs = {coef_q, 1'b0};

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      booth_one[d] = coef_pairs[2*d+1] ^ coef_pairs[2*d];
      booth_two[d] = (coef_pairs[2*d+2] & ~coef_pairs[2*d+1] & ~coef_pairs[2*d])
                   | (~coef_pairs[2*d+2] & coef_pairs[2*d+1] & coef_pairs[2*d]);
      booth_neg[d] = coef_pairs[2*d+2];
    end
  end

  // MULTIPLIERS
  lane_multiplier u_mul_i (
    .clk          (clk),
    .stage_enable (stage_enable[2:1]),
    .booth_one    (booth_one),
    .booth_two    (booth_two),
    .booth_neg    (booth_neg),
    .sample       (sample_q[15:8]),
    .product      (product_i)
  );

  lane_multiplier u_mul_q (
    .clk          (clk),
    .stage_enable (stage_enable[2:1]),
    .booth_one    (booth_one),
    .booth_two    (booth_two),
    .booth_neg    (booth_neg),
    .sample       (sample_q[7:0]),
    .product      (product_q)
  );

endmodule
