// Two-stage 8x8 signed multiplier on radix-4 Booth digits of the coefficient.
module lane_multiplier (
  input  logic        clk,
  input  logic [1:0]  stage_enable,  // loads at the ends of L2 and L3
  input  logic [3:0]  booth_one,
  input  logic [3:0]  booth_two,
  input  logic [3:0]  booth_neg,
  input  logic [7:0]  sample,
  output logic [15:0] product
);

  logic [8:0]       sample_ext;
  logic [3:0][8:0]  digit_product;
  logic [15:0]      row0;
  logic [15:0]      row1;
  logic [15:0]      row2;
  logic [15:0]      row3;
  logic [15:0]      row_neg;
  logic [15:0]      sum1;
  logic [15:0]      carry1;
  logic [15:0]      sum2;
  logic [15:0]      carry2;
  logic [15:0]      sum3;
  logic [15:0]      carry3;
  logic [15:0]      sum_q;
  logic [15:0]      carry_q;

  // BOOTH PARTIAL PRODUCTS
  assign sample_ext = {sample[7], sample};

  for (genvar d = 0; d < 4; d++) begin : g_digit
    assign digit_product[d] = (({9{booth_one[d]}} & sample_ext) | ({9{booth_two[d]}} & {sample_ext[7:0], 1'b0}))
                            ^ {9{booth_neg[d]}};
  end

  // Sign extension is folded into constant ones (0xAB00 in total), and each
  // negative digit's +1 sits in a free low bit of the next row. The top
  // digit's +1 has no free slot and gets a row of its own.
  assign row0 = {5'b00000, ~digit_product[0][8], digit_product[0][8], digit_product[0]};
  assign row1 = {4'b0000, 1'b1, ~digit_product[1][8], digit_product[1][7:0], 1'b0, booth_neg[0]};
  assign row2 = {2'b00, 1'b1, ~digit_product[2][8], digit_product[2][7:0], 1'b0, booth_neg[1], 2'b00};
  assign row3 = {1'b1, ~digit_product[3][8], digit_product[3][7:0], 1'b0, booth_neg[2], 4'b0000};
  assign row_neg = {9'b0, booth_neg[3], 6'b0};

  // CARRY-SAVE REDUCTION, five rows to two
  assign sum1 = row0 ^ row1 ^ row2;
  assign carry1 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;

  assign sum2 = sum1 ^ carry1 ^ row3;
  assign carry2 = ((sum1 & carry1) | (sum1 & row3) | (carry1 & row3)) << 1;

  assign sum3 = sum2 ^ carry2 ^ row_neg;
  assign carry3 = ((sum2 & carry2) | (sum2 & row_neg) | (carry2 & row_neg)) << 1;

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      sum_q <= sum3;
      carry_q <= carry3;
    end
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      product <= sum_q + carry_q;
    end
  end

endmodule
