// Clock divider, clock gates, ring clock select and reset synchronizers.
module clk_unit (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       div_sync_i,
  output logic       clk_g,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       ring_clk_g,
  output logic       rst_sync_n,
  output logic       ring_rst_sync_n,
  output logic       ring_rst_clk_n,
  output logic       div2_rst_n,
  output logic       div4_rst_n,
  output logic [1:0] div_cnt,
  output logic       div2_edge,
  output logic       div4_edge,
  output logic       stretch_word,
  output logic       stretch_frm
);

  logic [1:0] cnt;
  logic       sync_q;
  logic       reset_q;
  logic       busy_q;
  logic       held_q;             // the previous cycle was held
  logic       waiting;
  logic [1:0] stretch_len;        // cycles the counter is ahead
  logic [1:0] hold_left;
  logic       hold_whole;         // hold the whole counter, not only cnt[1]
  logic       load;
  logic       request;
  logic       waiting_now;
  logic [1:0] stretch_len_now;
  logic       holding;
  logic       stretch_start;
  logic       div2_seen;          // a clk_div2 edge fell in this reset
  logic       div4_seen;
  logic       div2_owed;          // the reset ended before a clk_div2 edge saw it
  logic       div4_owed;

  // CLOCK GATES
  clock_gate u_gate_clk (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (clk_g)
  );

  clock_gate u_gate_div2 (
    .clk         (clk),
    .enable      (div2_edge),
    .test_enable (test_mode),
    .gated_clk   (clk_div2)
  );

  clock_gate u_gate_div4 (
    .clk         (clk),
    .enable      (div4_edge),
    .test_enable (test_mode),
    .gated_clk   (clk_div4)
  );

  clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clk_g)
  );

  // RESETS
  reset_sync u_rst_sync (
    .clk       (clk_g),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk_g),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // The copy is taken after the ring synchronizer, which keeps it low for at
  // least one ring_clk cycle. A shorter ring_rst_n pulse still resets the
  // request toggle, and the clk side must see that reset to refuse the change.
  sync_cell u_ring_rst_copy (
    .clk (clk_g),
    .d   (ring_rst_sync_n),
    .q   (ring_rst_clk_n)
  );

  // DIVIDED CLOCK RESETS
  // A reset that holds no edge of a divided clock goes on in that domain up
  // to and including its first edge after the release. The enables name the
  // edge that ends the current cycle, as at the clock gates. Test mode
  // passes rst_sync_n, which then follows the reset port.
  always_ff @(posedge clk_g) begin
    div2_seen <= ~rst_sync_n & (div2_seen | div2_edge);
    div4_seen <= ~rst_sync_n & (div4_seen | div4_edge);
    div2_owed <= rst_sync_n ? div2_owed & ~div2_edge : ~(div2_seen | div2_edge);
    div4_owed <= rst_sync_n ? div4_owed & ~div4_edge : ~(div4_seen | div4_edge);
  end

  assign div2_rst_n = rst_sync_n & (~div2_owed | test_mode);
  assign div4_rst_n = rst_sync_n & (~div4_owed | test_mode);

  // SYNC INPUT
  // A correction lasts until the edge at which the counter leaves its held
  // value, so a pulse sampled at that edge is ignored too.
  always_ff @(posedge clk_g) begin
    sync_q <= div_sync_i;
    reset_q <= ~rst_sync_n;
    held_q <= holding;
    busy_q <= waiting_now | holding | held_q;
  end

  // COUNTER
  // The sync pulse is registered first. In reset the register value is
  // replaced by 0 for the one cycle after the sampling edge, so that the
  // counter reads 0 right after that edge.
  assign load = sync_q & reset_q;
  assign div_cnt = load ? 2'd0 : cnt;
  assign holding = hold_left != 2'd0;

  // Out of reset the counter has advanced once since the sampling edge, so
  // its value now is the number of cycles it is ahead.
  assign request = sync_q & ~reset_q & ~busy_q & (div_cnt != 2'd0);
  assign waiting_now = waiting | request;
  assign stretch_len_now = waiting ? stretch_len : div_cnt;
  assign stretch_start = waiting_now & (div_cnt == 2'd3);

  always_ff @(posedge clk_g) begin
    if (load) begin
      cnt <= 2'd1;
    end else if (holding) begin
      cnt <= {div_cnt[1], div_cnt[0] ^ ~hold_whole};
    end else begin
      cnt <= div_cnt + 2'd1;
    end
  end

  always_ff @(posedge clk_g) begin
    if (load) begin
      waiting <= 1'b0;
      hold_left <= 2'd0;
    end else if (stretch_start) begin
      waiting <= 1'b0;
      hold_left <= stretch_len_now;
    end else begin
      waiting <= waiting_now;
      if (holding) begin
        hold_left <= hold_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_g) begin
    if (request) begin
      stretch_len <= div_cnt;
    end
  end

  always_ff @(posedge clk_g) begin
    if (stretch_start) begin
      hold_whole <= stretch_len_now[0];
    end
  end

  // EDGES AND STRETCH FLAGS
  assign div2_edge = div_cnt[0];
  assign div4_edge = div_cnt == 2'd3;
  assign stretch_frm = stretch_start;
  assign stretch_word = stretch_start & stretch_len_now[0];

endmodule
