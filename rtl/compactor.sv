// Symbol compactor, symbol port register and drop count.
module compactor
  import deveron_pkg::*;
(
  input  logic                   clk,            // clk_g
  input  logic                   clk_div2,
  input  logic                   clk_div4,
  input  logic                   rst_n,          // clk domain
  input  logic                   div2_rst_n,     // clk_div2 domain
  input  logic                   div4_rst_n,     // clk_div4 domain
  input  logic [LANES-1:0][31:0] lane_sym,
  input  logic [LANES-1:0][1:0]  lane_sym_valid,
  input  logic                   stretch_word,
  input  logic                   div2_edge,
  input  logic [3:0]             issue_count,    // symbols issued in the previous cycle
  output logic [255:0]           sym_data_o,
  output logic [4:0]             sym_count_o,
  output logic                   frm_drop_o,
  output logic [15:0]            frm_drop_count_o
);

  // Cycles from the issue count register to the lanes' result registers
  localparam int RESULT_DELAY = 8;

  logic [LANES-1:0][31:0]      sym_q;
  logic [LANES-1:0][1:0]       valid_q;
  logic [LANES-1:0][15:0]      early;
  logic [LANES-1:0][15:0]      later;
  logic [LANES:0]              shift;
  logic [15:0][15:0]           packed_word;
  logic [LANES-1:0][3:0]       early_sum;
  logic [LANES-1:0][3:0]       later_sum;
  logic [4:0]                  word_count;
  logic [RESULT_DELAY-1:0][3:0] count_pipe;
  logic [3:0]                  result_count_q;
  logic                        div2_edge_q;
  logic [4:0]                  lost_held;
  logic [4:0]                  lost_word;
  logic [16:0]                 drop_sum;
  logic [15:0]                 drop_total;

  // STAGE 1
  // The lanes' output registers clear at the clk_div2 edge in reset, so at
  // that edge they still hold the symbols of before it. The data register
  // clears with the valid one, since the packing does not mask.
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      sym_q <= '0;
      valid_q <= '0;
    end else begin
      sym_q <= lane_sym;
      valid_q <= lane_sym_valid;
    end
  end

  // PACKING
  // Valid lanes are always the lowest ones, so the later cycle's symbols
  // shift up by the number of valid early ones. The lanes send zero data
  // where a symbol is not valid, so the slots are ORed without a mask.
  for (genvar k = 0; k < LANES; k++) begin : g_slot
    assign early[k] = sym_q[k][15:0];
    assign later[k] = sym_q[k][31:16];
  end

  assign shift[0] = ~valid_q[0][0];
  assign shift[LANES] = valid_q[LANES-1][0];

  for (genvar k = 1; k < LANES; k++) begin : g_shift
    assign shift[k] = valid_q[k-1][0] & ~valid_q[k][0];
  end

  // Slot j takes later[j-s] when the shift is s.
  for (genvar j = 0; j < 2 * LANES; j++) begin : g_word
    logic [LANES:0][15:0] term;
    for (genvar s = 0; s <= LANES; s++) begin : g_term
      if (j - s >= 0 && j - s < LANES) begin : g_used
        assign term[s] = shift[s] ? later[j-s] : 16'd0;
      end else begin : g_none
        assign term[s] = 16'd0;
      end
    end
    logic [LANES:0][15:0] merged;
    if (j < LANES) begin : g_early
      assign merged[0] = term[0] | early[j];
    end else begin : g_later
      assign merged[0] = term[0];
    end
    for (genvar s = 1; s <= LANES; s++) begin : g_or
      assign merged[s] = merged[s-1] | term[s];
    end
    assign packed_word[j] = merged[LANES];
  end

  // COUNT
  assign early_sum[0] = 4'(valid_q[0][0]);
  assign later_sum[0] = 4'(valid_q[0][1]);

  for (genvar k = 1; k < LANES; k++) begin : g_count
    assign early_sum[k] = early_sum[k-1] + 4'(valid_q[k][0]);
    assign later_sum[k] = later_sum[k-1] + 4'(valid_q[k][1]);
  end

  assign word_count = 5'(early_sum[LANES-1]) + 5'(later_sum[LANES-1]);

  // STAGE 2
  // The word launched where a whole-counter hold starts carries nothing, so a
  // neighbour that samples it twice takes nothing twice.
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n | stretch_word) begin
      sym_data_o <= '0;
      sym_count_o <= '0;
    end else begin
      sym_data_o <= packed_word;
      sym_count_o <= word_count;
    end
  end

  // DROP COUNT
  // A result is lost when neither its own cycle nor the next one ends with a
  // clk_div2 edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pipe <= '0;
      result_count_q <= '0;
      div2_edge_q <= 1'b0;
    end else begin
      count_pipe <= {count_pipe[RESULT_DELAY-2:0], issue_count};
      result_count_q <= count_pipe[RESULT_DELAY-1];
      div2_edge_q <= div2_edge;
    end
  end

  assign lost_held = (~div2_edge_q & ~div2_edge) ? 5'(result_count_q) : 5'd0;
  // Until the clk_div2 domain has seen the reset, word_count is from before it.
  assign lost_word = (stretch_word & div2_rst_n) ? word_count : 5'd0;
  assign drop_sum = 17'(drop_total) + 17'(lost_held) + 17'(lost_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_total <= '0;
    end else begin
      drop_total <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      frm_drop_o <= 1'b0;
      frm_drop_count_o <= '0;
    end else begin
      frm_drop_o <= drop_total != 16'd0;
      frm_drop_count_o <= drop_total;
    end
  end

endmodule
