// Symbol position loop, symbol index, lane controls and coefficient addresses.
module phase_ctrl
  import deveron_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  v,              // the newest window row is new this cycle
  input  logic [23:0]           ratio,
  input  logic                  bank,
  input  logic                  commit,
  input  logic                  cw_valid,
  input  logic [2:0]            cw_part,
  input  logic                  cw_bank,
  input  logic [7:0]            cw_phase,
  input  logic                  arm,
  input  logic [15:0]           arm_idx,
  input  logic                  corr_req,
  input  logic [23:0]           corr_val,
  output logic [15:0]           sym_idx,
  output logic                  corr_pending,
  output logic                  hit,            // symbol P was issued in the previous cycle
  output logic [23:0]           p0,
  output logic [LANES-1:0][3:0] lane_offset,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][7:0] addr_a,
  output logic [LANES-1:0][7:0] addr_b,
  output logic [LANES-1:0]      we_a,
  output logic [LANES-1:0]      we_b,
  output logic [LANES-1:0]      rd_bank,
  output logic [3:0]            issue_count
);

  localparam int SUM_W = POS_W + 1;
  localparam logic [23:0] RATIO_RESET = 24'h124925;
  // 8 samples to the first captured sample, less the filter delay (TAPS-1)/2
  localparam logic [23:0] P0_OFFSET = 24'((17 - TAPS) << (FRAC_W - 1));

  // k*r less 8 samples, so that a candidate's sign is its compare against 8.
  // The product is one shift-add, and the 8 only changes the two top bits.
  function automatic logic [SUM_W-1:0] step_of(input logic [23:0] r, input int k);
    logic [SUM_W-1:0] r1;
    logic [SUM_W-1:0] product;
    r1 = SUM_W'(r);
    case (k)
      1: product = r1;
      2: product = r1 << 1;
      3: product = (r1 << 1) + r1;
      4: product = r1 << 2;
      5: product = (r1 << 2) + r1;
      6: product = (r1 << 2) + (r1 << 1);
      7: product = (r1 << 3) - r1;
      default: product = r1 << 3;
    endcase
    return {product[SUM_W-1:SUM_W-2] - 2'd1, product[SUM_W-3:0]};
  endfunction

  logic [23:0]                  pos;
  logic [23:0]                  corr_add;        // correction applied this cycle
  logic [8:1][SUM_W-1:0]        step;            // k*r - 8
  logic [8:1][SUM_W-1:0]        step_corr;       // step plus the detector's correction
  logic [8:1][SUM_W-1:0]        loop_step;       // step plus the correction applied this cycle
  logic                         bank_read;
  logic [SUM_W-1:0]             pos_ext;
  logic [SUM_W-1:0]             corr_ext;
  logic [8:0][SUM_W-1:0]        cand;            // c_0, then c_k - 8
  logic [8:0]                   neg;
  logic [LANES-1:0][23:0]       position;        // c_k
  logic [8:1]                   first;
  logic                         keep;            // no new samples, no symbol
  logic                         late;            // no new samples, one symbol below 0
  logic [LANES-1:0]             issued;
  logic [8:0][23:0]             pos_any;
  logic [8:0][15:0]             idx_any;
  logic [8:0][3:0]              count_any;
  logic [23:0]                  pos_next;
  logic [8:1][15:0]             idx_step;
  logic [15:0]                  idx_next;
  logic [3:0]                   count;
  logic                         corr_req_q;
  logic [23:0]                  corr_in;         // corr_val, registered on this side
  logic                         corr_edge;
  logic                         corr_wait;
  logic                         applying;
  logic                         wait_next;
  logic                         apply_next;
  logic                         armed;
  logic [15:0]                  arm_target;
  logic                         look;
  logic [15:0]                  distance;
  logic                         hit_now;
  logic [23:0]                  pilot_position;  // c_k of the lane that symbol P would take
  logic                         write_a;
  logic                         write_b;
  logic [7:0]                   write_phase;

  // STEP REGISTERS
  // New settings reach the loop in the second cycle after the commit edge.
  // loop_step is the step plus the correction in the one cycle that applies
  // it, so that every candidate c_k - 8 is a sum of two registers.
  // step_corr is ready in time because the detector sets corr_val a clk_div4
  // cycle ahead of corr_req. A commit discards a waiting correction, and the
  // detector launches none at the first clk_div4 edge after a commit, so the
  // steps in step_corr are never stale when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 8; k++) begin
        step[k] <= step_of(RATIO_RESET, k);
        loop_step[k] <= step_of(RATIO_RESET, k);
      end
    end else if (commit | test_mode) begin
      for (int k = 1; k <= 8; k++) begin
        step[k] <= step_of(ratio, k);
        loop_step[k] <= step_of(ratio, k);
      end
    end else begin
      loop_step <= apply_next ? step_corr : step;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 8; k++) begin
      step_corr[k] <= step[k] + {corr_in[23], corr_in};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
    end else if (commit | test_mode) begin
      bank_read <= bank;
    end
  end

  // CANDIDATES
  assign pos_ext = {pos[23], pos};
  assign corr_ext = {corr_add[23], corr_add};
  assign cand[0] = pos_ext + corr_ext;

  for (genvar k = 1; k <= 8; k++) begin : g_cand
    assign cand[k] = pos_ext + loop_step[k];
  end

  for (genvar k = 0; k <= 8; k++) begin : g_neg
    assign neg[k] = cand[k][SUM_W-1];
  end

  // Adding 8 samples back flips bit 23 of a 24-bit position.
  assign position[0] = cand[0][23:0];

  for (genvar k = 1; k < LANES; k++) begin : g_position
    assign position[k] = {~cand[k][23], cand[k][22:0]};
  end

  // COUNT
  // With new samples the candidates below 8 form a run from lane 0, and c_n
  // is the first one at or above 8. Without, only c_0 can fall below 0.
  assign first[1] = ~neg[1];

  for (genvar k = 2; k <= 8; k++) begin : g_first
    assign first[k] = neg[k-1] & ~neg[k];
  end

  assign keep = ~v & ~neg[0];
  assign late = ~v & neg[0];
  assign issued[0] = v | neg[0];

  for (genvar k = 1; k < LANES; k++) begin : g_issued
    assign issued[k] = v & neg[k];
  end

  // SYMBOL INDEX
  for (genvar k = 1; k <= 8; k++) begin : g_idx_step
    assign idx_step[k] = sym_idx + 16'(k);
  end

  // NEXT STATE
  // One-hot selects, so each result is an OR of masked terms.
  assign pos_any[0] = (keep ? cand[0][23:0] : 24'd0) | (late ? {~cand[1][23], cand[1][22:0]} : 24'd0);
  assign idx_any[0] = (keep ? sym_idx : 16'd0) | (late ? idx_step[1] : 16'd0);
  assign count_any[0] = late ? 4'd1 : 4'd0;

  for (genvar k = 1; k <= 8; k++) begin : g_next
    assign pos_any[k] = pos_any[k-1] | ((v & first[k]) ? cand[k][23:0] : 24'd0);
    assign idx_any[k] = idx_any[k-1] | ((v & first[k]) ? idx_step[k] : 16'd0);
    assign count_any[k] = count_any[k-1] | ((v & first[k]) ? 4'(k) : 4'd0);
  end

  assign pos_next = pos_any[8];
  assign idx_next = idx_any[8];
  assign count = count_any[8];

  // LOOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos <= '0;
      sym_idx <= '0;
      issue_count <= '0;
    end else begin
      pos <= pos_next;
      sym_idx <= idx_next;
      issue_count <= count;
    end
  end

  // CORRECTION
  // The decision for the next cycle is taken here and registered, so that the
  // loop starts from registers. A correction back waits for a cycle that
  // follows one with new samples.
  // The detector holds corr_val from a clk_div4 cycle before corr_req until
  // its next estimate, and no pilot is armed while a correction is pending.
  // corr_in is therefore settled whenever it is used, and the value crosses
  // from the detector flop to flop.
  assign corr_edge = corr_req & ~corr_req_q;
  assign wait_next = corr_edge | corr_wait;
  assign apply_next = wait_next & (~corr_in[23] | v) & ~commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_req_q <= 1'b0;
      corr_in <= '0;
      corr_wait <= 1'b0;
      applying <= 1'b0;
      corr_add <= '0;
    end else begin
      corr_req_q <= corr_req;
      corr_in <= corr_val;
      corr_wait <= wait_next & ~apply_next & ~commit;
      applying <= apply_next;
      corr_add <= apply_next ? corr_in : 24'd0;
    end
  end

  assign corr_pending = corr_wait | applying;

  // PILOT HIT
  // The hit and the position of symbol P are registered before they leave,
  // so that the pilot capture does not hang on the loop. p0 follows one
  // cycle later, long before the detector reads it.
  assign look = (armed | arm) & ~commit;
  assign distance = (armed ? arm_target : arm_idx) - sym_idx;
  assign hit_now = look & (distance[15:3] == 13'd0) & issued[distance[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (commit | hit_now) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arm | test_mode) begin
      arm_target <= arm_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= hit_now;
    end
  end

  always_ff @(posedge clk) begin
    pilot_position <= position[distance[2:0]];
  end

  always_ff @(posedge clk) begin
    if (hit | test_mode) begin
      p0 <= pilot_position + P0_OFFSET;
    end
  end

  // LANE CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= issued;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (issued[k] | test_mode) begin
        lane_offset[k] <= v ? position[k][23:20] + 4'd1 : 4'd8;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_bank[k] <= 1'b0;
      end else if (issued[k] | test_mode) begin
        rd_bank[k] <= bank_read;
      end
    end
  end

  // COEFFICIENT ADDRESSES
  // Reads go to the active bank and writes to the other one, so the two never
  // load the same register in one cycle. Each bank registers the write bus
  // once more beside its macros, so the write leaves here one cycle later too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= cw_valid & (cw_part == 3'd7) & ~cw_bank;
      write_b <= cw_valid & (cw_part == 3'd7) & cw_bank;
    end
  end

  always_ff @(posedge clk) begin
    write_phase <= cw_phase;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_addr
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addr_a[k] <= '0;
        we_a[k] <= 1'b0;
      end else begin
        we_a[k] <= write_a;
        if (write_a) begin
          addr_a[k] <= write_phase;
        end else if ((issued[k] & ~bank_read) | test_mode) begin
          addr_a[k] <= position[k][19:12];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addr_b[k] <= '0;
        we_b[k] <= 1'b0;
      end else begin
        we_b[k] <= write_b;
        if (write_b) begin
          addr_b[k] <= write_phase;
        end else if ((issued[k] & bank_read) | test_mode) begin
          addr_b[k] <= position[k][19:12];
        end
      end
    end
  end

endmodule
