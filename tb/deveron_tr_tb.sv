module deveron_tr_tb;

  import deveron_pkg::*;
  import deveron_tb_pkg::*;

  localparam int MAX_CYCLES = 524288;
  localparam int MAX_STIM = 8192;
  localparam int MAX_SYMBOLS = 65536;
  localparam int MAX_EST = 256;
  localparam int MAX_PILOTS = 256;
  localparam int COEF_PARTS = 2048;
  localparam int MAX_WINDOWS = 256;
  localparam int RANDOM_ROUNDS = 160;

  localparam logic [23:0] RATIO_DEFAULT = 24'h124925;
  localparam logic [23:0] RATIO_MIN = 24'h124925;
  localparam logic [23:0] RATIO_MAX = 24'h200000;
  localparam logic [15:0] INV_RATIO_DEFAULT = 16'hE000;
  localparam logic [15:0] PILOT_CFG_DEFAULT = 16'h0007;

  localparam logic [15:0] ADDR_RATIO_LO = 16'h0000;
  localparam logic [15:0] ADDR_RATIO_HI = 16'h0001;
  localparam logic [15:0] ADDR_INV_RATIO = 16'h0002;
  localparam logic [15:0] ADDR_PILOT_CFG = 16'h0003;
  localparam logic [15:0] ADDR_BANK_SEL = 16'h0004;

  localparam int LATENCY_MIN = 15;

  // Outcomes of a pilot request
  localparam int REQ_ARMED = 0;
  localparam int REQ_PASSED = 1;
  localparam int REQ_BUSY = 2;
  localparam int REQ_RESTART = 3;
  localparam int REQ_ANY = 4;

  string test_name = "workload";
  string cases_dir = "tests/cases";
  string case_name = "";
  int seed = 1;
  int debug_from = -1;
  bit finished = 1'b0;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (clk cycle %0d, ring cycle %0d, %0t)", reason, cycle, ring_cycle, $time);
      $finish;
    end
  endtask

  // CLOCKS

  real period_ns = 0.8889;
  real ring_period_ns = 10.0;
  bit ring_locked = 1'b0;            // ring_clk follows clk with a fixed delay, one edge per clk cycle
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int cycle = 0;
  int ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the clk grid and keeps its own period. Locked to clk, it makes the
  // crossing's delay the same for every write, so that a commit can be aimed at one clk cycle.
  initial begin
    #(0.31);
    forever begin
      if (ring_locked) begin
        @(posedge clk);
        #(period_ns * 0.3) ring_clk = 1'b1;
        #(period_ns * 0.4) ring_clk = 1'b0;
      end
      else begin
        #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(posedge ring_clk)
    if (ring_low)
      ring_edge_since_fall = 1'b1;

  // DUT

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic [127:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic pilot_req = 1'b0;
  logic [15:0] pilot_index = '0;
  logic restart_ack = 1'b0;
  logic [15:0] ring_data_in = '0;
  logic ring_frame_in = 1'b0;

  logic [1:0] div_phase;
  logic [255:0] sym_data;
  logic [4:0] sym_count;
  logic [15:0] frm_sym_index;
  logic frm_restart;
  logic frm_est_valid;
  logic [7:0] frm_est;
  logic [3:0] frm_status;
  logic frm_drop;
  logic [15:0] frm_drop_count;
  logic [15:0] ring_data_out;
  logic ring_frame_out;
  logic [SCAN_W-1:0] scan_out;

  deveron_tr dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .div_sync_i(div_sync),
    .div_phase_o(div_phase),
    .smp_data_i(smp_data),
    .smp_valid_i(smp_valid),
    .sym_data_o(sym_data),
    .sym_count_o(sym_count),
    .frm_pilot_req_i(pilot_req),
    .frm_pilot_idx_i(pilot_index),
    .frm_restart_ack_i(restart_ack),
    .frm_sym_idx_o(frm_sym_index),
    .frm_restart_o(frm_restart),
    .frm_est_valid_o(frm_est_valid),
    .frm_est_o(frm_est),
    .frm_status_o(frm_status),
    .frm_drop_o(frm_drop),
    .frm_drop_count_o(frm_drop_count),
    .ring_data_i(ring_data_in),
    .ring_frame_i(ring_frame_in),
    .ring_data_o(ring_data_out),
    .ring_frame_o(ring_frame_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CASE FILES

  logic [31:0] count_file [4];
  logic [23:0] settings_file [4];
  logic [15:0] coef_file [COEF_PARTS];
  logic [131:0] stim_file [MAX_STIM];
  logic [47:0] sym_file [MAX_SYMBOLS];
  logic [7:0] est_file [MAX_EST];
  logic [47:0] pilot_file [MAX_PILOTS];
  int stim_count = 0;
  int sym_file_count = 0;
  int est_count = 0;
  int pilot_count = 0;

  // CONTROLS SET BY THE TEST SEQUENCE

  // The sequence only changes these between cycles; the cycle process drives the pins
  event cycle_done;
  event ring_done;
  bit rst_request = 1'b0;
  bit sync_request = 1'b0;
  int traffic_mode = 0;              // 0 idle, 1 random, 2 case stimulus, 3 pilot tone, 4 scaled random, 5 replay
  bit replay_rows = 1'b0;            // mode 5 repeats its rows after each reset until the pilot row
  int replay_set = 0;                // which set of rows mode 5 repeats
  real tone_delay = 0.0;             // timing of the tone, in samples
  longint tone_sample = 0;
  int valid_percent = 100;
  int case_start = -1;               // cycle of stimulus line 0
  bit req_request = 1'b0;
  logic [15:0] req_request_index = '0;
  int req_request_outcome = REQ_ANY;
  bit ack_request = 1'b0;

  // RESET AND DIVIDER MODEL

  bit reset_cycle [MAX_CYCLES];      // the block is in reset during the cycle
  bit rst_low = 1'b1;
  int reset_hold_until = -1;
  int leave_cycle = -1;              // first cycle out of reset
  int reset_fall_cycle = 0;
  bit pulse_request = 1'b0;          // rst_n pulses inside the next cycle
  int pulse_edges = 2;               // clk edges that the pulse holds in reset

  // Divided clock resets: a reset that holds none of a clock's edges is taken at its first edge after it
  bit div2_reset_seen = 1'b0;
  bit div4_reset_seen = 1'b0;
  bit div2_reset_owed = 1'b0;
  bit div4_reset_owed = 1'b0;
  bit div2_takes_reset = 1'b0;       // the edge that started this cycle takes the reset
  bit div4_takes_reset = 1'b0;

  int cnt_now = 0;
  int cnt_prev = 0;
  int cnt_next = 0;
  bit cnt_known_now = 1'b0;
  bit cnt_known_prev = 1'b0;
  bit cnt_known_next = 1'b0;
  bit div2_edge_now = 1'b0;          // the edge that started this cycle was a clk_div2 edge
  bit div4_edge_now = 1'b0;
  int divider_state = 0;             // 0 idle, 1 correction waiting, 2 stretching
  int divider_ahead = 0;
  int stretch_step = 0;
  int zero_word_cycle = -1;
  int no_flag_cycle = -1;
  int stretches = 0;
  bit sync_now = 1'b0;
  bit hold_end_pulse = 1'b0;

  // Receiver on its own divider, in phase with div_sync_i
  bit receiver_on = 1'b0;
  int receiver_base = 0;
  int receiver_from = 0;
  int word_id = 0;
  int word_samples = 0;
  int word_symbols = 0;
  int word_start = 0;
  int receiver_words = 0;

  // REFERENCE PHASE CONTROLLER AND COEFFICIENTS

  logic [127:0] coef_model [2][256];
  bit coef_known [2][256];
  logic [127:0] write_register [2] = '{'0, '0};

  longint ref_pos = 0;
  longint ref_ratio = RATIO_DEFAULT;
  int ref_bank = 0;
  logic [383:0] ref_window = '0;
  int ref_row_cycle [3] = '{-100, -100, -100};
  int ref_index = 0;
  bit ref_on = 1'b0;
  bit ref_v_prev = 1'b0;
  bit ref_corr_pending = 1'b0;
  longint ref_corr = 0;

  // Pilot capture and detector as the bench expects them
  int pilot_state = 0;               // 0 idle, 1 armed, 2 capturing, 3 capture done, 4 detector running
  logic [15:0] pilot_index_armed = '0;
  int pilot_rows_left = 0;
  int pilot_capture_end = 0;
  int pilot_edges_left = 0;
  int pilot_flag_cycle = -1;         // cycle in which frm_est_valid_o must show
  int corrections_applied = 0;
  int corrections_back = 0;
  int corrections_discarded = 0;
  int lane_use [9];                  // cycles by number of symbols issued
  int saturated = 0;                 // expected symbols with I or Q at a rail
  int edge_sums = 0;                 // lane 7 sums placed on a rounding step

  // Settings as the bench expects them
  logic [23:0] shadow_ratio = RATIO_DEFAULT;
  logic [15:0] shadow_inv_ratio = INV_RATIO_DEFAULT;
  logic [15:0] shadow_pilot_cfg = PILOT_CFG_DEFAULT;
  logic [23:0] active_ratio = RATIO_DEFAULT;
  logic [15:0] active_pilot_cfg = PILOT_CFG_DEFAULT;

  // Bank windows: symbols issued while a bank swap is on its way may use either bank, old ones first
  int window_id = 0;
  bit window_open = 1'b0;
  int window_new_bank = 0;
  bit window_seen_new [MAX_WINDOWS];
  int window_last_old [MAX_WINDOWS];   // last cycle whose symbols showed the old bank
  int window_first_new [MAX_WINDOWS];  // first cycle whose symbols showed the new bank

  // Commit aimed at a set cycle, with the ring locked to clk
  int commit_latency = -1;           // clk cycles from sending the frame to the first cycle under the commit
  int commit_cycle = -1;             // first phase controller cycle under the aimed commit
  int commit_bank = 0;

  typedef struct {
    logic [1:0][15:0] value;
    bit [1:0] allowed;
    int tap_cycle;
    int pc_cycle;
    bit older;
    int window;
    int new_bank;
    int index;
    int lane;
    int phase;
  } expected_t;

  expected_t expected_q [$];
  int s_low [MAX_CYCLES];            // symbol index after each phase controller cycle, bounds
  int s_high [MAX_CYCLES];

  // Cycles around a stretch whose symbols may be dropped
  int drop_window_low [$];
  int drop_window_high [$];

  // SYMBOL STREAM RESULTS

  bit monitor_on = 1'b0;
  bit monitor_started = 1'b0;
  bit case_latency = 1'b0;           // case symbols do not say whether their row is one cycle older
  logic [255:0] last_sym_data = '0;
  logic [4:0] last_sym_count = '0;
  bit reset_since_div2 = 1'b0;
  bit port_cleared = 1'b0;           // empty words are due until the first symbols after a reset
  int cleared_words = 0;
  int delivered = 0;
  int dropped = 0;
  int dropped_since_reset = 0;
  int latency_worst = 0;
  int latency_histogram [20];
  int delivered_in_cycle [MAX_CYCLES];
  int bank_used [2];
  string checking = "";              // what the symbols of this step of a run show, for the failure message

  // FRAMER MODEL

  int div4_index = 0;
  bit restart_model = 1'b1;
  bit req_active = 1'b0;
  logic [15:0] req_active_index = '0;
  int req_active_outcome = REQ_ANY;
  bit ack_active = 1'b0;
  int div4_since_reset = 0;          // clk_div4 edges since the last one that took a reset
  logic [3:1] refusal_now = '0;
  logic [3:1] refusal_next = '0;
  bit refusal_pending = 1'b0;
  bit refusal_any = 1'b0;
  int refusal_deadline = 0;
  int busy_state = 0;                // 0 low, 1 high, 2 may clear, 3 rising
  int busy_deadline = 0;
  logic [7:0] last_est = '0;
  bit est_valid_prev = 1'b0;
  int est_seen = 0;
  int est_expected_cycle [MAX_EST];
  int pilot_outcome [MAX_PILOTS];
  int est_cycle_error [MAX_EST];
  int requests_taken = 0;
  logic [15:0] last_drop_count = '0;
  bit [6:0] index_lags = '1;         // lags from the phase controller's index that still fit
  logic [15:0] last_frm [7];
  bit reset_since_div4 = 1'b0;
  bit expect_estimates = 1'b0;

  // RING MODEL

  typedef struct packed {
    logic frame;
    logic [15:0] data;
  } ring_word_t;

  ring_word_t ring_queue [$];
  logic [15:0] status_seen [$];
  bit ring_rst_request = 1'b0;
  bit ring_low = 1'b1;
  bit ring_edge_since_fall = 1'b1;   // a ring_clk edge has passed since ring_rst_n fell
  int ring_taken_from = 1 << 30;
  bit ring_monitor_on = 1'b0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_status = 1'b0;
  logic ring_expect_frame = 1'b0;
  logic [15:0] ring_expect_data = '0;
  int ring_parse = 0;
  bit ring_frame_taken = 1'b0;
  bit ring_frame_read = 1'b0;
  int ring_writes_latched = 0;
  bit ring_error_model = 1'b0;
  bit ring_overrun_model = 1'b0;
  int ring_gap = 3;
  int ring_polls = 0;
  int ring_writes = 0;

  initial begin
    for (int c = 0; c < MAX_CYCLES; c++) begin
      reset_cycle[c] = 1'b0;
      s_low[c] = 0;
      s_high[c] = 0;
      delivered_in_cycle[c] = 0;
    end
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 256; p++) begin
        coef_model[b][p] = '0;
        coef_known[b][p] = 1'b0;
      end
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_seen_new[w] = 1'b0;
      window_last_old[w] = -1;
      window_first_new[w] = MAX_CYCLES;
    end
    for (int i = 0; i < 20; i++)
      latency_histogram[i] = 0;
    for (int i = 0; i < 9; i++)
      lane_use[i] = 0;
    for (int i = 0; i < MAX_EST; i++) begin
      est_expected_cycle[i] = -1;
      est_cycle_error[i] = 0;
    end
    for (int i = 0; i < 7; i++)
      last_frm[i] = '0;
    bank_used[0] = 0;
    bank_used[1] = 0;
  end

  // REFERENCE STEP

  function automatic bit phase_needed(int bank, int phase);
    if (!coef_known[bank][phase]) begin
      $display("bench: phase %0d of bank %0d is used but was never loaded", phase, bank);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Port cycle c, processed by the phase controller in cycle c + 1
  task automatic reference_cycle(int c, bit valid, logic [127:0] data);
    longint p;
    longint candidate;
    int n;
    expected_t entry;
    int lane_offset;
    int phase;
    int row;

    if (valid) begin
      ref_window = {data, ref_window[383:128]};
      ref_row_cycle[0] = ref_row_cycle[1];
      ref_row_cycle[1] = ref_row_cycle[2];
      ref_row_cycle[2] = c;
    end
    // commit aimed at this cycle
    if (c + 1 == commit_cycle) begin
      ref_bank = commit_bank;
      pilot_state = 0;
      if (ref_corr_pending) begin
        ref_corr_pending = 1'b0;
        corrections_discarded++;
        if (busy_state != 0) begin
          busy_state = 2;
          busy_deadline = div4_index + 3;
        end
        $display("cycle %0d: correction %0d discarded by the commit", c + 1, ref_corr);
      end
    end

    // pending correction: forward always, back only after a cycle with samples
    p = ref_pos;
    if (ref_corr_pending && (ref_corr >= 0 || ref_v_prev)) begin
      p = ref_pos + ref_corr;
      ref_corr_pending = 1'b0;
      corrections_applied++;
      if (ref_corr < 0)
        corrections_back++;
      if (busy_state != 0) begin
        busy_state = 2;
        busy_deadline = div4_index + 3;
      end
      $display("cycle %0d: correction %0d applied, position %0d", c + 1, ref_corr, p);
    end
    n = 0;
    if (valid) begin
      while (n < 9 && p + longint'(n) * ref_ratio < (longint'(8) << 20))
        n++;
    end
    else if (p < 0) begin
      n = 1;
    end

    for (int k = 0; k < n; k++) begin
      candidate = p + longint'(k) * ref_ratio;
      lane_offset = valid ? int'(candidate >>> 20) + 1 : 8;
      phase = int'((candidate >> 12) & 255);
      row = (lane_offset + 15) / 8;
      entry.tap_cycle = ref_row_cycle[row];
      entry.older = (row < 2) || !valid;
      entry.pc_cycle = c + 1;
      entry.index = ref_index + k;
      entry.lane = k;
      entry.phase = phase;
      entry.window = 0;
      entry.new_bank = ref_bank;
      entry.allowed = '0;
      entry.allowed[ref_bank] = 1'b1;
      if (window_open) begin
        entry.window = window_id;
        entry.new_bank = window_new_bank;
        entry.allowed = 2'b11;
      end
      for (int b = 0; b < 2; b++) begin
        entry.value[b] = '0;
        if (entry.allowed[b]) begin
          if (!phase_needed(b, phase))
            fail("bench used a phase that it never loaded");
          entry.value[b] = lane_symbol(ref_window, lane_offset, coef_model[b][phase]);
        end
      end
      if (entry.value[ref_bank][15:8] inside {8'h7f, 8'h80} || entry.value[ref_bank][7:0] inside {8'h7f, 8'h80})
        saturated++;
      expected_q.push_back(entry);
      if (pilot_state == 1 && 16'(entry.index) == pilot_index_armed) begin
        pilot_state = 2;
        pilot_rows_left = active_pilot_cfg[4:0];
      end
    end

    // capture rows of cycles with new samples, from the cycle of symbol P
    if (pilot_state == 2 && valid) begin
      pilot_rows_left--;
      if (pilot_rows_left == 0) begin
        pilot_state = 3;
        pilot_capture_end = c + 1;
      end
    end
    ref_v_prev = valid;

    if (valid)
      ref_pos = p + longint'(n) * ref_ratio - (longint'(8) << 20);
    else
      ref_pos = p + longint'(n) * ref_ratio;
    ref_index += n;
    lane_use[n]++;
    s_low[c + 1] = ref_index;
    s_high[c + 1] = ref_index;
  endtask

  task automatic reference_reset();
    ref_pos = 0;
    ref_window = '0;
    ref_v_prev = 1'b0;
    ref_corr_pending = 1'b0;
    pilot_state = 0;
    pilot_flag_cycle = -1;
    ref_ratio = RATIO_DEFAULT;
    ref_bank = 0;
    ref_index = 0;
    shadow_ratio = RATIO_DEFAULT;
    shadow_inv_ratio = INV_RATIO_DEFAULT;
    shadow_pilot_cfg = PILOT_CFG_DEFAULT;
    active_ratio = RATIO_DEFAULT;
    active_pilot_cfg = PILOT_CFG_DEFAULT;
    window_open = 1'b0;
  endtask

  // SYMBOL CHECKER

  function automatic bit in_drop_window(int pc_cycle);
    foreach (drop_window_low[i])
      if (pc_cycle >= drop_window_low[i] && pc_cycle <= drop_window_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string checking_note();
    return (checking != "") ? {", checking ", checking} : "";
  endfunction

  // A whole-counter hold delays the symbols behind it by up to three cycles
  function automatic int latency_limit(expected_t entry);
    int limit;
    limit = case_latency ? 17 : 16 + int'(entry.older);
    if (in_drop_window(entry.pc_cycle))
      limit += 3;
    return limit;
  endfunction

  function automatic int value_bank(expected_t entry, logic [15:0] value);
    for (int b = 0; b < 2; b++) begin
      if (!entry.allowed[b] || entry.value[b] !== value)
        continue;
      if (entry.window != 0 && b != entry.new_bank && window_seen_new[entry.window])
        continue;
      return b;
    end
    return -1;
  endfunction

  function automatic bit symbol_fits(expected_t entry, logic [15:0] value, int port_cycle);
    int latency;
    latency = port_cycle - entry.tap_cycle;
    return value_bank(entry, value) >= 0 && latency >= LATENCY_MIN && latency <= latency_limit(entry);
  endfunction

  task automatic deliver(logic [15:0] value, int port_cycle);
    expected_t entry;
    int latency;
    int bank;
    int skip;
    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected symbol %h on the symbol port", value));
      return;
    end

    // symbols lost in a stretch are skipped, as far as the next one that fits
    skip = 0;
    while (skip < expected_q.size() && !symbol_fits(expected_q[skip], value, port_cycle)
           && in_drop_window(expected_q[skip].pc_cycle))
      skip++;
    if (skip > 0 && skip < expected_q.size() && symbol_fits(expected_q[skip], value, port_cycle)) begin
      repeat (skip) void'(expected_q.pop_front());
      dropped += skip;
      dropped_since_reset += skip;
    end

    entry = expected_q[0];
    latency = port_cycle - entry.tap_cycle;
    bank = value_bank(entry, value);
    if (bank < 0) begin
      fail($sformatf("symbol %0d%s is %h, expected %h (bank A) or %h (bank B), allowed %b, tap 0 in cycle %0d%s",
                     entry.index, (entry.lane >= 0) ? $sformatf(" (lane %0d, phase %0d)", entry.lane, entry.phase) : "",
                     value, entry.value[0], entry.value[1], entry.allowed, entry.tap_cycle, checking_note()));
      return;
    end
    if (latency < LATENCY_MIN || latency > latency_limit(entry)) begin
      fail($sformatf("symbol %0d arrived with latency %0d, limits %0d to %0d",
                     entry.index, latency, LATENCY_MIN, latency_limit(entry)));
      return;
    end
    if (entry.window != 0 && bank == entry.new_bank && entry.value[1 - bank] !== value)
      window_seen_new[entry.window] = 1'b1;
    if (entry.window != 0 && entry.value[0] !== entry.value[1]) begin
      if (bank == entry.new_bank && entry.pc_cycle < window_first_new[entry.window])
        window_first_new[entry.window] = entry.pc_cycle;
      if (bank != entry.new_bank && entry.pc_cycle > window_last_old[entry.window])
        window_last_old[entry.window] = entry.pc_cycle;
    end
    if (entry.allowed != 2'b11 || entry.value[0] !== entry.value[1])
      bank_used[bank]++;
    void'(expected_q.pop_front());
    delivered++;
    delivered_in_cycle[port_cycle]++;
    if (latency > latency_worst)
      latency_worst = latency;
    latency_histogram[latency]++;
  endtask

  task automatic check_overdue(int c);
    while (expected_q.size() > 0 && c > expected_q[0].tap_cycle + latency_limit(expected_q[0])) begin
      if (in_drop_window(expected_q[0].pc_cycle)) begin
        void'(expected_q.pop_front());
        dropped++;
        dropped_since_reset++;
      end
      else begin
        fail($sformatf("symbol %0d (tap 0 in cycle %0d, value %h) never reached the symbol port",
                       expected_q[0].index, expected_q[0].tap_cycle, expected_q[0].value[expected_q[0].new_bank]));
        return;
      end
    end
  endtask

  // DIVIDER CHECK

  task automatic check_divider(int c);
    if (debug_from >= 0 && c >= debug_from && c < debug_from + 40)
      $display("cycle %0d: div_phase_o %0d, model %0d, state %0d", c, div_phase, cnt_now, divider_state);
    if (cnt_known_now && div_phase !== 2'(cnt_now)) begin
      if (hold_end_pulse)
        fail($sformatf("div_phase_o is %0d, expected %0d: a div_sync_i in the last held cycle of a stretch was not ignored",
                       div_phase, cnt_now));
      else
        fail($sformatf("div_phase_o is %0d, expected %0d", div_phase, cnt_now));
    end
  endtask

  // Detector start at the first clk_div4 edge after the capture, then a fixed count of clk_div4 edges
  task automatic advance_detector(int c);
    if (cnt_now != 3 || reset_cycle[c])
      return;
    if (pilot_state == 3 && c >= pilot_capture_end + 1) begin
      pilot_state = 4;
      pilot_edges_left = 8 * int'(active_pilot_cfg[4:0]) * (1 + int'(active_pilot_cfg[8])) + 48;
    end
    else if (pilot_state == 4) begin
      pilot_edges_left--;
      if (pilot_edges_left == 0) begin
        pilot_state = 5;
        $display("cycle %0d: detector done, flag due at this clk_div4 edge", c);
      end
    end
    // the flag waits for an edge that does not start a stretch
    if (pilot_state == 5 && c + 1 != no_flag_cycle) begin
      pilot_state = 0;
      pilot_flag_cycle = c + 1;
    end
  endtask

  // Counter of the next cycle from this cycle's div_sync_i and reset
  task automatic advance_divider(int c);
    cnt_known_next = cnt_known_now;
    cnt_next = (cnt_now + 1) % 4;
    // in reset div_sync_i loads the counter and ends a correction; a correction under way goes on through a reset
    if (reset_cycle[c] && sync_now) begin
      cnt_next = 0;
      cnt_known_next = 1'b1;
      divider_state = 0;
      return;
    end
    case (divider_state)
      0: begin
        if (sync_now && cnt_now != 3 && !reset_cycle[c]) begin
          divider_ahead = (cnt_now + 1) % 4;
          divider_state = 1;
        end
      end
      1: begin
        if (cnt_now == 3) begin
          divider_state = 2;
          stretch_step = 1;
          stretches++;
          no_flag_cycle = c + 1;
          if (divider_ahead % 2 == 1) begin
            zero_word_cycle = c + 1;
            drop_window_low.push_back(c - 24);
            drop_window_high.push_back(c + 8);
          end
        end
      end
      default: begin
        if (divider_ahead == 2) begin
          // 0, 1, 0, 1, 2, 3: only cnt[1] holds
          if (stretch_step == 2) begin
            cnt_next = 0;
          end
          else if (stretch_step == 4) begin
            divider_state = 0;
          end
          stretch_step++;
        end
        else begin
          // whole counter holds at 0 for divider_ahead cycles
          if (stretch_step <= divider_ahead) begin
            cnt_next = 0;
            stretch_step++;
          end
          else begin
            divider_state = 0;
          end
        end
      end
    endcase
  endtask

  // Divided clock edges that take a reset: each edge in reset, or the first edge after a reset that held none
  task automatic track_divided_resets(int c);
    if (c >= 1 && reset_cycle[c - 1]) begin
      if (c < 2 || !reset_cycle[c - 2]) begin
        div2_reset_seen = 1'b0;
        div4_reset_seen = 1'b0;
      end
      div2_reset_seen |= div2_edge_now;
      div4_reset_seen |= div4_edge_now;
      div2_takes_reset = div2_edge_now;
      div4_takes_reset = div4_edge_now;
      div2_reset_owed = !div2_reset_seen;
      div4_reset_owed = !div4_reset_seen;
    end
    else begin
      div2_takes_reset = div2_edge_now && div2_reset_owed;
      div4_takes_reset = div4_edge_now && div4_reset_owed;
      if (div2_edge_now)
        div2_reset_owed = 1'b0;
      if (div4_edge_now)
        div4_reset_owed = 1'b0;
    end
  endtask

  // SYMBOL PORT MONITOR

  task automatic monitor_symbols(int c);
    if (!monitor_on)
      return;
    if (!div2_edge_now) begin
      if (sym_data !== last_sym_data && !(reset_since_div2 && sym_data === '0))
        fail("sym_data_o changed between clk_div2 edges");
      if (sym_count !== last_sym_count && !(reset_since_div2 && sym_count === '0))
        fail("sym_count_o changed between clk_div2 edges");
      last_sym_data = sym_data;
      last_sym_count = sym_count;
      return;
    end
    reset_since_div2 = 1'b0;
    if ($isunknown(sym_count) || $isunknown(sym_data))
      fail("symbol port is unknown");

    // from the first edge that takes a reset, empty words until symbols issued after it can arrive
    if (div2_takes_reset)
      port_cleared = 1'b1;
    if (port_cleared) begin
      if (sym_count == 0 && sym_data !== '0)
        fail($sformatf("empty word after reset carries data %h%s", sym_data, checking_note()));
      else if (sym_count != 0 && (expected_q.size() == 0 || c - expected_q[0].tap_cycle < LATENCY_MIN))
        fail($sformatf("word of %0d symbols after reset, before any issued since could arrive: %h%s",
                       sym_count, sym_data, checking_note()));
      else if (sym_count != 0)
        port_cleared = 1'b0;
      else
        cleared_words++;
    end

    if (sym_count > 16)
      fail($sformatf("sym_count_o is %0d", sym_count));
    for (int j = 0; j < 16; j++)
      if (j >= sym_count && sym_data[16 * j +: 16] !== '0)
        fail($sformatf("slot %0d is %h beyond the count %0d", j, sym_data[16 * j +: 16], sym_count));
    if (c == zero_word_cycle && sym_count != 0)
      fail($sformatf("the word at the start of a counter hold carries %0d symbols", sym_count));
    if (debug_from >= 0 && c >= debug_from) begin
      $display("cycle %0d cnt %0d: word of %0d: %h", c, cnt_now, sym_count, sym_data);
      for (int i = 0; i < 6 && i < expected_q.size(); i++)
        $display("    expect %0d: %h/%h tap %0d pc %0d", expected_q[i].index, expected_q[i].value[0],
                 expected_q[i].value[1], expected_q[i].tap_cycle, expected_q[i].pc_cycle);
    end
    for (int j = 0; j < 16; j++)
      if (j < sym_count)
        deliver(sym_data[16 * j +: 16], c);
    last_sym_data = sym_data;
    last_sym_count = sym_count;

    // receiver bookkeeping for the word that just left
    if (receiver_on && word_start >= receiver_from && word_symbols > 0 && word_samples != 1)
      fail($sformatf("an in-phase receiver took a word of %0d symbols %0d times", word_symbols, word_samples));
    word_id++;
    word_samples = 0;
    word_symbols = sym_count;
    word_start = c;
  endtask

  task automatic monitor_receiver(int c);
    int receiver_cnt;
    if (!receiver_on || c < receiver_from)
      return;
    receiver_cnt = ((c - receiver_base) % 4 + 4) % 4;
    if (receiver_cnt % 2 == 1) begin
      word_samples++;
      receiver_words++;
      if (word_start >= receiver_from && word_symbols > 0 && word_samples > 1)
        fail("an in-phase receiver took the same symbols twice");
    end
  endtask

  // FRAMER PORT MONITOR

  function automatic logic [15:0] frm_value(int i);
    case (i)
      0: return frm_sym_index;
      1: return 16'(frm_restart);
      2: return 16'(frm_est_valid);
      3: return 16'(frm_est);
      4: return 16'(frm_status);
      5: return 16'(frm_drop);
      default: return frm_drop_count;
    endcase
  endfunction

  function automatic logic [15:0] frm_reset_value(int i);
    return (i == 1) ? 16'd1 : 16'd0;
  endfunction

  function automatic string frm_name(int i);
    case (i)
      0: return "frm_sym_idx_o";
      1: return "frm_restart_o";
      2: return "frm_est_valid_o";
      3: return "frm_est_o";
      4: return "frm_status_o";
      5: return "frm_drop_o";
      default: return "frm_drop_count_o";
    endcase
  endfunction

  // Outputs away from their reset values, empty when all are at them
  function automatic string frm_off_reset();
    string text;
    text = "";
    for (int i = 0; i < 7; i++)
      if (frm_value(i) !== frm_reset_value(i))
        text = {text, $sformatf(" %s %0h", frm_name(i), frm_value(i))};
    return text;
  endfunction

  task automatic take_request(int c);
    int outcome;
    requests_taken++;
    outcome = req_active_outcome;
    if (restart_model)
      outcome = REQ_RESTART;
    else if (outcome != REQ_ANY && busy_state != 0)
      outcome = REQ_BUSY;
    refusal_pending = 1'b1;
    refusal_deadline = div4_index + 2;
    refusal_any = (outcome == REQ_ANY);
    if (outcome == REQ_ANY) begin
      busy_state = 4;
      busy_deadline = div4_index + 2;
    end
    case (outcome)
      REQ_RESTART: refusal_next = 3'b100;
      REQ_BUSY: refusal_next = 3'b010;
      REQ_PASSED: refusal_next = 3'b001;
      default: refusal_next = 3'b000;
    endcase
    if (outcome == REQ_ARMED) begin
      busy_state = 3;
      busy_deadline = div4_index + 2;
      if (ref_on) begin
        pilot_state = 1;
        pilot_index_armed = req_active_index;
      end
    end
    $display("cycle %0d: pilot request for symbol %0d taken, expected outcome %0d", c, req_active_index, outcome);
  endtask

  task automatic check_status(int c);
    logic [3:0] status;
    status = frm_status;
    if (refusal_pending) begin
      if (refusal_any) begin
        if (div4_index >= refusal_deadline) begin
          refusal_now = status[3:1];
          refusal_pending = 1'b0;
        end
      end
      else if (status[3:1] == refusal_next) begin
        refusal_now = refusal_next;
        refusal_pending = 1'b0;
      end
      else if (!(status[3:1] == refusal_now && div4_index <= refusal_deadline)) begin
        fail($sformatf("frm_status_o is %b, expected refusal bits %b", status, refusal_next));
      end
    end
    else if (status[3:1] != refusal_now) begin
      fail($sformatf("frm_status_o is %b, expected refusal bits %b", status, refusal_now));
    end

    case (busy_state)
      0: if (status[0]) fail("frm_status_o shows busy with no pilot in progress");
      1: if (!status[0]) fail("busy bit cleared before the estimate was applied or discarded");
      2: begin
        if (!status[0])
          busy_state = 0;
        else if (div4_index > busy_deadline)
          fail("busy bit still set after the estimate was discarded");
      end
      3: begin
        if (status[0])
          busy_state = 1;
        else if (div4_index > busy_deadline)
          fail("busy bit did not rise for an armed request");
      end
      default: begin
        // outcome left open
        if (div4_index >= busy_deadline) begin
          busy_state = status[0] ? 2 : 0;
          busy_deadline = 1 << 30;
        end
      end
    endcase
  endtask

  task automatic monitor_framer(int c);
    logic [15:0] value;
    int m;
    int low;
    int high;
    if (!monitor_on)
      return;
    if (!div4_edge_now) begin
      for (int i = 0; i < 7; i++) begin
        value = frm_value(i);
        // between a reset and the next clk_div4 edge each output may already show its reset value
        if (value !== last_frm[i] && !(reset_since_div4 && value === frm_reset_value(i)))
          fail($sformatf("framer output %0d changed between clk_div4 edges", i));
        last_frm[i] = value;
      end
      return;
    end
    reset_since_div4 = 1'b0;
    div4_index++;
    for (int i = 0; i < 7; i++)
      last_frm[i] = frm_value(i);
    if ($isunknown({frm_sym_index, frm_restart, frm_est_valid, frm_est, frm_status, frm_drop, frm_drop_count}))
      fail("framer port is unknown");

    // values launched by an edge that takes a reset
    if (div4_takes_reset) begin
      if (frm_off_reset() != "")
        fail({"framer port not at its reset values at a clk_div4 edge that takes the reset:", frm_off_reset(),
              checking_note()});
      div4_since_reset = 0;
      restart_model = 1'b1;
      refusal_now = '0;
      refusal_pending = 1'b0;
      refusal_any = 1'b0;
      busy_state = 0;
      last_est = '0;
      last_drop_count = '0;
      est_valid_prev = 1'b0;
      return;
    end
    div4_since_reset++;

    // restart flag
    if (ack_active)
      restart_model = 1'b0;
    if (frm_restart !== restart_model)
      fail($sformatf("frm_restart_o is %b, expected %b", frm_restart, restart_model));

    // estimate
    if (pilot_flag_cycle >= 0 && c > pilot_flag_cycle)
      fail($sformatf("no estimate in cycle %0d", pilot_flag_cycle));
    if (frm_est_valid) begin
      if (est_valid_prev)
        fail("frm_est_valid_o high for two clk_div4 cycles");
      if (c == no_flag_cycle)
        fail("estimate flag launched at the clk_div4 edge that starts a stretch");
      if ($signed(frm_est) < -64 || $signed(frm_est) > 63)
        fail($sformatf("estimate %0d outside -64 to 63", $signed(frm_est)));
      if (ref_on) begin
        // bench-made runs: the flag time is known, the value is taken as it comes; a flag at any other
        // time brings no correction into the reference
        if (c != pilot_flag_cycle) begin
          fail($sformatf("estimate in cycle %0d, expected in cycle %0d", c, pilot_flag_cycle));
        end
        else begin
          ref_corr = (longint'($signed(frm_est)) * ref_ratio) >>> 7;
          ref_corr_pending = 1'b1;
        end
        pilot_flag_cycle = -1;
        est_count++;
        est_file[est_seen] = frm_est;
      end
      if (!expect_estimates && !ref_on || est_seen >= est_count)
        fail($sformatf("unexpected estimate %0d", $signed(frm_est)));
      if (frm_est !== est_file[est_seen])
        fail($sformatf("estimate %0d is %0d, expected %0d", est_seen, $signed(frm_est), $signed(est_file[est_seen])));
      if (est_expected_cycle[est_seen] >= 0) begin
        est_cycle_error[est_seen] = c - est_expected_cycle[est_seen];
        if (est_cycle_error[est_seen] != 0)
          fail($sformatf("estimate %0d arrived in cycle %0d, expected cycle %0d", est_seen, c,
                         est_expected_cycle[est_seen]));
      end
      $display("cycle %0d: estimate %0d is %0d", c, est_seen, $signed(frm_est));
      est_seen++;
      last_est = frm_est;
      if (!ref_on && (busy_state == 1 || busy_state == 3)) begin
        busy_state = 2;
        busy_deadline = 1 << 30;
      end
    end
    else if (frm_est !== last_est) begin
      fail("frm_est_o changed without frm_est_valid_o");
    end
    est_valid_prev = frm_est_valid;

    // request sampled at this edge; its outcome may show from this edge to two edges on
    if (req_active) begin
      if (div4_since_reset >= 2)
        take_request(c);
      else
        $display("cycle %0d: pilot request ignored %0d clk_div4 edges after reset", c, div4_since_reset);
    end
    check_status(c);

    // symbol index: the phase controller's index from a fixed number of cycles back, 0 to 6
    m = c - 1;
    for (int lag = 0; lag < 7; lag++) begin
      low = (m - lag >= 0) ? s_low[m - lag] : 0;
      high = (m - lag >= 0) ? s_high[m - lag] : 0;
      if (16'(frm_sym_index - 16'(low)) > 16'(high - low))
        index_lags[lag] = 1'b0;
    end
    if (index_lags == '0)
      fail($sformatf("frm_sym_idx_o is %0d, not the index of the next symbol %0d to %0d cycles back",
                     frm_sym_index, 0, 6));

    // drop count
    if (frm_drop !== (frm_drop_count != 0))
      fail("frm_drop_o does not match frm_drop_count_o");
    if (frm_drop_count < last_drop_count)
      fail("frm_drop_count_o went down");
    last_drop_count = frm_drop_count;
  endtask

  // CYCLE PROCESS

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Alternating symbols after the matched filter: a cosine at half the symbol rate
  function automatic logic [127:0] tone_row();
    logic [127:0] row;
    real angle;
    int value;
    for (int j = 0; j < 8; j++) begin
      angle = 3.14159265358979 * (real'(tone_sample + j) - tone_delay) / (real'(ref_ratio) / 1048576.0);
      value = $rtoi(90.0 * $cos(angle) + 128.5) - 128;
      row[16 * j + 8 +: 8] = 8'(value);
      row[16 * j +: 8] = 8'(value / 2 + int'($urandom_range(0, 6)) - 3);
    end
    return row;
  endfunction

  // Samples at a random scale each, so that lane sums seldom reach the rails
  function automatic logic [127:0] scaled_row();
    logic [127:0] row;
    row = random_row();
    for (int j = 0; j < 16; j++)
      row[8 * j +: 8] = 8'($signed(row[8 * j +: 8]) >>> $urandom_range(0, 5));
    return row;
  endfunction

  // The tone only has to reach the rows that a pilot capture will take
  function automatic bit tone_due();
    if (pilot_state == 2)
      return 1'b1;
    return pilot_state == 1 && 16'(pilot_index_armed - 16'(ref_index)) < 16'd40;
  endfunction

  // Rows that repeat after each reset, counted from the first row taken
  function automatic logic [127:0] replay_row(int line);
    logic [31:0] state;
    logic [127:0] row;
    state = 32'h9e3779b9 * 32'(line + 1 + 65536 * replay_set);
    for (int w = 0; w < 4; w++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      row[32 * w +: 32] = state;
    end
    return row;
  endfunction

  // The armed pilot symbol is issued in the next phase controller cycle, given a row with new samples
  function automatic bit pilot_in_next_row();
    longint p;
    int n;
    if (pilot_state != 1)
      return 1'b0;
    p = ref_pos;
    if (ref_corr_pending && (ref_corr >= 0 || ref_v_prev))
      p = ref_pos + ref_corr;
    n = 0;
    while (n < 9 && p + longint'(n) * ref_ratio < (longint'(8) << 20))
      n++;
    return 16'(pilot_index_armed - 16'(ref_index)) < 16'(n);
  endfunction

  // Exact sum of one lane, component 1 for I and 0 for Q
  function automatic longint lane_sum(logic [383:0] window, int offset, logic [127:0] coef, int component);
    longint sum;
    logic [15:0] sample;
    sum = 0;
    for (int t = 0; t < TAPS; t++) begin
      sample = window[16 * (offset + 15 - t) +: 16];
      sum += longint'($signed(coef[8 * t +: 8])) * longint'($signed(sample[8 * component +: 8]));
    end
    return sum;
  endfunction

  // In a cycle that will issue eight symbols, one new sample of each component is set so that lane 7's
  // sum lands one below a rounding step or exactly on it. Any small error in the lane then changes
  // the symbol, which random samples would show only once in about a hundred symbols.
  function automatic logic [127:0] rounding_edge_row(logic [127:0] data);
    longint p;
    longint candidate;
    longint sum;
    longint rest;
    longint coef_value;
    longint need;
    longint low_value;
    longint high_value;
    int offset;
    int phase;
    int taps [$];
    int tap;
    int bit_position;
    int target;
    int solution;
    logic [127:0] coef;
    logic [383:0] window;

    // the phase controller's view of the next cycle, with this row new
    p = ref_pos;
    if (ref_corr_pending && (ref_corr >= 0 || ref_v_prev))
      p = ref_pos + ref_corr;
    candidate = p + 7 * ref_ratio;
    if (candidate >= (longint'(8) << 20) || window_open)
      return data;
    offset = int'(candidate >>> 20) + 1;
    phase = int'((candidate >> 12) & 255);
    coef = coef_model[ref_bank][phase];

    for (int component = 0; component < 2; component++) begin
      // taps on the new row with an odd coefficient can reach every residue
      taps.delete();
      for (int t = 0; t < offset && t < TAPS; t++)
        if (coef[8 * t])
          taps.push_back(t);
      if (taps.size() == 0)
        continue;
      tap = taps[$urandom_range(0, taps.size() - 1)];
      bit_position = 16 * (offset - 1 - tap) + 8 * component;
      window = {data, ref_window[383:128]};
      sum = lane_sum(window, offset, coef, component);
      coef_value = longint'($signed(coef[8 * tap +: 8]));
      rest = sum - coef_value * longint'($signed(data[bit_position +: 8]));

      // sum + 64 one below a multiple of 128, or on it
      target = $urandom_range(0, 1) ? 63 : 64;
      need = (((longint'(target) - rest) % 128) + 128) % 128;
      solution = 0;
      while ((((coef_value * solution - need) % 128) + 128) % 128 != 0)
        solution++;
      low_value = rest + coef_value * (solution - 128);
      high_value = rest + coef_value * solution;
      if ((low_value < 0 ? -low_value : low_value) < (high_value < 0 ? -high_value : high_value)) begin
        solution -= 128;
        sum = low_value;
      end
      else begin
        sum = high_value;
      end
      data[bit_position +: 8] = 8'(solution);
      if (sum > -16000 && sum < 16000)
        edge_sums++;
    end
    return data;
  endfunction

  // Model state at a reset that starts with the edge ending cycle c
  task automatic enter_reset(int c);
    reset_fall_cycle = c;
    reset_since_div2 = 1'b1;
    reset_since_div4 = 1'b1;
    dropped_since_reset = 0;
    expected_q.delete();
    drop_window_low.delete();
    drop_window_high.delete();
    reference_reset();
  endtask

  task automatic drive_cycle(int c);
    bit valid;
    logic [127:0] data;
    int line;

    // reset pin; a pulse from this cycle is driven by short_reset_pulse
    if (pulse_request) begin
      pulse_request = 1'b0;
      enter_reset(c);
      reset_hold_until = c + pulse_edges - 1;
      leave_cycle = c + pulse_edges;
      $display("cycle %0d: rst_n pulse with cnt %0d, out of reset from cycle %0d", c, cnt_now, leave_cycle);
    end
    else if (rst_request && rst_low) begin
      rst_n <= 1'b1;
      rst_low = 1'b0;
      reset_hold_until = c + 1;
      leave_cycle = c + 2;
      $display("cycle %0d: rst_n released, out of reset from cycle %0d", c, c + 2);
    end
    else if (!rst_request && !rst_low) begin
      rst_n <= 1'b0;
      rst_low = 1'b1;
      enter_reset(c);
      $display("cycle %0d: rst_n asserted", c);
    end
    reset_cycle[c] = rst_low || (c <= reset_hold_until);

    // divider sync
    sync_now = sync_request;
    sync_request = 1'b0;
    div_sync <= sync_now;

    // sample port
    valid = 1'b0;
    data = random_row();
    case (traffic_mode)
      1: begin
        valid = ($urandom_range(0, 99) < valid_percent);
        // the cycles up to the one that leaves reset carry samples that must be ignored
        if (c == reset_hold_until - 1 || c == reset_hold_until)
          valid = 1'b1;
      end
      3: begin
        valid = ($urandom_range(0, 99) < valid_percent);
        data = tone_row();
        if (valid && !reset_cycle[c])
          tone_sample += 8;
      end
      4: begin
        valid = ($urandom_range(0, 99) < valid_percent);
        data = tone_row();
        if (!tone_due())
          data = scaled_row();
        if (valid && !reset_cycle[c]) begin
          tone_sample += 8;
          if (!tone_due())
            data = rounding_edge_row(data);
        end
      end
      5: begin
        // the row that enters with the pilot symbol is the first one after the captured row
        valid = 1'b1;
        if (replay_rows && !reset_cycle[c] && pilot_in_next_row())
          replay_rows = 1'b0;
        if (replay_rows && c >= leave_cycle)
          data = replay_row(c - leave_cycle);
      end
      2: begin
        line = c - case_start;
        if (case_start >= 0 && line >= 0 && line < stim_count) begin
          valid = stim_file[line][128];
          data = stim_file[line][127:0];
        end
      end
      default: ;
    endcase
    smp_valid <= valid;
    smp_data <= data;
    if (!reset_cycle[c]) begin
      if (ref_on)
        reference_cycle(c, valid, data);
    end
    else begin
      s_low[c + 1] = 0;
      s_high[c + 1] = 0;
    end

    // framer inputs change at the start of a clk_div4 cycle
    if (div4_edge_now || !cnt_known_prev) begin
      req_active = 1'b0;
      ack_active = 1'b0;
      if (req_request) begin
        req_active = 1'b1;
        req_active_index = req_request_index;
        req_active_outcome = req_request_outcome;
        req_request = 1'b0;
      end
      if (ack_request) begin
        ack_active = 1'b1;
        ack_request = 1'b0;
      end
    end
    pilot_req <= req_active;
    pilot_index <= req_active ? req_active_index : 16'($urandom);
    restart_ack <= ack_active;
  endtask

  always @(negedge clk) begin
    int c;
    c = cycle;
    if (c >= MAX_CYCLES - 2)
      fail("bench ran out of cycle records");
    cnt_prev = cnt_now;
    cnt_known_prev = cnt_known_now;
    cnt_now = cnt_next;
    cnt_known_now = cnt_known_next;
    div2_edge_now = cnt_known_prev && (cnt_prev % 2 == 1);
    div4_edge_now = cnt_known_prev && (cnt_prev == 3);
    track_divided_resets(c);

    check_divider(c);
    if (monitor_on && !monitor_started) begin
      // outputs before the first clk_div2 and clk_div4 edges seen are taken as they are
      monitor_started = 1'b1;
      last_sym_data = sym_data;
      last_sym_count = sym_count;
      for (int i = 0; i < 7; i++)
        last_frm[i] = frm_value(i);
    end
    monitor_symbols(c);
    monitor_receiver(c);
    if (monitor_on)
      check_overdue(c);
    if (c == no_flag_cycle && monitor_on && frm_est_valid)
      fail("estimate flag launched at the clk_div4 edge that starts a stretch");
    monitor_framer(c);
    drive_cycle(c);
    advance_divider(c);
    advance_detector(c);
    ->cycle_done;
  end

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // RING PROCESS

  always @(negedge ring_clk) begin
    ring_word_t word;
    int k;
    k = ring_cycle;

    // outputs of this ring cycle
    if (ring_monitor_on) begin
      if (ring_low && !ring_edge_since_fall) begin
        // before the first ring_clk edge after the fall the port may still show the last word
        if (!(ring_frame_out === 1'b0 && ring_data_out === '0) && ring_expect_valid && !ring_expect_status
            && (ring_frame_out !== ring_expect_frame || ring_data_out !== ring_expect_data))
          fail($sformatf("ring port shows %b %h as its node enters reset", ring_frame_out, ring_data_out));
      end
      else if (ring_low || !ring_expect_valid) begin
        if (ring_frame_out !== 1'b0 || ring_data_out !== '0)
          fail($sformatf("ring port forwards %b %h while its node is in reset", ring_frame_out, ring_data_out));
      end
      else if (ring_expect_status) begin
        if (ring_frame_out !== 1'b0)
          fail("ring frame flag on a read data word");
        if (ring_data_out[15:5] !== '0)
          fail($sformatf("ring status %h has bits above 4", ring_data_out));
        status_seen.push_back(ring_data_out);
      end
      else if (ring_frame_out !== ring_expect_frame || ring_data_out !== ring_expect_data) begin
        fail($sformatf("ring forwards %b %h, expected %b %h", ring_frame_out, ring_data_out,
                       ring_expect_frame, ring_expect_data));
      end
    end

    // reset pin
    if (ring_rst_request && ring_low) begin
      ring_rst_n <= 1'b1;
      ring_low = 1'b0;
      ring_taken_from = k + 2;
    end
    else if (!ring_rst_request && !ring_low) begin
      ring_rst_n <= 1'b0;
      ring_low = 1'b1;
      ring_edge_since_fall = 1'b0;
      ring_error_model = 1'b0;
      ring_overrun_model = 1'b0;
    end

    // next word
    if (ring_queue.size() > 0)
      word = ring_queue.pop_front();
    else
      word = '{frame: 1'b0, data: 16'($urandom)};
    ring_frame_in <= word.frame;
    ring_data_in <= word.data;

    // what the node must forward next cycle
    ring_expect_valid = !ring_low && k >= ring_taken_from;
    ring_expect_status = 1'b0;
    ring_expect_frame = word.frame;
    ring_expect_data = word.data;
    if (!ring_expect_valid) begin
      ring_parse = 0;
    end
    else if (word.frame) begin
      ring_expect_data[15:8] = word.data[15:8] - 8'd1;
      ring_parse = 1;
      ring_frame_taken = (word.data[15:8] == 8'd0);
      ring_frame_read = word.data[7];
    end
    else if (ring_parse == 1) begin
      ring_parse = 2;
    end
    else if (ring_parse == 2) begin
      ring_parse = 0;
      if (ring_frame_taken && ring_frame_read)
        ring_expect_status = 1'b1;
      else if (ring_frame_taken)
        ring_writes_latched++;
    end
    ->ring_done;
  end

  task automatic ring_cycles(int n);
    repeat (n) @(ring_done);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(ring_done);
    // the last word is at the node's output one cycle later
    ring_cycles(2);
  endtask

  task automatic ring_send(logic [15:0] header, logic [15:0] address, logic [15:0] data);
    ring_queue.push_back('{frame: 1'b1, data: header});
    ring_queue.push_back('{frame: 1'b0, data: address});
    ring_queue.push_back('{frame: 1'b0, data: data});
  endtask

  task automatic ring_read(output logic [15:0] status);
    int waited;
    status_seen.delete();
    ring_send(16'h0080, 16'($urandom), 16'($urandom));
    waited = 0;
    while (status_seen.size() == 0) begin
      @(ring_done);
      waited++;
      if (waited > 50)
        fail("a read frame to this node returned no status");
    end
    status = status_seen.pop_front();
    ring_polls++;
  endtask

  // Status after a write has been answered
  task automatic ring_wait_result(int result, string what);
    logic [15:0] status;
    int polls;
    polls = 0;
    for (int i = 0; i < ring_gap; i++)
      ring_queue.push_back('{frame: 1'b0, data: 16'($urandom)});
    forever begin
      ring_read(status);
      if (!status[2])
        break;
      polls++;
      if (polls > 40)
        fail($sformatf("ring write %s stays busy", what));
    end
    if (result != 0)
      ring_error_model = 1'b1;
    if (status[1:0] != 2'(result) || status[3] != ring_error_model || status[4] != ring_overrun_model)
      fail($sformatf("ring status %h after %s, expected result %0d, error %b, overrun %b",
                     status, what, result, ring_error_model, ring_overrun_model));
  endtask

  task automatic ring_check_status(logic [15:0] expected, string what);
    logic [15:0] status;
    ring_read(status);
    if (status !== expected)
      fail($sformatf("ring status %h %s, expected %h", status, what, expected));
  endtask

  // REGISTER WRITES

  function automatic bit commit_allowed();
    return shadow_ratio >= RATIO_MIN && shadow_ratio <= RATIO_MAX && shadow_pilot_cfg[4:0] != 0
           && shadow_pilot_cfg[4:0] <= 16;
  endfunction

  function automatic int active_bank_now();
    return window_open ? window_new_bank : ref_bank;
  endfunction

  function automatic int expected_result(logic [15:0] address);
    if (rst_low)
      return 1;
    if (address <= ADDR_PILOT_CFG)
      return 0;
    if (address == ADDR_BANK_SEL)
      return commit_allowed() ? 0 : 3;
    if (address[15:12] == 4'h8)
      return (int'(address[11]) == active_bank_now()) ? 2 : 0;
    return 3;
  endfunction

  // One write over the ring, answered before it returns
  task automatic reg_write(logic [15:0] address, logic [15:0] data);
    int result;
    int bank;
    int phase;
    int part;
    bit swap;
    result = expected_result(address);
    swap = 1'b0;

    // a commit may change the bank while symbols are being issued
    if (address == ADDR_BANK_SEL && result == 0) begin
      if (traffic_mode != 0 && shadow_ratio != active_ratio)
        fail("bench: ratio change while samples are flowing");
      if (int'(data[0]) != ref_bank) begin
        swap = 1'b1;
        window_id++;
        window_new_bank = data[0];
        window_seen_new[window_id] = 1'b0;
        window_open = 1'b1;
      end
      if (busy_state != 0) begin
        busy_state = 2;
        busy_deadline = 1 << 30;
      end
      if ((pilot_state == 4 && pilot_edges_left < 8) || pilot_state == 5 || pilot_flag_cycle >= 0 || ref_corr_pending)
        fail("bench: commit too close to an estimate");
      pilot_state = 0;
    end

    ring_send(16'h0000, address, data);
    ring_writes++;
    ring_wait_result(result, $sformatf("write %h to %h", data, address));

    if (result != 0)
      return;
    case (address)
      ADDR_RATIO_LO: shadow_ratio[15:0] = data;
      ADDR_RATIO_HI: shadow_ratio[23:16] = data[7:0];
      ADDR_INV_RATIO: shadow_inv_ratio = data;
      ADDR_PILOT_CFG: shadow_pilot_cfg = data;
      ADDR_BANK_SEL: begin
        active_ratio = shadow_ratio;
        active_pilot_cfg = shadow_pilot_cfg;
        ref_ratio = longint'(shadow_ratio);
        ref_bank = data[0];
        if (swap)
          window_open = 1'b0;
        if (busy_state == 2)
          busy_deadline = div4_index + 3;
      end
      default: begin
        bank = address[11];
        phase = address[10:3];
        part = address[2:0];
        write_register[bank][16 * part +: 16] = data;
        if (part == 7) begin
          coef_model[bank][phase] = write_register[bank];
          coef_known[bank][phase] = 1'b1;
        end
      end
    endcase
  endtask

  function automatic logic [15:0] coef_address(int bank, int phase, int part);
    return 16'h8000 | 16'(bank << 11) | 16'(phase << 3) | 16'(part);
  endfunction

  task automatic load_word(int bank, int phase, logic [127:0] word);
    for (int part = 0; part < 8; part++)
      reg_write(coef_address(bank, phase, part), word[16 * part +: 16]);
  endtask

  // Parts 0 to 6 for a group of phases, then part 7 alone for each phase of the group
  task automatic load_bank_by_part7(int bank, int step = 1, int group = 16);
    logic [127:0] base;
    for (int phase = 0; phase < 256; phase += step) begin
      if (phase % group == 0) begin
        base = random_coef_word();
        for (int part = 0; part < 7; part++)
          reg_write(coef_address(bank, phase, part), base[16 * part +: 16]);
      end
      reg_write(coef_address(bank, phase, 7), random_coef_part());
    end
  endtask

  task automatic write_settings(logic [23:0] ratio, logic [15:0] inv_ratio, logic [15:0] pilot_cfg, int bank);
    reg_write(ADDR_RATIO_LO, ratio[15:0]);
    reg_write(ADDR_RATIO_HI, {8'h00, ratio[23:16]});
    reg_write(ADDR_INV_RATIO, inv_ratio);
    reg_write(ADDR_PILOT_CFG, pilot_cfg);
    reg_write(ADDR_BANK_SEL, 16'(bank));
  endtask

  // Full-range coefficients, scaled down at random so that most symbols stay off the rails
  function automatic logic [15:0] random_coef_part();
    logic [15:0] part;
    int shift;
    part = 16'($urandom);
    shift = $urandom_range(0, 3);
    return {8'($signed(part[15:8]) >>> shift), 8'($signed(part[7:0]) >>> shift)};
  endfunction

  function automatic logic [127:0] random_coef_word();
    logic [127:0] word;
    for (int part = 0; part < 8; part++)
      word[16 * part +: 16] = random_coef_part();
    return word;
  endfunction

  // Every coefficient 64 away from the given word's, so that a part taken from the wrong one of the two
  // words changes the symbols of every lane
  function automatic logic [127:0] distant_coef_word(logic [127:0] word);
    logic [127:0] distant;
    logic [7:0] coef;
    for (int t = 0; t < 16; t++) begin
      coef = word[8 * t +: 8];
      distant[8 * t +: 8] = coef[7] ? coef + 8'd64 : coef - 8'd64;
    end
    return distant;
  endfunction

  // FRAMER REQUESTS

  task automatic pilot_request_now(logic [15:0] index, int outcome);
    req_request_index = index;
    req_request_outcome = outcome;
    req_request = 1'b1;
  endtask

  task automatic pilot_request(logic [15:0] index, int outcome);
    pilot_request_now(index, outcome);
    while (req_request || req_active)
      @(cycle_done);
  endtask

  task automatic request_refused_for_restart(logic [15:0] index, string when);
    pilot_request(index, REQ_RESTART);
    wait_cycles(12);
    if (frm_status !== 4'b1000)
      fail($sformatf("pilot request %s gave status %b, expected 1000", when, frm_status));
  endtask

  task automatic acknowledge_restart();
    ack_request = 1'b1;
    while (ack_request || ack_active)
      @(cycle_done);
    wait_cycles(8);
    if (frm_restart !== 1'b0)
      fail("restart flag still set after the acknowledge");
  endtask

  // RESETS

  // Release rst_n in a cycle with cnt = 3, so that the first clk_div4 cycle after it starts with the release
  task automatic release_reset();
    while (!(cnt_known_next && cnt_next == 3))
      @(cycle_done);
    rst_request = 1'b1;
    @(cycle_done);
  endtask

  task automatic assert_reset();
    rst_request = 1'b0;
    @(cycle_done);
  endtask

  task automatic power_up();
    wait_cycles(6);
    sync_request = 1'b1;
    wait_cycles(12);
    monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    @(ring_done);
    ring_rst_request = 1'b1;
    ring_cycles(4);
    wait_cycles(4);
    release_reset();
    wait_cycles(24);
    if (frm_restart !== 1'b1)
      fail("restart flag not set after reset");
    acknowledge_restart();
    ring_check_status(16'h0000, "after power-up");
  endtask

  // rst_n low inside the next cycle, from 200 ps after the edge that starts it to 200 ps before the one that
  // ends it, so that the block is in reset for two clk edges. With three edges it is low across the edge
  // that ends the cycle instead, from 200 ps before it to 200 ps after. Call it right after cycle_done, or
  // the pin and the model fall in different cycles.
  task automatic short_reset_pulse(int edges = 2);
    pulse_request = 1'b1;
    pulse_edges = edges;
    @(posedge clk);
    if (edges == 3) begin
      #(period_ns - 0.2);
      rst_n = 1'b0;
      #(0.4);
    end
    else begin
      #(0.2);
      rst_n = 1'b0;
      #(period_ns - 0.4);
    end
    rst_n = 1'b1;
  endtask

  task automatic short_reset_at_phase(int phase, int edges = 2);
    do
      @(cycle_done);
    while (!(cnt_known_next && cnt_next == phase && divider_state == 0));
    short_reset_pulse(edges);
  endtask

  // In the second held cycle of a three-cycle whole-counter hold, where neither divided clock has an edge
  task automatic short_reset_in_hold();
    realign(3);
    do
      @(cycle_done);
    while (!(divider_state == 2 && stretch_step == 2));
    short_reset_pulse();
    wait_cycles(2);
    if (!div2_reset_owed || !div4_reset_owed)
      fail("bench: the pulse in the hold met a divided clock edge");
  endtask

  task automatic check_drop_count(string when);
    wait_cycles(40);
    if (frm_drop_count !== 16'(dropped_since_reset))
      fail($sformatf("frm_drop_count_o is %0d %s, %0d symbols were dropped", frm_drop_count, when, dropped_since_reset));
    $display("cycle %0d: drop count %0d %s", cycle, dropped_since_reset, when);
  endtask

  // Wait until every expected symbol has been delivered
  task automatic drain_symbols();
    int waited;
    waited = 0;
    while (expected_q.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 200)
        fail("symbols still expected at the end");
    end
  endtask

  // MODEL CASES

  task automatic read_case(string name);
    string dir;
    dir = {cases_dir, "/", name, "/"};
    for (int i = 0; i < 4; i++)
      count_file[i] = 32'hffff_ffff;
    $readmemh({dir, "count.hex"}, count_file);
    if (count_file[3] === 32'hffff_ffff || $isunknown(count_file[3]))
      fail({"cannot read ", dir, "count.hex"});
    stim_count = count_file[0];
    sym_file_count = count_file[1];
    est_count = count_file[2];
    pilot_count = count_file[3];
    if (stim_count > MAX_STIM || sym_file_count > MAX_SYMBOLS || est_count > MAX_EST || pilot_count > MAX_PILOTS)
      fail("case larger than the bench's tables");
    $readmemh({dir, "settings.hex"}, settings_file);
    $readmemh({dir, "coef.hex"}, coef_file);
    $readmemh({dir, "stim.hex"}, stim_file);
    if (sym_file_count > 0)
      $readmemh({dir, "sym.hex"}, sym_file);
    if (est_count > 0)
      $readmemh({dir, "est.hex"}, est_file);
    if (pilot_count > 0)
      $readmemh({dir, "pilots.hex"}, pilot_file);
    $display("case %s: %0d stimulus lines, %0d symbols, %0d estimates, %0d pilots, ratio %h, pilot_cfg %h, bank %0d",
             name, stim_count, sym_file_count, est_count, pilot_count, settings_file[0], settings_file[2],
             settings_file[3]);
  endtask

  // Expected detector end: capture of ROWS valid rows from the cycle of symbol P, then the fixed run time
  function automatic int estimate_cycle(int pilot);
    int symbol;
    int line;
    int rows;
    int found;
    int capture_end;
    int start;
    int duration;
    symbol = pilot_file[pilot][15:0];
    if (symbol >= sym_file_count)
      return -1;
    line = sym_file[symbol][47:16];
    rows = settings_file[2][4:0];
    found = 0;
    capture_end = -1;
    for (int l = line; l < stim_count && found < rows; l++) begin
      if (stim_file[l][128]) begin
        found++;
        capture_end = case_start + l + 1;
      end
    end
    if (found < rows)
      return -1;
    start = capture_end + 1;
    while ((start - case_start) % 4 != 3)
      start++;
    duration = 8 * rows * (1 + int'(settings_file[2][8])) + 48;
    return start + 4 * duration + 1;
  endfunction

  // Outcome of each case request: busy while an earlier estimate is open, passed, or armed
  task automatic plan_case_requests();
    int open_until;
    int request_cycle;
    int armed;
    int line;
    int low;
    int high;
    logic [15:0] index;
    bit passed_low;
    bit passed_high;
    open_until = -1;
    armed = 0;
    for (int i = 0; i < pilot_count; i++) begin
      line = pilot_file[i][47:16];
      index = pilot_file[i][15:0];
      request_cycle = case_start + 4 * (line / 4) + 4;
      low = s_low[request_cycle - 8];
      high = s_high[request_cycle + 8];
      passed_low = (16'(index - 16'(low)) >= 16'h8000);
      passed_high = (16'(index - 16'(high)) >= 16'h8000);
      if (open_until >= 0 && request_cycle < open_until - 16)
        pilot_outcome[i] = REQ_BUSY;
      else if (open_until >= 0 && request_cycle < open_until + 64)
        pilot_outcome[i] = REQ_ANY;
      else if (passed_low && passed_high)
        pilot_outcome[i] = REQ_PASSED;
      else if (!passed_low && !passed_high)
        pilot_outcome[i] = REQ_ARMED;
      else
        pilot_outcome[i] = REQ_ANY;
      if (pilot_outcome[i] == REQ_ARMED) begin
        if (armed < MAX_EST)
          est_expected_cycle[armed] = estimate_cycle(i);
        open_until = est_expected_cycle[armed];
        armed++;
      end
      else if (pilot_outcome[i] == REQ_ANY) begin
        armed = -1000;
      end
    end
    // when the plan and the files disagree, leave the outcomes and times open
    if (armed != est_count) begin
      $display("bench: request outcomes left open, %0d armed for %0d estimates", armed, est_count);
      for (int i = 0; i < pilot_count; i++)
        pilot_outcome[i] = REQ_ANY;
      for (int i = 0; i < MAX_EST; i++)
        est_expected_cycle[i] = -1;
    end
    for (int i = 0; i < pilot_count; i++)
      $display("pilot %0d: expected outcome %0d", i, pilot_outcome[i]);
  endtask

  task automatic run_case(string name);
    int bank;
    int line;
    int low;
    int high;
    int next_pilot;
    int end_cycle;
    int window_start;
    int window_end;
    int window_symbols;

    if (case_name != "")
      name = case_name;
    read_case(name);
    bank = settings_file[3][0];

    // the loading bank must be the inactive one
    if (bank == ref_bank)
      reg_write(ADDR_BANK_SEL, 16'(1 - bank));
    for (int i = 0; i < COEF_PARTS; i++)
      reg_write(16'h8000 | 16'(bank << 11) | 16'(i), coef_file[i]);
    write_settings(settings_file[0], settings_file[1][15:0], settings_file[2][15:0], bank);
    $display("cycle %0d: case loaded with %0d ring writes, %0d status reads", cycle, ring_writes, ring_polls);

    // stimulus line 0 in a cycle where div_phase_o reads 0
    while (!(cnt_known_next && cnt_next == 0))
      @(cycle_done);
    case_start = cycle + 1;
    case_latency = 1'b1;
    expect_estimates = 1'b1;

    // expected symbol stream and index bounds
    for (int i = 0; i < sym_file_count; i++) begin
      expected_t entry;
      entry.value[0] = sym_file[i][15:0];
      entry.value[1] = sym_file[i][15:0];
      entry.allowed = 2'b11;
      entry.tap_cycle = case_start + int'(sym_file[i][47:16]);
      entry.pc_cycle = entry.tap_cycle + 1;
      entry.older = 1'b0;
      entry.window = 0;
      entry.new_bank = bank;
      entry.index = i;
      entry.lane = -1;
      entry.phase = -1;
      expected_q.push_back(entry);
    end
    low = 0;
    high = 0;
    for (int c = cycle; c < case_start + stim_count + 4000 && c < MAX_CYCLES; c++) begin
      while (high < sym_file_count && case_start + int'(sym_file[high][47:16]) + 1 <= c)
        high++;
      while (low < sym_file_count && case_start + int'(sym_file[low][47:16]) + 2 <= c)
        low++;
      s_low[c] = low;
      s_high[c] = high;
    end
    plan_case_requests();
    traffic_mode = 2;

    // pilot requests in the clk_div4 cycle that holds their stimulus line
    next_pilot = 0;
    while (next_pilot < pilot_count) begin
      line = pilot_file[next_pilot][47:16];
      while (cycle + 1 < case_start + 4 * (line / 4))
        @(cycle_done);
      if (cycle + 1 != case_start + 4 * (line / 4))
        fail("bench: pilot request scheduled too late");
      pilot_request(pilot_file[next_pilot][15:0], pilot_outcome[next_pilot]);
      next_pilot++;
    end

    // run out the stimulus and every estimate
    end_cycle = case_start + stim_count + 40;
    while (cycle < end_cycle || (est_seen < est_count && cycle < case_start + stim_count + 3000))
      @(cycle_done);
    traffic_mode = 0;
    drain_symbols();
    if (est_seen != est_count)
      fail($sformatf("%0d estimates seen, %0d expected", est_seen, est_count));
    if (delivered != sym_file_count)
      fail($sformatf("%0d symbols delivered, %0d expected", delivered, sym_file_count));
    if (dropped != 0 || frm_drop_count != 0)
      fail("symbols dropped with no divider stretch");
    for (int i = 0; i < est_count; i++)
      if (est_expected_cycle[i] >= 0)
        $display("estimate %0d: %0d cycles from the expected cycle", i, est_cycle_error[i]);

    // throughput over the part where every line is valid
    window_start = case_start + 64;
    window_end = case_start + stim_count + 16 - 64;
    window_end -= (window_end - window_start) % 4;
    window_symbols = 0;
    for (int c = window_start; c < window_end; c++)
      window_symbols += delivered_in_cycle[c];
    $display("case %s: %0d symbols, %0d in cycles %0d to %0d, worst latency %0d",
             name, delivered, window_symbols, window_start, window_end, latency_worst);
    if (test_name == "workload") begin
      $display("FIGURE symbols_per_kclk %0d", (window_symbols * 1000) / (window_end - window_start));
      $display("FIGURE latency_clk %0d", latency_worst);
    end
  endtask

  // BENCH-MADE RUNS

  // Ratio 2: only phase 0 is used, so two words load a bank
  localparam logic [23:0] RATIO_TWO = 24'h200000;
  localparam logic [15:0] INV_TWO = 16'h8000;
  localparam logic [15:0] PILOT_CFG_TWO = 16'h010c;
  localparam logic [23:0] RATIO_ONE_HALF = 24'h180000;
  localparam logic [15:0] INV_ONE_HALF = 16'haaab;
  localparam logic [15:0] PILOT_CFG_ONE_HALF = 16'h0009;

  // Bank B active at ratio 2, bank A loaded with other words
  task automatic setup_ratio_two();
    load_word(1, 0, random_coef_word());
    write_settings(RATIO_TWO, INV_TWO, PILOT_CFG_TWO, 1);
    load_word(0, 0, random_coef_word());
    ref_on = 1'b1;
  endtask

  task automatic start_traffic(int percent);
    valid_percent = percent;
    traffic_mode = 1;
  endtask

  // Samples off, and the phase controller quiet
  task automatic pause_traffic();
    traffic_mode = 0;
    wait_cycles(4);
  endtask

  task automatic test_bank_swap();
    logic [127:0] new_word;
    logic [127:0] word_a;
    logic [127:0] word_b;
    logic [15:0] status;
    // ratio 1.5 uses phases 0 and 128
    load_word(1, 0, random_coef_word());
    load_word(1, 128, random_coef_word());
    write_settings(RATIO_ONE_HALF, INV_ONE_HALF, PILOT_CFG_ONE_HALF, 1);
    load_word(0, 0, random_coef_word());
    load_word(0, 128, random_coef_word());
    ref_on = 1'b1;
    start_traffic(100);
    wait_cycles(40);

    // swap between the parts of a word: parts 4 to 7 go to what is now the active bank
    new_word = random_coef_word();
    for (int part = 0; part < 4; part++)
      reg_write(coef_address(0, 128, part), new_word[16 * part +: 16]);
    reg_write(ADDR_BANK_SEL, 16'h0000);
    wait_cycles(30);
    for (int part = 4; part < 8; part++)
      reg_write(coef_address(0, 128, part), ~new_word[16 * part +: 16]);
    wait_cycles(60);

    // back to B, then part 7 alone writes the register as it stands
    reg_write(ADDR_BANK_SEL, 16'h0001);
    wait_cycles(20);
    reg_write(coef_address(0, 128, 7), new_word[127:112]);
    reg_write(ADDR_BANK_SEL, 16'h0000);
    wait_cycles(60);

    // words of both banks assembled in turn
    // Part 7 must write only the parts sent to its own bank, whatever went to the other bank in between.
    // At ratio 1.5 every symbol, in lanes 0 to 5, reads phase 0 or 128 of the bank in use.
    word_a = random_coef_word();
    word_b = distant_coef_word(word_a);
    reg_write(ADDR_BANK_SEL, 16'h0001);

    // bank A parts 3 to 0
    for (int part = 3; part >= 0; part--)
      reg_write(coef_address(0, 128, part), word_a[16 * part +: 16]);
    reg_write(ADDR_BANK_SEL, 16'h0000);

    // bank B parts 0 to 6
    for (int part = 0; part < 7; part++)
      reg_write(coef_address(1, 128, part), word_b[16 * part +: 16]);
    reg_write(ADDR_BANK_SEL, 16'h0001);

    // rest of bank A, part 7 for both phases
    for (int part = 4; part < 8; part++)
      reg_write(coef_address(0, 128, part), word_a[16 * part +: 16]);
    reg_write(coef_address(0, 0, 7), random_coef_part());
    checking = "bank A words written around parts for bank B";
    reg_write(ADDR_BANK_SEL, 16'h0000);
    wait_cycles(60);

    // bank B part 7 for both phases
    reg_write(coef_address(1, 128, 7), word_b[127:112]);
    reg_write(coef_address(1, 0, 7), random_coef_part());
    checking = "bank B words written around parts for bank A";
    reg_write(ADDR_BANK_SEL, 16'h0001);
    wait_cycles(60);
    checking = "";

    // swaps at random moments with a full word loaded in between
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        load_word(1, $urandom_range(0, 1) * 128, random_coef_word());
      else
        load_word(0, $urandom_range(0, 1) * 128, random_coef_word());
      wait_cycles($urandom_range(3, 40));
      reg_write(ADDR_BANK_SEL, 16'((i % 2 == 0) ? 1 : 0));
      wait_cycles($urandom_range(3, 40));
    end

    // a ratio written in halves and never committed changes no symbol
    reg_write(ADDR_RATIO_LO, 16'h4925);
    wait_cycles(40);
    reg_write(ADDR_RATIO_HI, 16'h0012);
    wait_cycles(60);
    reg_write(ADDR_RATIO_LO, RATIO_ONE_HALF[15:0]);
    reg_write(ADDR_RATIO_HI, {8'h00, RATIO_ONE_HALF[23:16]});
    wait_cycles(60);
    ring_read(status);
    if (status !== 16'h0008)
      fail($sformatf("ring status %h at the end, expected 0008", status));
    wait_cycles(40);
    if (bank_used[0] < 100 || bank_used[1] < 100)
      fail($sformatf("bench: banks used %0d and %0d times", bank_used[0], bank_used[1]));
  endtask

  task automatic test_ring_errors();
    logic [15:0] status;
    setup_ratio_two();
    start_traffic(80);
    wait_cycles(30);

    // bad addresses and the active bank
    reg_write(16'h0005, 16'h1234);
    reg_write(16'h7fff, 16'h0001);
    reg_write(16'h9000, 16'h0001);
    reg_write(16'hffff, 16'h0001);
    reg_write(16'h8807, 16'h7f7f);
    reg_write(16'h8800, 16'h7f7f);

    // commits refused for ratio and rows
    reg_write(ADDR_RATIO_LO, 16'h4924);
    reg_write(ADDR_RATIO_HI, 16'h0012);
    reg_write(ADDR_BANK_SEL, 16'h0000);
    reg_write(ADDR_RATIO_LO, 16'h0001);
    reg_write(ADDR_RATIO_HI, 16'h0020);
    reg_write(ADDR_BANK_SEL, 16'h0000);
    reg_write(ADDR_RATIO_LO, 16'h0000);
    reg_write(ADDR_PILOT_CFG, 16'h0100);
    reg_write(ADDR_BANK_SEL, 16'h0000);
    reg_write(ADDR_PILOT_CFG, 16'h0111);
    reg_write(ADDR_BANK_SEL, 16'h0000);

    // rows at the limits commit
    reg_write(ADDR_PILOT_CFG, 16'h0110);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    reg_write(ADDR_PILOT_CFG, 16'h0001);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    reg_write(ADDR_PILOT_CFG, PILOT_CFG_TWO);

    // the lowest ratio commits, with the samples stopped
    pause_traffic();
    reg_write(ADDR_RATIO_LO, 16'h4925);
    reg_write(ADDR_RATIO_HI, 16'h0012);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    reg_write(ADDR_RATIO_LO, 16'h0000);
    reg_write(ADDR_RATIO_HI, 16'h0020);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    start_traffic(80);
    wait_cycles(30);

    // frames for other nodes pass with one hop less and change nothing here
    for (int hop = 1; hop < 256; hop += 37) begin
      ring_send({8'(hop), 8'h00}, ADDR_BANK_SEL, 16'h0000);
      ring_send({8'(hop), 8'h80}, 16'($urandom), 16'($urandom));
      ring_send({8'(hop), 8'h00}, 16'h8007, 16'h7f7f);
    end
    ring_drain();
    ring_check_status(16'h0008, "after frames for other nodes");

    // a header inside a frame starts a new one
    ring_queue.push_back('{frame: 1'b1, data: 16'h0000});
    ring_queue.push_back('{frame: 1'b0, data: ADDR_BANK_SEL});
    ring_send(16'h0000, ADDR_INV_RATIO, 16'h8001);
    ring_drain();
    ring_wait_result(0, "write after a cut frame");
    ring_queue.push_back('{frame: 1'b1, data: 16'h0000});
    ring_send(16'h0080, 16'h0000, 16'hffff);
    ring_drain();
    status_seen.delete();
    reg_write(ADDR_INV_RATIO, INV_TWO);

    // overrun: a second write before the first is answered is dropped; a fast ring clock makes sure of it
    ring_period_ns = 1.0;
    ring_cycles(2);
    ring_send(16'h0000, ADDR_RATIO_LO, 16'h0000);
    ring_send(16'h0000, ADDR_BANK_SEL, 16'h0000);
    ring_drain();
    ring_period_ns = 2.0;
    ring_overrun_model = 1'b1;
    ring_wait_result(0, "overrun");
    wait_cycles(40);

    // the dropped commit must not have happened: a write to bank A still lands
    reg_write(16'h8000, 16'h0101);
    ring_check_status(16'h0018, "at the end");
    wait_cycles(40);
  endtask

  task automatic test_rst_alone();
    logic [15:0] status;
    // both banks hold every phase, for the default ratio after reset
    setup_ratio_two();
    pause_traffic();
    reg_write(ADDR_BANK_SEL, 16'h0000);
    load_bank_by_part7(1);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    load_bank_by_part7(0);
    start_traffic(90);
    wait_cycles(40);

    // a stretch first, so that the drop count has something to clear
    realign(1);
    wait_cycles(30);
    receiver_on = 1'b0;
    check_drop_count("before reset");
    if (frm_drop_count == 0)
      fail("bench: the stretch dropped nothing");

    // rst_n alone in mid-traffic, with a commit to bank B on its way; neither it nor the writes in reset may land
    ring_send(16'h0000, ADDR_BANK_SEL, 16'h0001);
    ring_cycles(1);
    assert_reset();
    ring_drain();
    ring_wait_result(1, "commit in reset");
    reg_write(16'h8000, 16'h1111);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    wait_cycles(20);

    // the first request after reset is not taken, the second is refused for the restart
    release_reset();
    pilot_request_now(16'h0000, REQ_ANY);
    while (!req_active)
      @(cycle_done);
    pilot_request(16'h0100, REQ_ANY);
    wait_cycles(12);
    if (frm_status !== 4'b1000)
      fail($sformatf("pilot request before the acknowledge gave status %b, expected 1000", frm_status));

    // the first write after reset lands: a commit to bank B
    wait_cycles(40);
    reg_write(ADDR_BANK_SEL, 16'h0001);
    wait_cycles(40);
    acknowledge_restart();

    // passed index, then armed, then busy during the capture, then a commit discards it
    pilot_request(16'(ref_index - 40), REQ_PASSED);
    wait_cycles(12);
    pilot_request(16'(ref_index + 300), REQ_ARMED);
    wait_cycles(120);
    pilot_request(16'(ref_index + 2000), REQ_BUSY);
    wait_cycles(12);
    reg_write(ADDR_BANK_SEL, 16'h0000);
    wait_cycles(600);
    if (frm_status !== 4'b0100)
      fail($sformatf("frm_status_o is %b after the discard, expected 0100", frm_status));
    ring_read(status);
    if (status !== 16'h0008)
      fail($sformatf("ring status %h at the end, expected 0008", status));

    commits_at_estimates();
    repeated_single_row_pilots();
    short_resets_in_traffic();
    short_resets_in_estimate();
    short_resets_after_flag();
    short_resets_after_request();
    reset_across_edge_in_traffic();
  endtask

  // Short pulses in full traffic at ratio 8/7, at each divider phase and in a hold. After each, the port
  // carries empty words until symbols issued since the reset arrive, and nothing from before it.
  task automatic short_resets_in_traffic();
    int words_before;
    int delivered_before;
    start_traffic(100);
    wait_cycles(40);
    if (active_ratio != RATIO_DEFAULT)
      fail("bench: short resets in traffic expect ratio 8/7");

    for (int i = 0; i < 5; i++) begin
      words_before = cleared_words;
      checking = (i < 4) ? $sformatf("traffic after a short reset with cnt %0d", i)
                         : "traffic after a short reset in a hold";
      if (i < 4)
        short_reset_at_phase(i);
      else
        short_reset_in_hold();
      receiver_on = 1'b0;
      delivered_before = delivered;
      wait_cycles(60);
      if (cleared_words == words_before || delivered - delivered_before < 100)
        fail("bench: a short reset in traffic was followed by no empty word or too few symbols");
    end
    check_drop_count("after short resets in traffic");
    checking = "";
    acknowledge_restart();
  endtask

  // Short pulses while an estimate runs, at each divider phase and in a hold. The samples stop once the pilot
  // is captured, so that no symbol is in flight. The detector must restart with the rest: no flag or
  // correction from that estimate, the restart flag set, and a request refused until the acknowledge.
  // No settings are written here: a commit since the last reset would end the estimate by itself and hide
  // a flag that the reset failed to stop.
  task automatic short_resets_in_estimate();
    for (int i = 0; i < 5; i++) begin
      start_traffic(100);
      pilot_request(16'(ref_index + 150), REQ_ARMED);
      if (pilot_state != 1)
        fail("bench: the pilot before a short reset was not armed");
      while (pilot_state < 3)
        @(cycle_done);
      traffic_mode = 0;
      while (!(pilot_state == 4 && pilot_edges_left <= 10))
        @(cycle_done);

      checking = (i < 4) ? $sformatf("position after a short reset with cnt %0d in an estimate", i)
                         : "position after a short reset in a hold in an estimate";
      if (i < 4)
        short_reset_at_phase(i);
      else
        short_reset_in_hold();
      receiver_on = 1'b0;

      // past the edge that would have raised the flag, then symbols from position 0
      wait_cycles(60);
      start_traffic(100);
      wait_cycles(40);

      request_refused_for_restart(16'(ref_index + 150), "after a short reset");
      check_drop_count("after a short reset in an estimate");
      acknowledge_restart();
    end
    checking = "";
  endtask

  // Short pulses in the clk_div4 cycle that an estimate's flag and correction request start, at the two
  // phases that miss clk_div4, with samples flowing. The correction was asked for before the reset, so the
  // symbols after it must still start from position 0.
  task automatic short_resets_after_flag();
    int estimates_before;
    int attempts;
    start_traffic(100);
    for (int phase = 0; phase < 2; phase++) begin
      checking = $sformatf("position after a short reset with cnt %0d behind an estimate flag", phase);
      attempts = 0;

      // A zero estimate asks for no correction, so the estimate is run again.
      do begin
        attempts++;
        if (attempts > 3)
          fail("bench: three estimates in a row asked for no correction");
        estimates_before = est_seen;
        pilot_request(16'(ref_index + 150), REQ_ARMED);
        while (pilot_flag_cycle != cycle + 1)
          @(cycle_done);
        repeat (phase)
          @(cycle_done);
        short_reset_pulse();
        wait_cycles(2);
        if (est_seen != estimates_before + 1 || !div4_reset_owed)
          fail("bench: the pulse did not follow the estimate flag inside its clk_div4 cycle");

        // symbols from position 0, then a request refused for the restart
        wait_cycles(60);
        request_refused_for_restart(16'(ref_index + 150), "after a short reset behind an estimate flag");
        acknowledge_restart();
      end while (ref_corr == 0);
    end
    checking = "";
  endtask

  // Pilot requests sampled at the clk_div4 edge just before a short pulse that misses clk_div4, with the
  // restart flag clear and samples flowing. None may be armed: the framer port takes its reset values, a
  // request before the acknowledge is refused for the restart, and no estimate follows. Each phase is tried
  // with the request an even and an odd number of clk_div4 edges after the last reset, since an event that
  // crosses from clk_div4 to clk as a toggle differs between the two.
  task automatic short_resets_after_request();
    int estimates_before;
    int taken_before;
    int phase;
    int pilot;
    int rows;
    estimates_before = est_seen;
    start_traffic(100);
    for (int i = 0; i < 4; i++) begin
      phase = i % 2;
      checking = $sformatf("a pilot request sampled before a short reset with cnt %0d", phase);

      // request driven from the next clk_div4 edge, sampled at the one after
      while (!(cnt_known_next && cnt_next == 0 && div4_since_reset % 2 == i / 2))
        @(cycle_done);
      taken_before = requests_taken;
      pilot = ref_index + 100;
      pilot_request_now(16'(pilot), REQ_ARMED);
      do
        @(cycle_done);
      while (!(req_active && cnt_next == 0));
      repeat (phase)
        @(cycle_done);
      short_reset_pulse();
      wait_cycles(2);
      if (requests_taken != taken_before + 1 || !div4_reset_owed)
        fail("bench: the pulse did not follow the pilot request inside its clk_div4 cycle");

      // reset values, then a request refused for the restart
      wait_cycles(8);
      request_refused_for_restart(16'(ref_index + 100), "after a short reset behind another");
      acknowledge_restart();
    end

    // time for the last request's capture and estimate, had it been armed
    rows = active_pilot_cfg[4:0];
    while (ref_index < pilot)
      @(cycle_done);
    wait_cycles(rows + 4 * (8 * rows + 48) + 40);
    if (est_seen != estimates_before)
      fail("estimate after a pilot request that met a short reset");
    checking = "";
  endtask

  // rst_n low across the clk edge that ends a cycle with cnt 0, so that the block is in reset for three clk
  // edges and none of them is a clk_div4 edge, in full traffic with the restart flag clear
  task automatic reset_across_edge_in_traffic();
    int words_before;
    int delivered_before;
    start_traffic(100);
    wait_cycles(20);
    if (frm_restart !== 1'b0 || active_ratio != RATIO_DEFAULT)
      fail("bench: a reset across an edge expects the restart flag clear and ratio 8/7");

    checking = "traffic after a reset across one clk edge";
    words_before = cleared_words;
    short_reset_at_phase(0, 3);
    wait_cycles(3);
    if (!div4_reset_owed)
      fail("bench: the reset across a clk edge met a clk_div4 edge");
    delivered_before = delivered;
    wait_cycles(60);
    if (cleared_words == words_before || delivered - delivered_before < 100)
      fail("bench: the reset across an edge was followed by no empty word or too few symbols");
    checking = "";
    acknowledge_restart();
  endtask

  // A bank swap shows in the symbols the first cycle under the commit, and so the crossing's delay
  task automatic measure_commit_latency();
    int sent;
    @(cycle_done);
    if (ring_queue.size() != 0 || !ring_locked)
      fail("bench: the commit delay is measured on an idle, locked ring");
    sent = cycle;
    reg_write(ADDR_BANK_SEL, 16'(1 - ref_bank));
    wait_cycles(40);
    if (window_first_new[window_id] >= MAX_CYCLES || window_last_old[window_id] + 1 != window_first_new[window_id])
      fail($sformatf("bench: the first cycle under the commit is not known, old bank up to %0d, new from %0d",
                     window_last_old[window_id], window_first_new[window_id]));
    commit_latency = window_first_new[window_id] - sent;
    $display("cycle %0d: a commit sent in cycle %0d took effect in cycle %0d", cycle, sent, window_first_new[window_id]);
  endtask

  // Commit to the other bank, sent so that the given cycle is the first under it
  task automatic commit_at(int first_cycle);
    int send;
    send = first_cycle - commit_latency;
    if (commit_latency < 0 || cycle >= send || ring_queue.size() != 0 || !ring_locked)
      fail("bench: an aimed commit cannot be sent in time");
    while (cycle < send)
      @(cycle_done);
    commit_bank = 1 - ref_bank;
    commit_cycle = first_cycle;
    ring_send(16'h0000, ADDR_BANK_SEL, 16'(commit_bank));
    ring_writes++;
    ring_wait_result(0, "aimed commit");
  endtask

  // Commits that meet an estimate. One whose first cycle would apply the correction discards it, and one a
  // cycle later leaves it applied. The bank swap of each shows the cycle in which it took effect.
  task automatic commits_at_estimates();
    int flag_cycle;
    int estimates_before;
    int discards_before;
    int discarded;
    int applied;
    ring_locked = 1'b1;
    start_traffic(100);
    wait_cycles(20);
    measure_commit_latency();
    discarded = 0;
    applied = 0;
    for (int i = 0; i < 12 && (discarded < 2 || applied < 2); i++) begin
      estimates_before = est_seen;
      discards_before = corrections_discarded;
      pilot_request(16'(ref_index + 300), REQ_ARMED);
      while (!(pilot_state == 4 && pilot_edges_left == 10))
        @(cycle_done);
      flag_cycle = cycle + 41;
      commit_at(flag_cycle + 1 + i % 2);
      while (est_seen == estimates_before)
        @(cycle_done);
      wait_cycles(40);
      if (ref_corr != 0 && corrections_discarded > discards_before)
        discarded++;
      if (ref_corr != 0 && corrections_discarded == discards_before)
        applied++;
    end
    ring_locked = 1'b0;
    $display("aimed commits: %0d nonzero corrections discarded, %0d applied", discarded, applied);
    if (discarded < 2 || applied < 2)
      fail("bench: too few nonzero corrections met a commit");
  endtask

  // Pilots of one row on rows that repeat after each reset. The estimate depends on the captured row and
  // the pilot's position alone, so every one agrees, while the rows after it differ. The pilot is the
  // first symbol of its cycle, so that its row lies inside the detector's window, and the last run
  // repeats other rows, which must change the estimate.
  task automatic repeated_single_row_pilots();
    logic [7:0] first_estimate;
    logic [7:0] estimate;
    int estimates_before;
    for (int i = 0; i < 4; i++) begin
      assert_reset();
      traffic_mode = 5;
      replay_rows = 1'b1;
      replay_set = (i == 3) ? 1 : 0;
      wait_cycles(20);
      release_reset();
      reg_write(ADDR_PILOT_CFG, 16'h0001);
      reg_write(ADDR_BANK_SEL, 16'h0000);
      acknowledge_restart();
      estimates_before = est_seen;
      pilot_request(16'd2002, REQ_ARMED);
      while (est_seen == estimates_before)
        @(cycle_done);
      if (replay_rows)
        fail("bench: the repeated rows did not stop at the pilot");
      estimate = est_file[est_seen - 1];
      $display("cycle %0d: estimate %0d on row set %0d", cycle, $signed(estimate), replay_set);
      if (i == 0)
        first_estimate = estimate;
      else if (i < 3 && estimate !== first_estimate)
        fail($sformatf("estimate %0d on the repeated row, expected %0d as after the first reset",
                       $signed(estimate), $signed(first_estimate)));
      else if (i == 3 && estimate === first_estimate)
        fail("bench: the estimate does not depend on the captured row");
      wait_cycles(40);
    end
  endtask

  // Ring reset at a set time after a ring edge, so that it can fall while a write crosses
  task automatic ring_reset_after_edge(real delay_ns);
    @(posedge ring_clk);
    #(delay_ns);
    ring_rst_n = 1'b0;
    ring_rst_request = 1'b0;
    ring_low = 1'b1;
    ring_edge_since_fall = 1'b0;
    ring_error_model = 1'b0;
    ring_overrun_model = 1'b0;
  endtask

  // Release after two idle words, so that the next frame starts in the first cycle it may
  task automatic ring_release();
    ring_queue.delete();
    ring_queue.push_back('{frame: 1'b0, data: 16'h5555});
    ring_queue.push_back('{frame: 1'b0, data: 16'haaaa});
    ring_rst_request = 1'b1;
  endtask

  task automatic test_ring_rst_alone();
    real delays [2] = '{1.5, 7.0};
    setup_ratio_two();
    start_traffic(85);
    wait_cycles(30);

    for (int i = 0; i < 2; i++) begin
      // a commit crossing when the ring reset falls: it lands whole or not at all
      window_id++;
      window_new_bank = 1 - ref_bank;
      window_seen_new[window_id] = 1'b0;
      window_open = 1'b1;
      ring_send(16'h0000, ADDR_BANK_SEL, 16'(1 - ref_bank));
      while (ring_queue.size() > 0)
        @(ring_done);
      ring_reset_after_edge(delays[i]);

      // frames in ring reset are ignored
      ring_send(16'h0000, ADDR_BANK_SEL, 16'(ref_bank));
      ring_send(16'h0080, 16'h0000, 16'h0000);
      ring_drain();
      ring_cycles(4);
      wait_cycles(60);

      // which way it went decides the bank from here on
      window_open = 1'b0;
      if (window_seen_new[window_id])
        ref_bank = window_new_bank;
      if (window_seen_new[window_id])
        $display("cycle %0d: commit crossing at ring reset landed", cycle);
      else
        $display("cycle %0d: commit crossing at ring reset was dropped", cycle);
      wait_cycles(40);

      // the first frame after release
      ring_release();
      if (i == 0) begin
        ring_check_status(16'h0000, "in the first frame after ring reset");
      end
      else begin
        reg_write(ADDR_BANK_SEL, 16'(1 - ref_bank));
        ring_check_status(16'h0000, "after the first write following ring reset");
      end
      wait_cycles(80);
    end
  endtask

  // One realignment pulse: the counter is ahead by the given amount
  task automatic realign(int ahead);
    int target;
    // sample div_sync_i at the edge that ends a cycle with cnt = ahead - 1
    target = (ahead + 3) % 4;
    while (!(cnt_known_next && cnt_next == target && divider_state == 0))
      @(cycle_done);
    // the receiver's divider has cnt = 0 in the cycle after that edge
    receiver_base = cycle + 2;
    receiver_from = cycle + 2;
    receiver_on = 1'b1;
    sync_request = 1'b1;
    @(cycle_done);
    $display("cycle %0d: div_sync_i with the counter %0d cycles ahead", cycle, ahead);
  endtask

  task automatic test_div_realign();
    int stretches_before;
    // corrections at ratio 2 move the position in steps of 1/64 sample, so every fourth phase is used
    load_bank_by_part7(1, 4);
    write_settings(RATIO_TWO, INV_TWO, PILOT_CFG_TWO, 1);
    ref_on = 1'b1;
    start_traffic(100);
    wait_cycles(40);

    // in phase: nothing changes
    stretches_before = stretches;
    realign(0);
    wait_cycles(40);
    if (stretches != stretches_before)
      fail("bench: an in-phase pulse started a stretch");
    check_drop_count("after an in-phase pulse");

    for (int ahead = 1; ahead < 4; ahead++) begin
      realign(ahead);
      wait_cycles(60);
      check_drop_count($sformatf("after a stretch of %0d", ahead));
    end

    // pulses while a correction waits or runs are ignored
    realign(1);
    sync_request = 1'b1;
    wait_cycles(2);
    sync_request = 1'b1;
    wait_cycles(60);
    check_drop_count("after ignored pulses");
    realign(3);
    wait_cycles(2);
    sync_request = 1'b1;
    wait_cycles(60);
    check_drop_count("after a pulse in a hold");

    // with gaps in the samples
    start_traffic(60);
    for (int ahead = 3; ahead > 0; ahead--) begin
      realign(ahead);
      wait_cycles(50);
    end
    check_drop_count("with gaps");
    if (dropped == 0)
      fail("bench: no symbol was dropped");

    // estimates whose flag is due at the clk_div4 edge that starts a stretch; the correction is applied as read
    for (int ahead = 1; ahead <= 2; ahead++) begin
      int estimates_before;
      estimates_before = est_seen;
      pilot_request(16'(ref_index + 400), REQ_ARMED);
      while (!(pilot_state == 4 && pilot_edges_left == 1))
        @(cycle_done);
      realign(ahead);
      while (est_seen == estimates_before)
        @(cycle_done);
      check_drop_count($sformatf("after an estimate at a stretch of %0d", ahead));
    end
    wait_cycles(100);
    if (corrections_applied != 2)
      fail($sformatf("bench: %0d corrections applied", corrections_applied));

    // a pulse in the last held cycle is still inside the stretch
    hold_end_pulse = 1'b1;
    realign(3);
    wait_cycles(4);
    sync_request = 1'b1;
    wait_cycles(60);
    hold_end_pulse = 1'b0;
    check_drop_count("after a pulse in the last held cycle");
  endtask

  // Estimates on a pilot tone whose timing moves between pilots, so that corrections go both ways.
  // A correction back that takes the position below 0 fills all eight lanes, so the tone is moved by
  // slightly more than the position whenever the position is small. With alternate set, a forward
  // correction puts the position just above 0 again, so that every second correction can go back.
  task automatic steer_corrections(int rounds, bit gaps, bit alternate = 1'b0);
    int estimates_before;
    real ratio;
    real position;
    real wanted;
    real tone_sign;
    int wrong_sign;
    tone_sign = 1.0;
    wrong_sign = 0;
    for (int i = 0; i < rounds; i++) begin
      while (busy_state != 0 || ref_corr_pending)
        @(cycle_done);
      ratio = real'(ref_ratio) / 1048576.0;
      position = real'(ref_pos) / 1048576.0;
      if (i % 5 == 4 && !alternate)
        wanted = (real'($urandom_range(0, 99)) / 100.0 - 0.5) * ratio;
      else if (position < 0.4 * ratio)
        wanted = -(position + 0.06 + 0.12 * real'($urandom_range(0, 99)) / 100.0);
      else if (alternate && ratio - position < 0.25 * ratio)
        wanted = ratio - position + 0.1 + 0.1 * real'($urandom_range(0, 99)) / 100.0;
      else
        wanted = 0.45 * ratio;
      tone_delay += tone_sign * wanted;
      estimates_before = est_seen;
      pilot_request(16'(ref_index + 150), REQ_ARMED);
      while (est_seen == estimates_before)
        @(cycle_done);
      // learn which way the detector turns a later tone
      if ((wanted > 0.1) && (ref_corr < 0) || (wanted < -0.1) && (ref_corr > 0))
        wrong_sign++;
      if (wrong_sign == 3 && i < 8) begin
        tone_sign = -tone_sign;
        wrong_sign = 0;
      end
      if (gaps)
        valid_percent = (i % 4 == 3) ? 80 : 100;
    end
    wait_cycles(60);
    $display("corrections: %0d applied, %0d back, cycles with 8 symbols %0d, with 0 symbols %0d",
             corrections_applied, corrections_back, lane_use[8], lane_use[0]);
  endtask

  task automatic test_corrections();
    load_bank_by_part7(1);
    write_settings(RATIO_DEFAULT, INV_RATIO_DEFAULT, 16'h0002, 1);
    ref_on = 1'b1;
    valid_percent = 85;
    traffic_mode = 3;
    wait_cycles(20);
    steer_corrections(64, 1'b1);
    if (corrections_back < 20 || lane_use[8] < 16)
      fail("bench: too few corrections back");
  endtask

  // Random words in every phase of bank B and scaled random samples at ratio 8/7, so that lanes 0 to 6
  // work in every cycle. The tone only reaches the captured rows, and it steers corrections back that
  // bring in lane 7, with its sums on rounding steps.
  task automatic test_random_lanes();
    for (int phase = 0; phase < 256; phase++)
      load_word(1, phase, random_coef_word());
    write_settings(RATIO_DEFAULT, INV_RATIO_DEFAULT, 16'h0002, 1);
    ref_on = 1'b1;
    valid_percent = 100;
    traffic_mode = 4;
    wait_cycles(20);
    steer_corrections(RANDOM_ROUNDS, 1'b0, 1'b1);
    $display("random lanes: %0d lane 7 sums on a rounding step, %0d symbols at a rail", edge_sums, saturated);
    if (lane_use[8] < RANDOM_ROUNDS / 4 || edge_sums < RANDOM_ROUNDS / 2)
      fail("bench: too few cycles with 8 symbols");
    if (saturated * 10 > delivered)
      fail("bench: samples too large, more than one symbol in 10 at a rail");
  endtask

  // RUN SELECTION

  initial begin
    int watchdog_us;
    real watchdog_ns;
    real ring_own_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($urandom(seed));
    watchdog_us = 40;
    case (test_name)
      "ring_rst_alone", "div_realign": ring_period_ns = 10.0;
      default: ring_period_ns = 2.0;
    endcase
    if (test_name inside {"workload", "ratio2_offsets", "mid_ratio", "gaps_corr_back", "corr_extremes"})
      watchdog_us = 80;
    if (test_name == "random_lanes")
      watchdog_us = 200;
    ring_own_ns = ring_period_ns;
    void'($value$plusargs("ring_ns=%f", ring_period_ns));

    // The limits hold for each run's own ring clock. A slower ring stretches the register loads, which take
    // most of a run that loads a bank, so the limit grows in proportion.
    watchdog_ns = real'(watchdog_us) * 1000.0;
    if (ring_period_ns > ring_own_ns)
      watchdog_ns *= ring_period_ns / ring_own_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog at %0.0f us", watchdog_ns / 1000.0));
      end
    join_none

    power_up();
    case (test_name)
      "workload": run_case("workload_8_7");
      "ratio2_offsets": run_case("ratio2_offsets");
      "mid_ratio": run_case("mid_ratio");
      "gaps_corr_back": run_case("gaps_corr_back");
      "corr_extremes": run_case("corr_extremes");
      "bank_swap": test_bank_swap();
      "ring_errors": test_ring_errors();
      "rst_alone": test_rst_alone();
      "ring_rst_alone": test_ring_rst_alone();
      "div_realign": test_div_realign();
      "corrections": test_corrections();
      "random_lanes": test_random_lanes();
      default: fail({"unknown test ", test_name});
    endcase

    traffic_mode = 0;
    wait_cycles(8);
    drain_symbols();
    if (frm_est_valid === 1'b1 && !expect_estimates)
      fail("estimate at the end");
    $display("test %s: %0d symbols, %0d dropped, worst latency %0d, %0d ring writes, %0d clk cycles, index lags %b",
             test_name, delivered, dropped, latency_worst, ring_writes, cycle, index_lags);
    for (int i = 15; i < 20; i++)
      if (latency_histogram[i] != 0)
        $display("  latency %0d: %0d symbols", i, latency_histogram[i]);
    if (delivered == 0)
      fail("no symbols checked");
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
