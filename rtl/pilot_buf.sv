// Pilot sample buffer, a shift register of rows read at its far end.
module pilot_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   rows,
  input  logic         commit,
  input  logic         hit,           // symbol P was issued in the previous cycle
  input  logic         v,
  input  logic [127:0] row,
  input  logic         done_ack,
  output logic         capture_busy,
  output logic         capture_done,
  input  logic [6:0]   rd_addr,
  output logic [15:0]  rd_data
);

  // Rows move towards row 15, the only one read. After the capture,
  // 16 - ROWS more shifts bring the first row there, and each step of
  // rd_addr to a new row shifts once more within two clk cycles. rd_data
  // is therefore sample rd_addr at every clk_div4 edge, but not in the clk
  // cycle after rd_addr changes. The read mux is 8:1 instead of 128:1, and
  // a shift enable costs no more than a row write enable.
  //
  // The hit arrives registered, one cycle after the cycle of symbol P, so
  // the capture runs one cycle behind on the previous cycle's row and valid
  // bit. capture_done is not delayed: the last row's take sets it directly,
  // so the detector starts at the same clk_div4 edge as without the delay.
  // The closing shifts end at least four clk cycles before its first read.
  logic [127:0] buffer [16];     // no reset, written before every read
  logic [127:0] row_last;        // w[8..15] of the previous cycle
  logic [127:0] row_hold;
  logic         v_last;
  logic [4:0]   rows_last;
  logic         shift;           // registered, it drives 2048 enables
  logic         waiting;         // hit in a cycle without new samples
  logic         capturing;
  logic         captured;
  logic [4:0]   taken;
  logic [3:0]   align_left;
  logic         acked;
  logic         reading;
  logic [3:0]   read_row;
  logic         advance;
  logic         take;
  logic [4:0]   taken_next;
  logic         last_row;
  logic         finish;

  // CAPTURE
  assign take = v_last & (hit | waiting | capturing);
  assign taken_next = hit ? 5'd1 : taken + 5'd1;
  assign last_row = taken_next >= rows_last;
  assign finish = take & last_row;
  assign advance = reading && rd_addr[6:3] != read_row;

  always_ff @(posedge clk) begin
    v_last <= v;
    rows_last <= rows;
    row_last <= row;
    row_hold <= row_last;
    if (shift) begin
      buffer[0] <= row_hold;
      for (int r = 1; r < 16; r++) begin
        buffer[r] <= buffer[r - 1];
      end
    end
  end

  // CONTROL
  // A commit wins over a hit in the same cycle, because that hit belongs to
  // symbols issued under the old settings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 1'b0;
      waiting <= 1'b0;
      capturing <= 1'b0;
      taken <= 5'd0;
      captured <= 1'b0;
      align_left <= 4'd0;
      acked <= 1'b0;
      reading <= 1'b0;
      read_row <= 4'd0;
    end else if (commit) begin
      shift <= 1'b0;
      waiting <= 1'b0;
      capturing <= 1'b0;
      taken <= 5'd0;
      captured <= 1'b0;
      align_left <= 4'd0;
      acked <= 1'b0;
      reading <= 1'b0;
    end else begin
      shift <= take | advance | (align_left != 4'd0);

      if (hit) begin
        waiting <= !v_last;
      end else if (take) begin
        waiting <= 1'b0;
      end

      if (take) begin
        capturing <= !last_row;
        taken <= taken_next;
      end else if (hit) begin
        capturing <= 1'b0;
        taken <= 5'd0;
      end

      if (finish) begin
        captured <= 1'b1;
      end else if (done_ack || hit) begin
        captured <= 1'b0;
      end

      if (finish) begin
        align_left <= 4'(5'd16 - rows_last);
      end else if (align_left != 4'd0) begin
        align_left <= align_left - 4'd1;
      end

      if (hit) begin
        acked <= 1'b0;
      end else if (done_ack) begin
        acked <= 1'b1;
      end

      if (hit) begin
        reading <= 1'b0;
      end else if (acked && !reading && !shift && align_left == 4'd0) begin
        reading <= 1'b1;
      end

      if (!reading) begin
        read_row <= 4'd0;
      end else if (advance) begin
        read_row <= read_row + 4'd1;
      end
    end
  end

  // The busy flag leaves out the last row's take, so that the detector's
  // arm decision rests on registers alone. A take in the hit's own cycle
  // falls while the detector is still armed, and any later one while
  // waiting or capturing is set.
  assign capture_busy = waiting | capturing | captured;
  assign capture_done = captured | finish;

  // SAMPLE READ
  assign rd_data = buffer[15][16 * rd_addr[2:0] +: 16];

endmodule
