// Ring node: frame parse, hop count, status register and write hand-off.
module ring_node
  import deveron_pkg::*;
(
  input  logic        clk,            // ring_clk_g
  input  logic        rst_n,          // ring_rst_sync_n
  input  logic        test_mode,
  input  logic [15:0] ring_data_i,
  input  logic        ring_frame_i,
  output logic [15:0] ring_data_o,
  output logic        ring_frame_o,
  output logic        req_toggle,
  output logic [15:0] write_addr,
  output logic [15:0] write_data,
  input  logic        ack_toggle,     // clk domain
  input  logic [1:0]  result          // clk domain, settles before ack_toggle
);

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    DATA
  } word_t;

  word_t       word;
  logic        take;
  logic        read;
  logic [15:0] frame_addr;
  logic        busy;
  logic [1:0]  last_result;
  logic        error;
  logic        overrun;
  logic        ack_sync;
  logic [1:0]  result_sync;
  logic [15:0] status;
  logic        data_word;
  logic        write_in;
  logic        accept;
  logic        done;

  // SYNCHRONIZERS
  sync_cell u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  for (genvar b = 0; b < 2; b++) begin : g_result_sync
    sync_cell u_result_sync (
      .clk (clk),
      .d   (result[b]),
      .q   (result_sync[b])
    );
  end

  assign status = {11'd0, overrun, error, busy, last_result};
  assign data_word = ~ring_frame_i & (word == DATA);
  assign write_in = data_word & take & ~read;
  assign accept = write_in & ~busy;
  assign done = busy & (ack_sync == req_toggle);

  // FORWARDING
  // The reset is synchronous, so that every ring flop can take part in scan.
  // The synchronizer asserts it at once, and the outputs clear at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_data_o <= '0;
      ring_frame_o <= 1'b0;
    end else begin
      ring_frame_o <= ring_frame_i;
      if (ring_frame_i) begin
        ring_data_o <= {ring_data_i[15:8] - 8'd1, ring_data_i[7:0]};
      end else if (data_word & take & read) begin
        ring_data_o <= status;
      end else begin
        ring_data_o <= ring_data_i;
      end
    end
  end

  // FRAME PARSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= IDLE;
      take <= 1'b0;
      read <= 1'b0;
    end else if (ring_frame_i) begin
      word <= ADDRESS;
      take <= ring_data_i[15:8] == 8'd0;
      read <= ring_data_i[7];
    end else if (word == ADDRESS) begin
      word <= DATA;
    end else begin
      word <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if ((~ring_frame_i & (word == ADDRESS) & take) | test_mode) begin
      frame_addr <= ring_data_i;
    end
  end

  // WRITE HAND-OFF
  // Address and data stay put while the request is out, so they have no reset.
  always_ff @(posedge clk) begin
    if (accept | test_mode) begin
      write_addr <= frame_addr;
      write_data <= ring_data_i;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      busy <= 1'b0;
    end else if (accept) begin
      req_toggle <= ~req_toggle;
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_result <= RESULT_DONE;
      error <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (done) begin
        last_result <= result_sync;
      end
      if (done & (result_sync != RESULT_DONE)) begin
        error <= 1'b1;
      end
      if (write_in & busy) begin
        error <= 1'b1;
        overrun <= 1'b1;
      end
    end
  end

endmodule
