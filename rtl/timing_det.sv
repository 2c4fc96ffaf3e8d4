// Pilot timing detector with the framer port and the request judge.
module timing_det (
  input  logic         clk,
  input  logic         clk_div4,
  input  logic         rst_n,             // clk domain
  input  logic         div4_rst_n,        // clk_div4 domain
  input  logic         stretch_frm,
  input  logic         frm_pilot_req_i,
  input  logic [15:0]  frm_pilot_idx_i,
  input  logic         frm_restart_ack_i,
  output logic [15:0]  frm_sym_idx_o,
  output logic         frm_restart_o,
  output logic         frm_est_valid_o,
  output logic [7:0]   frm_est_o,
  output logic [3:0]   frm_status_o,
  input  logic [23:0]  ratio,
  input  logic [15:0]  inv_ratio,
  input  logic [4:0]   rows,
  input  logic         interp,
  input  logic         commit,
  input  logic         epoch,
  output logic         arm,
  output logic [15:0]  arm_idx,
  input  logic [15:0]  sym_idx,
  input  logic [23:0]  p0,
  input  logic         hit,
  output logic         corr_req,
  output logic [23:0]  corr_val,
  input  logic         corr_pending,
  input  logic         capture_busy,
  input  logic         capture_done,
  output logic         done_ack,
  output logic [6:0]   rd_addr,
  input  logic [15:0]  rd_data
);

  // SCHEDULE
  // Reads wait READ_DELAY cycles for the buffer's closing shifts. The steps
  // after the stream count from its end.
  localparam logic [8:0] READ_DELAY = 9'd4;
  localparam logic [8:0] PLAIN_FIRST = READ_DELAY + 9'd1;
  localparam logic [8:0] HALF_FIRST = READ_DELAY + 9'd8;
  localparam logic [9:0] NORMALIZE_FIRST = 10'd16;
  localparam logic [9:0] NORMALIZE_LAST = 10'd25;
  localparam logic [9:0] CORDIC_LOAD = 10'd26;
  localparam logic [9:0] CORDIC_FIRST = 10'd27;
  localparam logic [9:0] CORDIC_LAST = 10'd38;
  localparam logic [9:0] FINAL_AT = 10'd39;
  localparam logic [9:0] SCALE_FIRST = 10'd40;
  localparam logic [9:0] SCALE_LAST = 10'd46;
  localparam logic [9:0] LAUNCH_AT = 10'd47;

  // FRAMER PORT
  logic        request;          // clk_div4 copy of the pilot request
  logic        framer_ready;     // requests count from the second edge
  logic [15:0] request_idx;
  logic        tick;             // toggles at every clk_div4 edge
  logic        restart;
  logic        epoch_seen;
  logic [2:0]  refusal;
  logic        busy;

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      framer_ready <= 1'b0;
      request <= 1'b0;
      request_idx <= 16'd0;
      tick <= 1'b0;
      restart <= 1'b1;
      epoch_seen <= 1'b0;
      frm_sym_idx_o <= 16'd0;
      frm_status_o <= 4'd0;
    end else begin
      framer_ready <= 1'b1;
      request <= frm_pilot_req_i & framer_ready;
      request_idx <= frm_pilot_idx_i;
      tick <= !tick;
      if (frm_restart_ack_i) begin
        restart <= 1'b0;
      end
      epoch_seen <= epoch;
      frm_sym_idx_o <= sym_idx;
      frm_status_o <= {refusal, busy};
    end
  end

  assign frm_restart_o = restart;

  // Until the clk_div4 domain has seen a reset, its registers hold what they
  // held before it, and the clk domain must not act on them: no request is
  // judged, and no correction or acknowledge leaves.
  logic        corr_req_q;
  logic        done_ack_q;

  assign corr_req = corr_req_q & div4_rst_n;
  assign done_ack = done_ack_q & div4_rst_n;

  // REQUEST JUDGE
  // arm leaves in the judging cycle itself, so that symbol P = sym_idx can
  // still be hit there. A request that meets the commit pulse is refused as
  // busy, because that cycle still issues symbols with the old settings.
  logic        tick_seen;
  logic        armed;
  logic        current;          // no commit since the last clk_div4 edge
  logic        running;
  logic        due;
  logic        in_progress;
  logic        judge;
  logic        passed;           // (P - S) mod 2**16 >= 2**15
  logic        refuse_busy;

  assign current = epoch == epoch_seen;
  assign in_progress = armed | capture_busy | corr_pending | ((running | due | corr_req) & current);
  assign judge = request & (tick != tick_seen) & div4_rst_n;
  assign passed = request_idx[15] ^ sym_idx[15] ^ !at_or_after(request_idx[14:0], sym_idx[14:0]);
  assign refuse_busy = in_progress | commit;
  assign arm = judge & !restart & !refuse_busy & !passed;
  assign arm_idx = request_idx;
  assign busy = in_progress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      armed <= 1'b0;
      refusal <= 3'd0;
    end else begin
      tick_seen <= tick;
      if (hit) begin
        armed <= 1'b0;
      end else if (arm) begin
        armed <= 1'b1;
      end else if (commit) begin
        armed <= 1'b0;
      end
      if (judge) begin
        refusal <= {restart, !restart & refuse_busy, !restart & !refuse_busy & passed};
      end
    end
  end

  // ESTIMATE CONTROL
  logic               abort;
  logic               begin_estimate;
  logic               first;     // first cycle, loads the datapath
  logic [8:0]         count;
  logic               interp_on;
  logic [4:0]         rows_used;
  logic [16:0]        step;      // DDS step, 2**-17 turn
  logic [8:0]         steps;     // stream length, 8 or 16 a row
  logic [9:0]         rel;       // count less the stream length
  logic [6:0]         estimate;
  logic signed [25:0] product;

  assign abort = epoch != epoch_seen;
  assign begin_estimate = capture_done & !running & !due & !abort;
  assign first = running && count == 9'd0;
  assign steps = interp_on ? {rows_used, 4'd0} : {1'b0, rows_used, 3'd0};
  assign rel = {1'b0, count} - {1'b0, steps};

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      running <= 1'b0;
      due <= 1'b0;
      count <= 9'd0;
      done_ack_q <= 1'b0;
      frm_est_valid_o <= 1'b0;
      frm_est_o <= 8'd0;
      corr_req_q <= 1'b0;
    end else begin
      frm_est_valid_o <= 1'b0;
      corr_req_q <= 1'b0;
      done_ack_q <= 1'b0;
      if (abort) begin
        running <= 1'b0;
        due <= 1'b0;
      end else if (begin_estimate) begin
        running <= 1'b1;
        count <= 9'd0;
        done_ack_q <= 1'b1;
      end else if (running && rel != LAUNCH_AT) begin
        count <= count + 9'd1;
      end else if (running || due) begin
        running <= 1'b0;
        due <= stretch_frm;
        if (!stretch_frm) begin
          frm_est_valid_o <= 1'b1;
          frm_est_o <= {estimate[6], estimate};
          corr_req_q <= 1'b1;
        end
      end
    end
  end

  // The start edge only starts the count, so that the paths from the clk
  // domain into this edge stay short. Everything else loads one cycle later.
  always_ff @(posedge clk_div4) begin
    if (first) begin
      step <= interp ? {1'b0, inv_ratio} : {inv_ratio, 1'b0};
    end
  end

  // These two set the launch count, which is compared in the first cycle
  // already, so they must not start unknown.
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      interp_on <= 1'b0;
      rows_used <= 5'd0;
    end else if (first) begin
      interp_on <= interp;
      rows_used <= rows;
    end
  end

  // SAMPLE READ
  // Nothing may sit in front of the sample register, because the path from
  // the buffer flops is timed in one clk period.
  logic [8:0]  count_next;
  logic [8:0]  read_index;
  logic        read_zero;
  logic [15:0] sample;
  logic        sample_zero;

  assign count_next = count + 9'd1;

  always_comb begin
    if (count_next < READ_DELAY) begin
      read_index = 9'd0;
    end else if (interp_on) begin
      read_index = (count_next - READ_DELAY) >> 1;
    end else begin
      read_index = count_next - READ_DELAY;
    end
  end

  // rd_addr rests at 0, where the buffer expects the first read
  always_ff @(posedge clk_div4) begin
    if (running) begin
      rd_addr <= read_index[6:0];
      read_zero <= read_index >= {1'b0, rows_used, 3'd0};
    end else begin
      rd_addr <= 7'd0;
      read_zero <= 1'b0;
    end
    sample <= rd_data;
    sample_zero <= read_zero;
  end

  // HALF-SAMPLE INTERPOLATOR
  // I in even cycles, Q in odd ones
  logic [15:0]        history [6];
  logic               odd;
  logic signed [8:0]  pair_near;
  logic signed [8:0]  pair_mid;
  logic signed [8:0]  pair_far;
  logic signed [17:0] tap_sum;
  logic signed [8:0]  half;
  logic signed [8:0]  half_i;

  assign odd = count[0];
  assign pair_near = odd ? $signed({history[2][7], history[2][7:0]}) + $signed({history[3][7], history[3][7:0]}) : $signed({history[2][15], history[2][15:8]}) + $signed({history[3][15], history[3][15:8]});
  assign pair_mid = odd ? $signed({history[1][7], history[1][7:0]}) + $signed({history[4][7], history[4][7:0]}) : $signed({history[1][15], history[1][15:8]}) + $signed({history[4][15], history[4][15:8]});
  assign pair_far = odd ? $signed({history[0][7], history[0][7:0]}) + $signed({history[5][7], history[5][7:0]}) : $signed({history[0][15], history[0][15:8]}) + $signed({history[5][15], history[5][15:8]});
  assign tap_sum = 18'sd155 * pair_near - 18'sd34 * pair_mid + 18'sd7 * pair_far + 18'sd128;
  assign half = 9'(tap_sum >>> 8);

  always_ff @(posedge clk_div4) begin
    if (first) begin
      for (int k = 0; k < 6; k++) begin
        history[k] <= 16'd0;
      end
    end else if (running && odd && count > READ_DELAY) begin
      for (int k = 0; k < 5; k++) begin
        history[k] <= history[k + 1];
      end
      history[5] <= sample_zero ? 16'd0 : sample;
    end
    if (!odd) begin
      half_i <= half;
    end
  end

  // STREAM AND WINDOW
  // The window opens 4 samples after the first pilot symbol. p0 is read
  // modulo 16 samples in [-2, 14), because a first symbol at 8.5 does not
  // fit the signed word and arrives as -7.5.
  logic [24:0]        multiplicand;
  logic [5:0]         window_start;
  logic [8:0]         window_middle;
  logic [8:0]         stream_index;
  logic               stream_valid;
  logic signed [8:0]  stream_i;
  logic signed [8:0]  stream_q;
  logic               x_valid;
  logic               x_active;
  logic               x_rising;
  logic [7:0]         x_i;       // magnitudes, at most 196
  logic [7:0]         x_q;

  assign window_start = interp_on ? multiplicand[24:19] + 6'd8 : {multiplicand[24], multiplicand[24:20]} + 6'd4;
  assign window_middle = ({3'd0, window_start} + steps) >> 1;
  assign stream_index = interp_on ? count - HALF_FIRST : count - PLAIN_FIRST;
  assign stream_valid = running && count >= (interp_on ? HALF_FIRST : PLAIN_FIRST) && stream_index < steps;

  always_comb begin
    if (interp_on && !odd) begin
      stream_i = $signed({history[2][15], history[2][15:8]});
      stream_q = $signed({history[2][7], history[2][7:0]});
    end else if (interp_on) begin
      stream_i = half_i;
      stream_q = half;
    end else begin
      stream_i = $signed({sample[15], sample[15:8]});
      stream_q = $signed({sample[7], sample[7:0]});
    end
  end

  always_ff @(posedge clk_div4) begin
    x_i <= 8'(stream_i[8] ? -stream_i : stream_i);
    x_q <= 8'(stream_q[8] ? -stream_q : stream_q);
    x_active <= stream_index >= {3'd0, window_start};
    x_rising <= stream_index < window_middle;
  end

  // SQUARE
  // One partial-product array, cross terms of u*u once at double weight
  logic               p_valid;
  logic               p_active;
  logic               p_rising;
  logic [17:0]        power_sum;
  logic [17:0]        power;

  always_comb begin
    power_sum = 18'd0;
    for (int i = 0; i < 8; i++) begin
      power_sum = power_sum + (18'(x_i[i]) << (2 * i)) + (18'(x_q[i]) << (2 * i));
      for (int j = 0; j < 8; j++) begin
        if (j > i) begin
          power_sum = power_sum + (18'(x_i[i] & x_i[j]) << (i + j + 1)) + (18'(x_q[i] & x_q[j]) << (i + j + 1));
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    power <= power_sum;
    p_active <= x_active;
    p_rising <= x_rising;
  end

  // DIFFERENCE AND DDS PRODUCT
  logic [17:0]        power_last;
  logic signed [18:0] difference;
  logic signed [12:0] delta;
  logic [16:0]        phase;     // 2**-17 turn
  logic [16:0]        phase_round;
  logic [7:0]         dds_index;
  logic [5:0]         near;
  logic [5:0]         far;
  logic signed [6:0]  dds_cos;
  logic signed [6:0]  dds_sin;
  logic               y_go;
  logic               y_rising;
  logic signed [18:0] y_re;
  logic signed [18:0] y_im;

  assign difference = $signed({1'b0, power}) - $signed({1'b0, power_last});
  assign delta = 13'(difference >>> 5);
  assign phase_round = phase + 17'd256;
  assign dds_index = 8'(phase_round >> 9);
  assign near = cosine({1'b0, dds_index[5:0]});
  assign far = cosine(7'd64 - {1'b0, dds_index[5:0]});

  always_comb begin
    case (dds_index[7:6])
      2'd0: begin
        dds_cos = $signed({1'b0, near});
        dds_sin = $signed({1'b0, far});
      end
      2'd1: begin
        dds_cos = -$signed({1'b0, far});
        dds_sin = $signed({1'b0, near});
      end
      2'd2: begin
        dds_cos = -$signed({1'b0, near});
        dds_sin = -$signed({1'b0, far});
      end
      default: begin
        dds_cos = $signed({1'b0, far});
        dds_sin = -$signed({1'b0, near});
      end
    endcase
  end

  always_ff @(posedge clk_div4) begin
    if (first) begin
      power_last <= 18'd0;
      phase <= 17'd0;
    end else if (p_valid) begin
      power_last <= power;
      phase <= phase + step;
    end
    y_re <= 19'(delta * dds_cos);
    y_im <= 19'(delta * dds_sin);
    y_rising <= p_rising;
  end

  // TRIANGLE WINDOW
  // The running sum is summed again, negated up to the window middle. The
  // outer sum can wrap on the way, but its final value fits.
  logic               s_go;
  logic               s_rising;
  logic signed [26:0] run_re;
  logic signed [26:0] run_im;
  logic signed [32:0] win_re;
  logic signed [32:0] win_im;
  logic               normalizing;
  logic [20:0]        magnitude;

  // Normalize two bits a cycle down to 12-bit magnitudes
  assign normalizing = running && rel >= NORMALIZE_FIRST && rel <= NORMALIZE_LAST;
  assign magnitude = (win_re[32:12] ^ {21{win_re[32]}}) | (win_im[32:12] ^ {21{win_im[32]}});

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      x_valid <= 1'b0;
      p_valid <= 1'b0;
      y_go <= 1'b0;
      s_go <= 1'b0;
    end else begin
      x_valid <= stream_valid;
      p_valid <= x_valid;
      y_go <= p_valid && p_active;
      s_go <= y_go;
    end
  end

  always_ff @(posedge clk_div4) begin
    s_rising <= y_rising;
    if (first) begin
      run_re <= 27'sd0;
      run_im <= 27'sd0;
    end else if (y_go) begin
      run_re <= run_re + 27'(y_re);
      run_im <= run_im + 27'(y_im);
    end
    if (first) begin
      win_re <= 33'sd0;
      win_im <= 33'sd0;
    end else if (s_go && s_rising) begin
      win_re <= win_re - 33'(run_re);
      win_im <= win_im - 33'(run_im);
    end else if (s_go) begin
      win_re <= win_re + 33'(run_re);
      win_im <= win_im + 33'(run_im);
    end else if (normalizing && magnitude[20:1] != 20'd0) begin
      win_re <= win_re >>> 2;
      win_im <= win_im >>> 2;
    end else if (normalizing && magnitude[0]) begin
      win_re <= win_re >>> 1;
      win_im <= win_im >>> 1;
    end
  end

  // CORDIC
  logic signed [14:0] norm_re;
  logic signed [14:0] norm_im;
  logic [3:0]         iteration;
  logic signed [14:0] cx;
  logic signed [14:0] cy;
  logic signed [14:0] cx_shift;
  logic signed [14:0] cy_shift;
  logic [17:0]        angle;     // 2**-18 turn

  assign norm_re = win_re[14:0];
  assign norm_im = win_im[14:0];
  assign iteration = 4'(rel - CORDIC_FIRST);
  assign cx_shift = cx >>> iteration;
  assign cy_shift = cy >>> iteration;

  always_ff @(posedge clk_div4) begin
    if (running && rel == CORDIC_LOAD) begin
      if (norm_re[14]) begin
        cx <= -norm_re;
        cy <= -norm_im;
        angle <= 18'h20000;
      end else begin
        cx <= norm_re;
        cy <= norm_im;
        angle <= 18'd0;
      end
    end else if (running && rel >= CORDIC_FIRST && rel <= CORDIC_LAST) begin
      if (!cy[14]) begin
        cx <= cx + cy_shift;
        cy <= cy - cx_shift;
        angle <= angle + {2'd0, arctangent(iteration)};
      end else begin
        cx <= cx - cy_shift;
        cy <= cy + cx_shift;
        angle <= angle - {2'd0, arctangent(iteration)};
      end
    end
  end

  // ERROR AND CORRECTION
  // The serial multiplier forms p0 * INV_RATIO first and e * RATIO last.
  // The difference of squares lags half a DDS step and turns the line by a
  // quarter turn, so the error takes off the step and adds 2**16.
  logic [24:0]        p0_wide;
  logic [15:0]        multiplier;
  logic signed [25:0] addend;
  logic signed [25:0] partial;
  logic               shifting;
  logic               subtract;
  logic [17:0]        error;
  logic [6:0]         rounded;

  assign p0_wide = {p0[23] & p0[22] & p0[21], p0};
  assign addend = multiplier[0] ? $signed({multiplicand[24], multiplicand}) : 26'sd0;
  assign subtract = rel == SCALE_LAST;
  assign partial = subtract ? product - addend : product + addend;
  assign shifting = running && ((count >= 9'd1 && count <= 9'd16) || (rel >= SCALE_FIRST && rel <= SCALE_LAST));
  assign error = angle + 18'h10400 - {1'b0, step} - 18'(product[19:2]);
  assign rounded = 7'(error >> 11);

  // corr_val takes the product at the edge that completes it, a clk_div4
  // cycle ahead of corr_req, so that the phase controller can add it to its
  // steps before the cycle that applies it. It holds until the next estimate.
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      corr_val <= 24'd0;
    end else if (running && rel == SCALE_LAST) begin
      corr_val <= partial[24:1];
    end
  end

  always_ff @(posedge clk_div4) begin
    if (first) begin
      multiplicand <= p0_wide;
      multiplier <= inv_ratio;
      product <= 26'sd0;
    end else if (running && rel == FINAL_AT) begin
      multiplicand <= {1'b0, ratio};
      multiplier <= {9'd0, rounded};
      product <= 26'sd0;
      estimate <= rounded;
    end else if (shifting) begin
      product <= partial >>> 1;
      multiplier <= {partial[0], multiplier[15:1]};
    end
  end

  // TABLES
  // P >= S on 15 bits as a 4-level tree, because arm leaves in the cycle
  function automatic logic at_or_after(input logic [14:0] p, input logic [14:0] s);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {1'b0, p & ~s};
    equal = {1'b1, ~(p ^ s)};
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    at_or_after = greater[0] | equal[0];
  endfunction

  // Quarter-wave cosine, 63 full scale, 256 points a turn
  function automatic logic [5:0] cosine(input logic [6:0] k);
    case (k)
      7'd0: cosine = 6'd63;
      7'd1: cosine = 6'd63;
      7'd2: cosine = 6'd63;
      7'd3: cosine = 6'd63;
      7'd4: cosine = 6'd63;
      7'd5: cosine = 6'd63;
      7'd6: cosine = 6'd62;
      7'd7: cosine = 6'd62;
      7'd8: cosine = 6'd62;
      7'd9: cosine = 6'd61;
      7'd10: cosine = 6'd61;
      7'd11: cosine = 6'd61;
      7'd12: cosine = 6'd60;
      7'd13: cosine = 6'd60;
      7'd14: cosine = 6'd59;
      7'd15: cosine = 6'd59;
      7'd16: cosine = 6'd58;
      7'd17: cosine = 6'd58;
      7'd18: cosine = 6'd57;
      7'd19: cosine = 6'd56;
      7'd20: cosine = 6'd56;
      7'd21: cosine = 6'd55;
      7'd22: cosine = 6'd54;
      7'd23: cosine = 6'd53;
      7'd24: cosine = 6'd52;
      7'd25: cosine = 6'd52;
      7'd26: cosine = 6'd51;
      7'd27: cosine = 6'd50;
      7'd28: cosine = 6'd49;
      7'd29: cosine = 6'd48;
      7'd30: cosine = 6'd47;
      7'd31: cosine = 6'd46;
      7'd32: cosine = 6'd45;
      7'd33: cosine = 6'd43;
      7'd34: cosine = 6'd42;
      7'd35: cosine = 6'd41;
      7'd36: cosine = 6'd40;
      7'd37: cosine = 6'd39;
      7'd38: cosine = 6'd38;
      7'd39: cosine = 6'd36;
      7'd40: cosine = 6'd35;
      7'd41: cosine = 6'd34;
      7'd42: cosine = 6'd32;
      7'd43: cosine = 6'd31;
      7'd44: cosine = 6'd30;
      7'd45: cosine = 6'd28;
      7'd46: cosine = 6'd27;
      7'd47: cosine = 6'd26;
      7'd48: cosine = 6'd24;
      7'd49: cosine = 6'd23;
      7'd50: cosine = 6'd21;
      7'd51: cosine = 6'd20;
      7'd52: cosine = 6'd18;
      7'd53: cosine = 6'd17;
      7'd54: cosine = 6'd15;
      7'd55: cosine = 6'd14;
      7'd56: cosine = 6'd12;
      7'd57: cosine = 6'd11;
      7'd58: cosine = 6'd9;
      7'd59: cosine = 6'd8;
      7'd60: cosine = 6'd6;
      7'd61: cosine = 6'd5;
      7'd62: cosine = 6'd3;
      7'd63: cosine = 6'd2;
      7'd64: cosine = 6'd0;
      default: cosine = 6'd0;
    endcase
  endfunction

  // atan(2**-i) in 2**-18 turn
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0: arctangent = 16'd32768;
      4'd1: arctangent = 16'd19344;
      4'd2: arctangent = 16'd10221;
      4'd3: arctangent = 16'd5188;
      4'd4: arctangent = 16'd2604;
      4'd5: arctangent = 16'd1303;
      4'd6: arctangent = 16'd652;
      4'd7: arctangent = 16'd326;
      4'd8: arctangent = 16'd163;
      4'd9: arctangent = 16'd81;
      4'd10: arctangent = 16'd41;
      4'd11: arctangent = 16'd20;
      default: arctangent = 16'd0;
    endcase
  endfunction

endmodule
