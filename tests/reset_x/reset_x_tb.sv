`timescale 1ps/100fs

module reset_x_tb;

  import deveron_pkg::*;

  // The clk posedge that samples the divider pulse, and the release times
  localparam int SYNC_CYCLE = 5;
  localparam int RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 5;
  localparam int REPORT_LIMIT = 4;           // messages per check

  localparam logic [15:0] ADDR_RATIO_LO = 16'h0000;
  localparam logic [15:0] ADDR_RATIO_HI = 16'h0001;
  localparam logic [15:0] ADDR_INV_RATIO = 16'h0002;
  localparam logic [15:0] ADDR_PILOT_CFG = 16'h0003;
  localparam logic [15:0] ADDR_BANK_SEL = 16'h0004;
  localparam logic [15:0] ADDR_COEF_B = 16'h8800;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle = 0;                           // clk posedges so far
  int   ring_cycle = 0;

  always #444.45 clk = ~clk;

  initial begin
    #1300;
    forever #5000 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // DUT
  logic               rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic               div_sync_i = 1'b0;
  logic [1:0]         div_phase_o;
  logic [127:0]       smp_data_i = '0;
  logic               smp_valid_i = 1'b0;
  logic [255:0]       sym_data_o;
  logic [4:0]         sym_count_o;
  logic               frm_pilot_req_i = 1'b0;
  logic [15:0]        frm_pilot_idx_i = '0;
  logic               frm_restart_ack_i = 1'b0;
  logic [15:0]        frm_sym_idx_o;
  logic               frm_restart_o;
  logic               frm_est_valid_o;
  logic [7:0]         frm_est_o;
  logic [3:0]         frm_status_o;
  logic               frm_drop_o;
  logic [15:0]        frm_drop_count_o;
  logic [15:0]        ring_data_i = '0;
  logic               ring_frame_i = 1'b0;
  logic [15:0]        ring_data_o;
  logic               ring_frame_o;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [SCAN_W-1:0]  scan_in = '0;
  logic [SCAN_W-1:0]  scan_out;

  deveron_tr dut (.*);

  // FAILURES
  typedef enum {
    DIV_KNOWN,
    DIV_COUNT,
    COUNT_KNOWN,
    COUNT_RANGE,
    EMPTY_SLOTS,
    DATA_KNOWN,
    SYMBOLS_IDLE,
    FRAMER_KNOWN,
    DROP_ZERO,
    RESTART,
    FRAMER_RESET,
    RING_KNOWN,
    RING_RESET,
    RING_STATUS,
    STATUS,
    SYMBOL_COUNT,
    SYMBOL_INDEX,
    ESTIMATE
  } check_t;

  localparam int CHECKS = 18;

  string check_text [CHECKS];

  initial begin
    check_text[DIV_KNOWN] = "div_phase_o known";
    check_text[DIV_COUNT] = "div_phase_o counts";
    check_text[COUNT_KNOWN] = "sym_count_o known";
    check_text[COUNT_RANGE] = "sym_count_o range";
    check_text[EMPTY_SLOTS] = "sym_data_o empty slots 0";
    check_text[DATA_KNOWN] = "sym_data_o known";
    check_text[SYMBOLS_IDLE] = "sym_count_o 0 until symbols arrive";
    check_text[FRAMER_KNOWN] = "frm_* known";
    check_text[DROP_ZERO] = "frm_drop_* 0 without a stretch";
    check_text[RESTART] = "frm_restart_o";
    check_text[FRAMER_RESET] = "frm_* reset values";
    check_text[RING_KNOWN] = "ring_* known";
    check_text[RING_RESET] = "ring_* 0 in reset";
    check_text[RING_STATUS] = "ring status";
    check_text[STATUS] = "frm_status_o";
    check_text[SYMBOL_COUNT] = "symbol count";
    check_text[SYMBOL_INDEX] = "frm_sym_idx_o";
    check_text[ESTIMATE] = "estimate";
  end

  int  failures = 0;
  int  reported [CHECKS];
  bit  no_div_sync = 1'b0;

  function automatic void fail(check_t check, string message);
    failures++;
    reported[check]++;
    if (reported[check] <= REPORT_LIMIT) begin
      $display("reset_x: %s: %s (clk cycle %0d, ring cycle %0d)", check_text[check], message, cycle, ring_cycle);
    end
  endfunction

  // Icarus 13 gives wrong results for $isunknown on a concatenation, so the
  // test is a reduction XOR, which is X for any X or Z bit.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // EXPECTATIONS SET BY THE STIMULUS
  bit symbols_idle = 1'b1;                   // count 0 and zero data
  bit data_may_be_x = 1'b0;                  // symbols from coefficients never loaded
  int restart_expected = 1;                  // -1 while the acknowledge is taken
  bit ring_released = 1'b0;
  int symbols_seen = 0;
  int estimates_seen = 0;

  // CLK-SIDE CHECKS
  // Sampled half a cycle after each clk edge. The divider is known from the
  // sampling edge of div_sync_i, the symbol port from the first clk_div2 edge
  // in reset and the framer port from the first clk_div4 edge in reset.
  always @(negedge clk) begin
    if (cycle >= SYNC_CYCLE) begin
      if (unknown(div_phase_o)) begin
        fail(DIV_KNOWN, $sformatf("div_phase_o = %b", div_phase_o));
      end else if (div_phase_o != 2'((cycle - SYNC_CYCLE) % 4)) begin
        fail(DIV_COUNT, $sformatf("div_phase_o = %0d, expected %0d", div_phase_o, (cycle - SYNC_CYCLE) % 4));
      end
    end

    if (cycle >= SYNC_CYCLE + 2) begin
      check_symbol_port((cycle - SYNC_CYCLE) % 2 == 0);
    end

    if (cycle >= SYNC_CYCLE + 4) begin
      check_framer_port();
    end
  end

  task automatic check_symbol_port(input bit new_word);
    if (unknown(sym_count_o)) begin
      fail(COUNT_KNOWN, $sformatf("sym_count_o = %b", sym_count_o));
      return;
    end
    if (sym_count_o > 5'd16) begin
      fail(COUNT_RANGE, $sformatf("sym_count_o = %0d", sym_count_o));
      return;
    end
    for (int slot = 0; slot < 16; slot++) begin
      if (slot >= sym_count_o && sym_data_o[16*slot +: 16] !== 16'h0000) begin
        fail(EMPTY_SLOTS, $sformatf("slot %0d = %h, count %0d", slot, sym_data_o[16*slot +: 16], sym_count_o));
      end else if (slot < sym_count_o && !data_may_be_x && unknown(sym_data_o[16*slot +: 16])) begin
        fail(DATA_KNOWN, $sformatf("slot %0d = %h, count %0d", slot, sym_data_o[16*slot +: 16], sym_count_o));
      end
    end
    if (symbols_idle && sym_count_o != 5'd0) begin
      fail(SYMBOLS_IDLE, $sformatf("sym_count_o = %0d", sym_count_o));
    end
    if (new_word) begin
      symbols_seen += sym_count_o;
    end
  endtask

  task automatic check_framer_port();
    if (unknown({frm_sym_idx_o, frm_restart_o, frm_est_valid_o, frm_est_o, frm_status_o, frm_drop_o, frm_drop_count_o})) begin
      fail(FRAMER_KNOWN, $sformatf("sym_idx %h restart %b est_valid %b est %h status %b drop %b drop_count %h",
        frm_sym_idx_o, frm_restart_o, frm_est_valid_o, frm_est_o, frm_status_o, frm_drop_o, frm_drop_count_o));
      return;
    end
    if (frm_drop_o || frm_drop_count_o != 16'd0) begin
      fail(DROP_ZERO, $sformatf("drop %b count %0d", frm_drop_o, frm_drop_count_o));
    end
    if (restart_expected >= 0 && frm_restart_o != restart_expected[0]) begin
      fail(RESTART, $sformatf("frm_restart_o = %b, expected %b", frm_restart_o, restart_expected));
    end
    if (!rst_n && {frm_sym_idx_o, frm_est_valid_o, frm_est_o, frm_status_o} != '0) begin
      fail(FRAMER_RESET, $sformatf("sym_idx %h est_valid %b est %h status %b",
        frm_sym_idx_o, frm_est_valid_o, frm_est_o, frm_status_o));
    end
    if (frm_est_valid_o && (cycle - SYNC_CYCLE) % 4 == 0) begin
      estimates_seen++;
    end
  endtask

  // RING-SIDE CHECKS
  // Zero from the first ring_clk edge in reset until the release is through
  // the synchronizer, known after.
  always @(negedge ring_clk) begin
    if (ring_cycle >= 1) begin
      if (unknown({ring_frame_o, ring_data_o})) begin
        fail(RING_KNOWN, $sformatf("ring_frame_o %b ring_data_o %h", ring_frame_o, ring_data_o));
      end else if (!ring_released && {ring_frame_o, ring_data_o} != '0) begin
        fail(RING_RESET, $sformatf("ring_frame_o %b ring_data_o %h", ring_frame_o, ring_data_o));
      end
    end
  end

  // RING ACCESS
  task automatic ring_word(input logic frame, input logic [15:0] data);
    @(negedge ring_clk);
    ring_frame_i = frame;
    ring_data_i = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_word(1'b0, 16'h0000);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    ring_word(1'b1, 16'h0000);
    ring_word(1'b0, address);
    ring_word(1'b0, data);
    ring_idle(8);
  endtask

  // The data word comes back as the status register one ring cycle later.
  task automatic ring_read_status(input logic [15:0] expected, input string when);
    ring_word(1'b1, 16'h0080);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b0, 16'hdead);
    ring_word(1'b0, 16'h0000);
    if (ring_data_o !== expected) begin
      fail(RING_STATUS, $sformatf("%s: status %h, expected %h", when, ring_data_o, expected));
    end
    ring_idle(2);
  endtask

  // FRAMER ACCESS
  // Framer inputs change right after a clk_div4 edge and hold for one
  // clk_div4 cycle.
  task automatic after_div4_edge();
    do begin
      @(negedge clk);
    end while ((cycle - SYNC_CYCLE) % 4 != 0);
  endtask

  task automatic pilot_request(input logic [15:0] index);
    after_div4_edge();
    frm_pilot_req_i = 1'b1;
    frm_pilot_idx_i = index;
    after_div4_edge();
    frm_pilot_req_i = 1'b0;
  endtask

  task automatic restart_ack();
    after_div4_edge();
    frm_restart_ack_i = 1'b1;
    restart_expected = -1;
    after_div4_edge();
    frm_restart_ack_i = 1'b0;
    @(negedge clk);
    restart_expected = 0;
  endtask

  task automatic wait_status(input logic [3:0] expected, input string when);
    int waited = 0;
    while (frm_status_o !== expected && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (frm_status_o !== expected) begin
      fail(STATUS, $sformatf("%s: %b, expected %b", when, frm_status_o, expected));
    end
  endtask

  // SAMPLES
  int seed = 7;

  task automatic samples(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid_i = 1'b1;
      for (int s = 0; s < 8; s++) begin
        smp_data_i[16*s +: 16] = 16'($random(seed));
      end
    end
    @(negedge clk);
    smp_valid_i = 1'b0;
  endtask

  task automatic drain_and_count(input int expected, input string when);
    repeat (40) @(negedge clk);
    $display("reset_x: %s: %0d symbols, frm_sym_idx_o %h, at clk cycle %0d", when, symbols_seen, frm_sym_idx_o, cycle);
    if (symbols_seen != expected) begin
      fail(SYMBOL_COUNT, $sformatf("%s: %0d symbols, expected %0d", when, symbols_seen, expected));
    end
    if (frm_sym_idx_o !== 16'(expected)) begin
      fail(SYMBOL_INDEX, $sformatf("%s: %h, expected %h", when, frm_sym_idx_o, 16'(expected)));
    end
  endtask

  // POWER-UP
  initial begin
    no_div_sync = $test$plusargs("no_div_sync");
    if (no_div_sync) begin
      $display("reset_x: div_sync_i is never pulsed in this run");
    end

    repeat (SYNC_CYCLE - 1) @(negedge clk);
    div_sync_i = !no_div_sync;
    @(negedge clk);
    div_sync_i = 1'b0;

    repeat (RESET_CYCLES - SYNC_CYCLE) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // Outputs forward again from the second ring_clk edge after the release
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1;
    ring_released = 1'b1;
  end

  // SEQUENCE
  initial begin
    wait (rst_n && ring_released);
    ring_idle(2);

    // Ring status and restart flag straight after reset
    ring_read_status(16'h0000, "after ring reset");
    repeat (2) after_div4_edge();
    pilot_request(16'd100);
    wait_status(4'b1000, "request under the restart flag");
    restart_ack();
    repeat (2) after_div4_edge();

    // Symbols at the reset ratio, 7 a cycle. Bank A holds nothing yet.
    symbols_idle = 1'b0;
    data_may_be_x = 1'b1;
    samples(200);
    drain_and_count(1400, "ratio 8/7");
    data_may_be_x = 1'b0;

    // Ratio 2 keeps every phase at 0 while the position stays below 2**12,
    // so one coefficient word in bank B serves every symbol.
    ring_write(ADDR_RATIO_LO, 16'h0000);
    ring_write(ADDR_RATIO_HI, 16'h0020);
    ring_write(ADDR_INV_RATIO, 16'h8000);
    ring_write(ADDR_PILOT_CFG, 16'h010c);
    for (int part = 0; part < 8; part++) begin
      ring_write(ADDR_COEF_B | 16'(part), 16'h0810 + 16'(part));
    end
    ring_write(ADDR_BANK_SEL, 16'h0001);
    ring_read_status(16'h0000, "after the coefficient load and commit");

    samples(100);
    drain_and_count(1800, "ratio 2");

    // Pilot estimate. Every symbol until its end still uses phase 0.
    pilot_request(16'd1840);
    wait_status(4'b0001, "armed request");
    samples(150);
    drain_and_count(2400, "ratio 2 with the pilot");
    for (int waited = 0; estimates_seen == 0 && waited < 2000; waited++) begin
      @(negedge clk);
    end
    if (estimates_seen != 1) begin
      fail(ESTIMATE, $sformatf("%0d estimates seen, expected 1", estimates_seen));
    end

    // A correction back waits for new samples. Its symbols may fall on a
    // phase that was never loaded.
    data_may_be_x = 1'b1;
    samples(4);
    wait_status(4'b0000, "after the estimate");
    repeat (40) @(negedge clk);

    if (failures == 0) begin
      $display("PASS reset_x: every control output known after reset, %0d symbols, %0d estimate, %0d clk cycles",
        symbols_seen, estimates_seen, cycle);
      $finish(0);
    end
    for (int check = 0; check < CHECKS; check++) begin
      if (reported[check] != 0) begin
        $display("reset_x: %0d failures of %s", reported[check], check_text[check]);
      end
    end
    $display("FAIL reset_x: %0d failed checks", failures);
    $fatal(1, "reset_x failed");
  end

  // A run that hangs fails too.
  initial begin
    #20us;
    $display("FAIL reset_x: timed out at clk cycle %0d", cycle);
    $fatal(1, "reset_x timed out");
  end

endmodule
