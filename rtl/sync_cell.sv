// Two-flop synchronizer for one bit.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
