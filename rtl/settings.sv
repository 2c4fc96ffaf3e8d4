// Clock side of the ring crossing, settings registers and coefficient writes.
module settings
  import deveron_pkg::*;
(
  input  logic        clk,            // clk_g
  input  logic        rst_n,          // rst_sync_n
  input  logic        ring_rst_n,     // ring_rst_clk_n
  input  logic        test_mode,
  input  logic        req_toggle,     // ring domain
  input  logic [15:0] write_addr,     // ring domain, held while the request is out
  input  logic [15:0] write_data,
  output logic        ack_toggle,
  output logic [1:0]  result,
  output logic [23:0] ratio,
  output logic [15:0] inv_ratio,
  output logic [4:0]  rows,
  output logic        interp,
  output logic        bank,
  output logic        commit,
  output logic        epoch,
  output logic        cw_valid,
  output logic [2:0]  cw_part,
  output logic [15:0] cw_data,
  output logic        cw_bank,
  output logic [7:0]  cw_phase
);

  localparam logic [23:0] RATIO_RESET = 24'h124925;
  localparam logic [23:0] RATIO_MIN = 24'h124925;
  localparam logic [23:0] RATIO_MAX = 24'h200000;
  localparam logic [15:0] INV_RATIO_RESET = 16'he000;
  localparam logic [4:0]  ROWS_RESET = 5'd7;

  localparam logic [15:0] ADDR_RATIO_LO = 16'h0000;
  localparam logic [15:0] ADDR_RATIO_HI = 16'h0001;
  localparam logic [15:0] ADDR_INV_RATIO = 16'h0002;
  localparam logic [15:0] ADDR_PILOT_CFG = 16'h0003;
  localparam logic [15:0] ADDR_BANK_SEL = 16'h0004;

  logic        req_sync;
  logic        req_seen;
  logic        req_done;
  logic        act;
  logic        in_reset;
  logic        is_coef;
  logic        to_active;
  logic        settings_ok;
  logic [1:0]  code;
  logic        accepted;
  logic [23:0] ratio_shadow;
  logic [15:0] inv_ratio_shadow;
  logic [4:0]  rows_shadow;
  logic        interp_shadow;

  // REQUEST CROSSING
  // These flops have no reset, so that neither reset repeats or loses a write.
  // The third request flop lets the ring reset copy arrive first.
  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    req_seen <= req_sync;
    req_done <= req_seen;
    ack_toggle <= req_done;
  end

  assign act = req_seen ^ req_done;

  // DECODE
  assign in_reset = ~rst_n | ~ring_rst_n;
  assign is_coef = write_addr[15:12] == 4'h8;
  assign to_active = write_addr[11] == bank;
  assign settings_ok = (ratio_shadow >= RATIO_MIN) & (ratio_shadow <= RATIO_MAX) & (rows_shadow != 5'd0) & (rows_shadow <= 5'd16);

  always_comb begin
    if (in_reset) begin
      code = RESULT_RESET;
    end else if (is_coef) begin
      code = to_active ? RESULT_ACTIVE : RESULT_DONE;
    end else if (write_addr == ADDR_BANK_SEL) begin
      code = settings_ok ? RESULT_DONE : RESULT_ADDRESS;
    end else if (write_addr <= ADDR_PILOT_CFG) begin
      code = RESULT_DONE;
    end else begin
      code = RESULT_ADDRESS;
    end
  end

  assign accepted = act & (code == RESULT_DONE);

  // The result changes one cycle before the acknowledge toggle, so that the
  // ring side never sees the toggle ahead of the result.
  always_ff @(posedge clk) begin
    if (act | test_mode) begin
      result <= code;
    end
  end

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_shadow[15:0] <= RATIO_RESET[15:0];
    end else if ((accepted & (write_addr == ADDR_RATIO_LO)) | test_mode) begin
      ratio_shadow[15:0] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_shadow[23:16] <= RATIO_RESET[23:16];
    end else if ((accepted & (write_addr == ADDR_RATIO_HI)) | test_mode) begin
      ratio_shadow[23:16] <= write_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ratio_shadow <= INV_RATIO_RESET;
    end else if ((accepted & (write_addr == ADDR_INV_RATIO)) | test_mode) begin
      inv_ratio_shadow <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_shadow <= ROWS_RESET;
      interp_shadow <= 1'b0;
    end else if ((accepted & (write_addr == ADDR_PILOT_CFG)) | test_mode) begin
      rows_shadow <= write_data[4:0];
      interp_shadow <= write_data[8];
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio <= RATIO_RESET;
      inv_ratio <= INV_RATIO_RESET;
      rows <= ROWS_RESET;
      interp <= 1'b0;
      bank <= 1'b0;
    end else if ((accepted & (write_addr == ADDR_BANK_SEL)) | test_mode) begin
      ratio <= ratio_shadow;
      inv_ratio <= inv_ratio_shadow;
      rows <= rows_shadow;
      interp <= interp_shadow;
      bank <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      epoch <= 1'b0;
    end else begin
      commit <= accepted & (write_addr == ADDR_BANK_SEL);
      epoch <= epoch ^ (accepted & (write_addr == ADDR_BANK_SEL));
    end
  end

  // COEFFICIENT WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= accepted & is_coef;
    end
  end

  always_ff @(posedge clk) begin
    if ((accepted & is_coef) | test_mode) begin
      cw_part <= write_addr[2:0];
      cw_data <= write_data;
      cw_bank <= write_addr[11];
      cw_phase <= write_addr[10:3];
    end
  end

endmodule
