// The two older rows of the sample window.
module history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic         test_mode,
  input  logic [127:0] newest,
  output logic [127:0] newer,          // w[8..15]
  output logic [127:0] older           // w[0..7]
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer <= '0;
      older <= '0;
    end else if (shift | test_mode) begin
      newer <= newest;
      older <= newer;
    end
  end

endmodule
