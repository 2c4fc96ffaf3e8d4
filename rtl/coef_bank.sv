// Both coefficient banks of one lane and their write assembly register.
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
  input  logic [15:0]  cw_data,
  output logic [127:0] coef_a,
  output logic [127:0] coef_b,
  output logic         bank
);

  logic [7:0][15:0] word;

  // MACROS
  coef_ram u_ram_a (
    .clk   (clk),
    .addr  (addr_a),
    .we    (we_a),
    .wdata (word),
    .rdata (coef_a)
  );

  coef_ram u_ram_b (
    .clk   (clk),
    .addr  (addr_b),
    .we    (we_b),
    .wdata (word),
    .rdata (coef_b)
  );

  // BANK DELAY
  // The bank select follows the read by one cycle, like the macro output.
  always_ff @(posedge clk) begin
    bank <= rd_bank;
  end

  // WRITE ASSEMBLY
  for (genvar p = 0; p < 8; p++) begin : g_part
    always_ff @(posedge clk) begin
      if ((cw_valid & (cw_part == 3'(p))) | test_mode) begin
        word[p] <= cw_data;
      end
    end
  end

endmodule
