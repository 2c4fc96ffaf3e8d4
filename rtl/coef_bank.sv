// Both coefficient banks of one lane, each with its own write assembly register.
// Kept as its own level, so that synthesis does not merge the copies.
(* keep_hierarchy *)
module coef_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [7:0]   addr_a,
  input  logic [7:0]   addr_b,
  input  logic         we_a,
  input  logic         we_b,
  input  logic         rd_bank,
  input  logic         cw_valid,
  input  logic [2:0]   cw_part,
  input  logic         cw_bank,
  input  logic [15:0]  cw_data,
  output logic [127:0] coef_a,
  output logic [127:0] coef_b,
  output logic         bank
);

  // The macros sit on opposite sides of the lane, so each one gets its own
  // word register and only the 16-bit write bus has to reach both sides.
  logic [7:0][15:0] word_a;
  logic [7:0][15:0] word_b;

  // MACROS
  coef_ram u_ram_a (
    .clk   (clk),
    .addr  (addr_a),
    .we    (we_a),
    .wdata (word_a),
    .rdata (coef_a)
  );

  coef_ram u_ram_b (
    .clk   (clk),
    .addr  (addr_b),
    .we    (we_b),
    .wdata (word_b),
    .rdata (coef_b)
  );

  // BANK DELAY
  // The bank select follows the read by one cycle, like the macro output.
  always_ff @(posedge clk) begin
    bank <= rd_bank;
  end

  // WRITE BUS
  // Registered here, beside the macros, because the bus runs from the hub to
  // the farthest column. The write address leaves the hub one cycle later to
  // match.
  logic        part_valid;
  logic [2:0]  part;
  logic        part_bank;
  logic [15:0] part_data;

  always_ff @(posedge clk) begin
    part_valid <= cw_valid;
    part <= cw_part;
    part_bank <= cw_bank;
    part_data <= cw_data;
  end

  // WRITE ASSEMBLY
  for (genvar p = 0; p < 8; p++) begin : g_part
    always_ff @(posedge clk) begin
      if ((part_valid & ~part_bank & (part == 3'(p))) | test_mode) begin
        word_a[p] <= part_data;
      end
    end

    always_ff @(posedge clk) begin
      if ((part_valid & part_bank & (part == 3'(p))) | test_mode) begin
        word_b[p] <= part_data;
      end
    end
  end

endmodule
