// Window register that feeds the lanes of one tile column.
// Kept as its own level, so that synthesis does not merge the copies.
(* keep_hierarchy *)
module bcast_pipe (
  input  logic         clk,
  input  logic         load,
  input  logic         test_mode,
  input  logic [383:0] window_i,
  output logic [383:0] window_o
);

  // The window changes only after a valid row, so the copy loads only then.
  always_ff @(posedge clk) begin
    if (load | test_mode) begin
      window_o <= window_i;
    end
  end

endmodule
