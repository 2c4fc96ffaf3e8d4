// Adder tree of one component: the tap products to a 20-bit sum in three stages.
module lane_adder_tree
  import deveron_pkg::TAPS;
(
  input  logic                  clk,
  input  logic [2:0]            stage_enable,  // loads at the ends of L4, L5 and L6
  input  logic [TAPS-1:0][15:0] products,
  output logic [19:0]           sum
);

  // Each product enters with its sign bit inverted, which adds 2**15 and
  // makes it unsigned, so the tree needs no sign extension. The bias is
  // taken off again in the final add.
  localparam logic [19:0] BIAS = 20'(-(TAPS * 32768));

  logic [15:0][19:0] operands;
  logic [7:0][19:0]  level_a;
  logic [3:0][19:0]  level_b;
  logic [3:0][19:0]  partial4_q;
  logic [1:0][19:0]  level_c;
  logic [1:0][19:0]  partial2_q;

  // 4:2 compressor from two carry-save adders, sum in word 0 and carry in word 1
  function automatic logic [1:0][19:0] compress(input logic [3:0][19:0] x);
    logic [19:0] sum_first;
    logic [19:0] carry_first;
    sum_first = x[0] ^ x[1] ^ x[2];
    carry_first = ((x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2])) << 1;
    compress[0] = sum_first ^ carry_first ^ x[3];
    compress[1] = ((sum_first & carry_first) | (sum_first & x[3]) | (carry_first & x[3])) << 1;
  endfunction

  // OPERANDS
  for (genvar k = 0; k < 16; k++) begin : g_operand
    if (k < TAPS) begin : g_tap
      assign operands[k] = {4'b0000, ~products[k][15], products[k][14:0]};
    end else begin : g_pad
      assign operands[k] = '0;
    end
  end

  // L4: SIXTEEN ROWS TO FOUR
  for (genvar g = 0; g < 4; g++) begin : g_level_a
    assign level_a[2*g +: 2] = compress(operands[4*g +: 4]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_b
    assign level_b[2*g +: 2] = compress(level_a[4*g +: 4]);
  end

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      partial4_q <= level_b;
    end
  end

  // L5: FOUR ROWS TO TWO
  assign level_c = compress(partial4_q);

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      partial2_q <= level_c;
    end
  end

  // L6: FINAL ADD
  always_ff @(posedge clk) begin
    if (stage_enable[2]) begin
      sum <= partial2_q[0] + partial2_q[1] + BIAS;
    end
  end

endmodule
