// Coefficient macro, 256 words of 128 bits.
module coef_ram (
  input  logic         clk,
  input  logic [7:0]   addr,
  input  logic         we,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (1'b1)
  );

endmodule
