module deveron_lane_tb;

  import deveron_pkg::*;
  import deveron_tb_pkg::*;

  localparam int MAX_CYCLES = 16384;

  // CLOCKS

  real period_ns = 0.8889;
  logic clk = 1'b0;
  logic div2_enable = 1'b0;
  int cycle = 0;

  // clk_div2 is a gated copy of clk with its enable held while clk is low
  wire clk_div2 = clk & div2_enable;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    div2_enable <= cycle[0];

  // DUT

  logic rst_n = 1'b0;
  logic [383:0] bcast = '0;
  logic [3:0] offset = '0;
  logic valid = 1'b0;
  logic [127:0] coef_a = '0;
  logic [127:0] coef_b = '0;
  logic bank = 1'b0;
  logic [31:0] sym;
  logic [1:0] sym_valid;
  logic [LANE_CHAINS-1:0] scan_out;

  deveron_lane dut (
    .clk(clk),
    .clk_div2(clk_div2),
    .rst_n(rst_n),
    .bcast_i(bcast),
    .offset_i(offset),
    .valid_i(valid),
    .coef_a_i(coef_a),
    .coef_b_i(coef_b),
    .bank_i(bank),
    .sym_o(sym),
    .sym_valid_o(sym_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // RECORD PER CYCLE

  logic [15:0] expected_symbol [MAX_CYCLES];   // by the cycle its window was at the pins
  logic issued [MAX_CYCLES];
  logic reset_low [MAX_CYCLES];                // rst_n low during the cycle
  logic [383:0] window_of [MAX_CYCLES];
  int offset_of [MAX_CYCLES];

  initial begin
    for (int c = 0; c < MAX_CYCLES; c++) begin
      expected_symbol[c] = '0;
      issued[c] = 1'b0;
      reset_low[c] = 1'b1;
      window_of[c] = '0;
      offset_of[c] = 0;
    end
  end

  string test_name = "random";
  int seed = 1;
  int cycles_to_run = 4000;
  int errors = 0;
  int symbols_checked = 0;
  int saturated_high = 0;
  int saturated_low = 0;

  function automatic logic [7:0] random_byte();
    return 8'($urandom);
  endfunction

  // Extreme values so that sums reach both rails
  function automatic logic [7:0] extreme_byte();
    case ($urandom_range(0, 7))
      0: return 8'h80;
      1: return 8'h81;
      2: return 8'h7f;
      3: return 8'h7e;
      4: return 8'hff;
      5: return 8'h01;
      6: return 8'h00;
      default: return random_byte();
    endcase
  endfunction

  // Random coefficient word, scaled down at random so that most symbols stay off the rails
  function automatic logic [127:0] random_word();
    logic [127:0] word;
    int shift;
    word = {$urandom, $urandom, $urandom, $urandom};
    shift = $urandom_range(0, 4);
    for (int t = 0; t < 16; t++)
      word[8 * t +: 8] = 8'($signed(word[8 * t +: 8]) >>> shift);
    return word;
  endfunction

  // Coefficient words for this cycle's window, driven in the next cycle
  logic [127:0] next_coef_a = '0;
  logic [127:0] next_coef_b = '0;
  logic next_bank = 1'b0;

  // One accumulator value placed on three taps: 127*a + 127*b + f
  task automatic place_target(int target, int lane_offset, int part, int taps_used[3],
                              inout logic [383:0] window, inout logic [127:0] coef);
    int coarse;
    int fine;
    int a;
    int b;
    coarse = (target >= 0) ? (target + 63) / 127 : -((-target + 63) / 127);
    fine = target - 127 * coarse;
    a = coarse / 2;
    b = coarse - a;
    if (a > 127 || b > 127 || a < -128 || b < -128 || fine > 127 || fine < -128)
      $fatal(1, "place_target out of range %0d", target);
    // part 1 is I (high byte), part 0 is Q
    window[16 * (lane_offset + 15 - taps_used[0]) + 8 * part +: 8] = 8'(a);
    window[16 * (lane_offset + 15 - taps_used[1]) + 8 * part +: 8] = 8'(b);
    window[16 * (lane_offset + 15 - taps_used[2]) + 8 * part +: 8] = 8'(fine);
  endtask

  // Random window, offset and valid for one cycle
  task automatic make_cycle(int c);
    logic [383:0] window;
    int lane_offset;
    logic lane_valid;
    logic [127:0] coef_for_symbol;
    int taps_used[3];
    int targets[16] = '{-16449, -16448, -16447, -16385, -16384, -65, -64, -63,
                        63, 64, 16255, 16256, 16319, 16320, 16321, 0};

    lane_offset = $urandom_range(0, 8);
    for (int j = 0; j < 24; j++)
      window[16 * j +: 16] = {random_byte(), random_byte()};
    next_coef_a = random_word();
    next_coef_b = random_word();
    next_bank = 1'($urandom);
    lane_valid = ($urandom_range(0, 99) < 70);

    case (test_name)
      "saturate": begin
        for (int j = 0; j < 24; j++)
          window[16 * j +: 16] = {extreme_byte(), extreme_byte()};
        for (int t = 0; t < 16; t++) begin
          next_coef_a[8 * t +: 8] = extreme_byte();
          next_coef_b[8 * t +: 8] = extreme_byte();
        end
        // Same sign on every product pushes the sum to a rail
        if ($urandom_range(0, 1) == 1) begin
          logic [7:0] polarity;
          polarity = $urandom_range(0, 1) ? 8'h7f : 8'h80;
          for (int j = 0; j < 24; j++)
            window[16 * j +: 16] = {polarity, ~polarity};
        end
      end
      "rounding": begin
        logic [127:0] word;
        word = '0;
        taps_used[0] = $urandom_range(0, TAPS - 1);
        do taps_used[1] = $urandom_range(0, TAPS - 1); while (taps_used[1] == taps_used[0]);
        do taps_used[2] = $urandom_range(0, TAPS - 1); while (taps_used[2] == taps_used[0] || taps_used[2] == taps_used[1]);
        word[8 * taps_used[0] +: 8] = 8'd127;
        word[8 * taps_used[1] +: 8] = 8'd127;
        word[8 * taps_used[2] +: 8] = 8'd1;
        // Bits of taps at or above TAPS must be ignored
        for (int t = TAPS; t < 16; t++)
          word[8 * t +: 8] = random_byte();
        place_target(targets[$urandom_range(0, 15)] + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 400) - 200 : 0),
                     lane_offset, 1, taps_used, window, word);
        place_target(targets[$urandom_range(0, 15)], lane_offset, 0, taps_used, window, word);
        if (next_bank)
          next_coef_b = word;
        else
          next_coef_a = word;
        lane_valid = ($urandom_range(0, 99) < 85);
      end
      "gaps": begin
        // Bursts, single cycles, alternation and long idle stretches
        case ((c / 200) % 5)
          0: lane_valid = 1'b1;
          1: lane_valid = c[0];
          2: lane_valid = (c % 7 == 0);
          3: lane_valid = (c % 100) < 8;
          default: lane_valid = ($urandom_range(0, 1) == 1);
        endcase
      end
      "offsets": begin
        // One tap at a time, so every window select is seen on its own
        logic [127:0] word;
        word = '0;
        word[8 * ((c / 9) % TAPS) +: 8] = (c[0]) ? 8'h7f : 8'h81;
        lane_offset = c % 9;
        lane_valid = 1'b1;
        next_coef_a = next_bank ? ~word : word;
        next_coef_b = next_bank ? word : ~word;
      end
      default: ;
    endcase

    window_of[c] = window;
    offset_of[c] = lane_offset;
    issued[c] = lane_valid;
    bcast <= window;
    offset <= 4'(lane_offset);
    valid <= lane_valid;
  endtask

  // RESET SCHEDULE

  int next_reset_cycle = 40;
  int reset_length = 12;

  function automatic logic reset_during(int c);
    if (c < 12)
      return 1'b1;
    if (test_name != "reset")
      return 1'b0;
    return (c >= next_reset_cycle) && (c < next_reset_cycle + reset_length);
  endfunction

  // EXPECTED OUTPUT

  // A symbol survives when rst_n is high at every clk edge from its input register to the output register
  function automatic logic survives(int window_cycle, int output_edge);
    if (window_cycle < 0 || !issued[window_cycle])
      return 1'b0;
    for (int c = window_cycle; c < output_edge; c++)
      if (reset_low[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // Word launched by the clk_div2 edge that starts this cycle
  task automatic expected_word(int edge_cycle, output logic [31:0] word, output logic [1:0] word_valid);
    word = '0;
    word_valid = '0;
    if (survives(edge_cycle - 10, edge_cycle)) begin
      word[15:0] = expected_symbol[edge_cycle - 10];
      word_valid[0] = 1'b1;
    end
    if (survives(edge_cycle - 9, edge_cycle)) begin
      word[31:16] = expected_symbol[edge_cycle - 9];
      word_valid[1] = 1'b1;
    end
  endtask

  // MAIN LOOP

  always @(negedge clk) begin
    logic [31:0] want;
    logic [1:0] want_valid;
    int c;
    int edge_cycle;
    c = cycle;

    if (c >= cycles_to_run) begin
      if (errors == 0 && symbols_checked > 0) begin
        $display("lane bench %s: %0d cycles, %0d symbols checked, %0d high and %0d low saturations",
                 test_name, c, symbols_checked, saturated_high, saturated_low);
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL %0d symbols checked", symbols_checked);
      end
      $finish;
    end

    // Outputs of this cycle come from the latest clk_div2 edge
    if (c >= 4) begin
      edge_cycle = c[0] ? c - 1 : c;
      expected_word(edge_cycle, want, want_valid);
      if (sym !== want || sym_valid !== want_valid) begin
        $display("BENCH FAIL cycle %0d: sym_o %h valid %b, expected %h valid %b (windows of cycles %0d and %0d)",
                 c, sym, sym_valid, want, want_valid, edge_cycle - 10, edge_cycle - 9);
        errors++;
        $finish;
      end
      if (c == edge_cycle) begin
        for (int h = 0; h < 2; h++)
          if (want_valid[h]) begin
            symbols_checked++;
            if (want[16 * h + 8 +: 8] == 8'h7f)
              saturated_high++;
            if (want[16 * h + 8 +: 8] == 8'h80)
              saturated_low++;
          end
      end
    end

    // Coefficient words of the previous cycle's window arrive now
    if (c >= 1) begin
      coef_a <= next_coef_a;
      coef_b <= next_coef_b;
      bank <= next_bank;
      expected_symbol[c - 1] = lane_symbol(window_of[c - 1], offset_of[c - 1], next_bank ? next_coef_b : next_coef_a);
    end

    // Inputs of this cycle
    if (test_name == "reset" && c >= next_reset_cycle + reset_length) begin
      next_reset_cycle = c + $urandom_range(8, 40);
      reset_length = $urandom_range(1, 12);
    end
    reset_low[c] = reset_during(c);
    rst_n <= !reset_low[c];
    make_cycle(c);
  end

  // WATCHDOG

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_to_run));
    if (cycles_to_run > MAX_CYCLES - 16)
      cycles_to_run = MAX_CYCLES - 16;
    void'($urandom(seed));
    #(period_ns * (cycles_to_run + 100));
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
