// Sample input register, the newest row of the window.
module smp_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] smp_data_i,
  input  logic         smp_valid_i,
  input  logic         test_mode,
  output logic         load,           // the window shifts at the end of this cycle
  output logic [127:0] row,
  output logic         valid
);

  // No sample is taken while the block is in reset.
  assign load = smp_valid_i & rst_n;

  // The window starts from zero, so that the first symbols after a reset are defined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (load | test_mode) begin
      row <= smp_data_i;
    end
  end

  always_ff @(posedge clk) begin
    valid <= load;
  end

endmodule
