// Deveron-TR timing-recovery resampler, top level.
module deveron_tr
  import deveron_pkg::*;
(
  input  logic               clk,
  input  logic               ring_clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,
  input  logic               div_sync_i,
  output logic [1:0]         div_phase_o,
  input  logic [127:0]       smp_data_i,
  input  logic               smp_valid_i,
  output logic [255:0]       sym_data_o,
  output logic [4:0]         sym_count_o,
  input  logic               frm_pilot_req_i,
  input  logic [15:0]        frm_pilot_idx_i,
  input  logic               frm_restart_ack_i,
  output logic [15:0]        frm_sym_idx_o,
  output logic               frm_restart_o,
  output logic               frm_est_valid_o,
  output logic [7:0]         frm_est_o,
  output logic [3:0]         frm_status_o,
  output logic               frm_drop_o,
  output logic [15:0]        frm_drop_count_o,
  input  logic [15:0]        ring_data_i,
  input  logic               ring_frame_i,
  output logic [15:0]        ring_data_o,
  output logic               ring_frame_o,
  input  logic               test_mode,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]  scan_in,      // top chains are connected at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]  scan_out
);

  localparam int LANE_SCAN_W = LANES * LANE_CHAINS;

  // CLOCKS AND RESETS
  logic                   clk_g;
  logic                   clk_div2;
  logic                   clk_div4;
  logic                   ring_clk_g;
  logic                   rst_sync_n;
  logic                   ring_rst_sync_n;
  logic                   ring_rst_clk_n;
  logic                   div2_rst_n;
  logic                   div4_rst_n;
  logic [1:0]             div_cnt;
  logic                   div2_edge;
  logic                   stretch_word;
  logic                   stretch_frm;

  // RING CROSSING
  logic                   req_toggle;
  logic [15:0]            write_addr;
  logic [15:0]            write_data;
  logic                   ack_toggle;
  logic [1:0]             result;

  // SETTINGS
  logic [23:0]            ratio;
  logic [15:0]            inv_ratio;
  logic [4:0]             rows;
  logic                   interp;
  logic                   bank;
  logic                   commit;
  logic                   epoch;
  logic                   cw_valid;
  logic [2:0]             cw_part;
  logic [15:0]            cw_data;
  logic                   cw_bank;
  logic [7:0]             cw_phase;

  // WINDOW
  logic                   smp_load;
  logic [127:0]           newest_row;
  logic                   v;
  logic [127:0]           newer_row;
  logic [127:0]           older_row;
  logic [383:0]           window;
  logic [2:0][383:0]      bcast;

  // PHASE CONTROLLER
  logic [15:0]            sym_idx;
  logic                   corr_pending;
  logic                   hit;
  logic [23:0]            p0;
  logic [LANES-1:0][3:0]  lane_offset;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][7:0]  addr_a;
  logic [LANES-1:0][7:0]  addr_b;
  logic [LANES-1:0]       we_a;
  logic [LANES-1:0]       we_b;
  logic [LANES-1:0]       rd_bank;
  logic [3:0]             issue_count;

  // LANES
  logic [LANES-1:0][127:0] coef_a;
  logic [LANES-1:0][127:0] coef_b;
  logic [LANES-1:0]       coef_bank_sel;
  logic [LANES-1:0][31:0] lane_sym;
  logic [LANES-1:0][1:0]  lane_sym_valid;

  // PILOT
  logic                   arm;
  logic [15:0]            arm_idx;
  logic                   corr_req;
  logic [23:0]            corr_val;
  logic                   capture_busy;
  logic                   capture_done;
  logic                   done_ack;
  logic [6:0]             rd_addr;
  logic [15:0]            rd_data;

  clk_unit u_clk (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .div_sync_i      (div_sync_i),
    .clk_g           (clk_g),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .ring_clk_g      (ring_clk_g),
    .rst_sync_n      (rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_rst_clk_n  (ring_rst_clk_n),
    .div2_rst_n      (div2_rst_n),
    .div4_rst_n      (div4_rst_n),
    .div_cnt         (div_cnt),
    .div2_edge       (div2_edge),
    .div4_edge       (),
    .stretch_word    (stretch_word),
    .stretch_frm     (stretch_frm)
  );

  assign div_phase_o = div_cnt;

  // RING AND SETTINGS
  ring_node u_ring (
    .clk          (ring_clk_g),
    .rst_n        (ring_rst_sync_n),
    .test_mode    (test_mode),
    .ring_data_i  (ring_data_i),
    .ring_frame_i (ring_frame_i),
    .ring_data_o  (ring_data_o),
    .ring_frame_o (ring_frame_o),
    .req_toggle   (req_toggle),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .ack_toggle   (ack_toggle),
    .result       (result)
  );

  settings u_set (
    .clk        (clk_g),
    .rst_n      (rst_sync_n),
    .ring_rst_n (ring_rst_clk_n),
    .test_mode  (test_mode),
    .req_toggle (req_toggle),
    .write_addr (write_addr),
    .write_data (write_data),
    .ack_toggle (ack_toggle),
    .result     (result),
    .ratio      (ratio),
    .inv_ratio  (inv_ratio),
    .rows       (rows),
    .interp     (interp),
    .bank       (bank),
    .commit     (commit),
    .epoch      (epoch),
    .cw_valid   (cw_valid),
    .cw_part    (cw_part),
    .cw_data    (cw_data),
    .cw_bank    (cw_bank),
    .cw_phase   (cw_phase)
  );

  // SAMPLE WINDOW
  smp_in u_smp (
    .clk         (clk_g),
    .rst_n       (rst_sync_n),
    .smp_data_i  (smp_data_i),
    .smp_valid_i (smp_valid_i),
    .test_mode   (test_mode),
    .load        (smp_load),
    .row         (newest_row),
    .valid       (v)
  );

  history u_hist (
    .clk       (clk_g),
    .rst_n     (rst_sync_n),
    .shift     (smp_load),
    .test_mode (test_mode),
    .newest    (newest_row),
    .newer     (newer_row),
    .older     (older_row)
  );

  assign window = {newest_row, newer_row, older_row};

  // PHASE CONTROLLER
  phase_ctrl u_phase (
    .clk          (clk_g),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .v            (v),
    .ratio        (ratio),
    .bank         (bank),
    .commit       (commit),
    .cw_valid     (cw_valid),
    .cw_part      (cw_part),
    .cw_bank      (cw_bank),
    .cw_phase     (cw_phase),
    .arm          (arm),
    .arm_idx      (arm_idx),
    .corr_req     (corr_req),
    .corr_val     (corr_val),
    .sym_idx      (sym_idx),
    .corr_pending (corr_pending),
    .hit          (hit),
    .p0           (p0),
    .lane_offset  (lane_offset),
    .lane_valid   (lane_valid),
    .addr_a       (addr_a),
    .addr_b       (addr_b),
    .we_a         (we_a),
    .we_b         (we_b),
    .rd_bank      (rd_bank),
    .issue_count  (issue_count)
  );

  // BROADCAST
  bcast_pipe u_bcast0 (
    .clk       (clk_g),
    .load      (v),
    .test_mode (test_mode),
    .window_i  (window),
    .window_o  (bcast[0])
  );

  bcast_pipe u_bcast1 (
    .clk       (clk_g),
    .load      (v),
    .test_mode (test_mode),
    .window_i  (window),
    .window_o  (bcast[1])
  );

  bcast_pipe u_bcast2 (
    .clk       (clk_g),
    .load      (v),
    .test_mode (test_mode),
    .window_i  (window),
    .window_o  (bcast[2])
  );

  // TILES
  // The lanes take the hub's reset without a further register, so that their
  // output stage clears at the same clk_div2 edge as the compactor.

  coef_bank u_coef0 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[0]),
    .addr_b    (addr_b[0]),
    .we_a      (we_a[0]),
    .we_b      (we_b[0]),
    .rd_bank   (rd_bank[0]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[0]),
    .coef_b    (coef_b[0]),
    .bank      (coef_bank_sel[0])
  );

  coef_bank u_coef1 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[1]),
    .addr_b    (addr_b[1]),
    .we_a      (we_a[1]),
    .we_b      (we_b[1]),
    .rd_bank   (rd_bank[1]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[1]),
    .coef_b    (coef_b[1]),
    .bank      (coef_bank_sel[1])
  );

  coef_bank u_coef2 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[2]),
    .addr_b    (addr_b[2]),
    .we_a      (we_a[2]),
    .we_b      (we_b[2]),
    .rd_bank   (rd_bank[2]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[2]),
    .coef_b    (coef_b[2]),
    .bank      (coef_bank_sel[2])
  );

  coef_bank u_coef3 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[3]),
    .addr_b    (addr_b[3]),
    .we_a      (we_a[3]),
    .we_b      (we_b[3]),
    .rd_bank   (rd_bank[3]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[3]),
    .coef_b    (coef_b[3]),
    .bank      (coef_bank_sel[3])
  );

  coef_bank u_coef4 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[4]),
    .addr_b    (addr_b[4]),
    .we_a      (we_a[4]),
    .we_b      (we_b[4]),
    .rd_bank   (rd_bank[4]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[4]),
    .coef_b    (coef_b[4]),
    .bank      (coef_bank_sel[4])
  );

  coef_bank u_coef5 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[5]),
    .addr_b    (addr_b[5]),
    .we_a      (we_a[5]),
    .we_b      (we_b[5]),
    .rd_bank   (rd_bank[5]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[5]),
    .coef_b    (coef_b[5]),
    .bank      (coef_bank_sel[5])
  );

  coef_bank u_coef6 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[6]),
    .addr_b    (addr_b[6]),
    .we_a      (we_a[6]),
    .we_b      (we_b[6]),
    .rd_bank   (rd_bank[6]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[6]),
    .coef_b    (coef_b[6]),
    .bank      (coef_bank_sel[6])
  );

  coef_bank u_coef7 (
    .clk       (clk_g),
    .test_mode (test_mode),
    .addr_a    (addr_a[7]),
    .addr_b    (addr_b[7]),
    .we_a      (we_a[7]),
    .we_b      (we_b[7]),
    .rd_bank   (rd_bank[7]),
    .cw_valid  (cw_valid),
    .cw_part   (cw_part),
    .cw_bank   (cw_bank),
    .cw_data   (cw_data),
    .coef_a    (coef_a[7]),
    .coef_b    (coef_b[7]),
    .bank      (coef_bank_sel[7])
  );

  // Lane S1, column 1
  deveron_lane u_lane0 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[1]),
    .offset_i    (lane_offset[0]),
    .valid_i     (lane_valid[0]),
    .coef_a_i    (coef_a[0]),
    .coef_b_i    (coef_b[0]),
    .bank_i      (coef_bank_sel[0]),
    .sym_o       (lane_sym[0]),
    .sym_valid_o (lane_sym_valid[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  // Lane S2, column 2
  deveron_lane u_lane1 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[2]),
    .offset_i    (lane_offset[1]),
    .valid_i     (lane_valid[1]),
    .coef_a_i    (coef_a[1]),
    .coef_b_i    (coef_b[1]),
    .bank_i      (coef_bank_sel[1]),
    .sym_o       (lane_sym[1]),
    .sym_valid_o (lane_sym_valid[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  // Lane A0, column 0
  deveron_lane u_lane2 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[0]),
    .offset_i    (lane_offset[2]),
    .valid_i     (lane_valid[2]),
    .coef_a_i    (coef_a[2]),
    .coef_b_i    (coef_b[2]),
    .bank_i      (coef_bank_sel[2]),
    .sym_o       (lane_sym[2]),
    .sym_valid_o (lane_sym_valid[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  // Lane A1, column 1
  deveron_lane u_lane3 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[1]),
    .offset_i    (lane_offset[3]),
    .valid_i     (lane_valid[3]),
    .coef_a_i    (coef_a[3]),
    .coef_b_i    (coef_b[3]),
    .bank_i      (coef_bank_sel[3]),
    .sym_o       (lane_sym[3]),
    .sym_valid_o (lane_sym_valid[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Lane A2, column 2
  deveron_lane u_lane4 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[2]),
    .offset_i    (lane_offset[4]),
    .valid_i     (lane_valid[4]),
    .coef_a_i    (coef_a[4]),
    .coef_b_i    (coef_b[4]),
    .bank_i      (coef_bank_sel[4]),
    .sym_o       (lane_sym[4]),
    .sym_valid_o (lane_sym_valid[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  // Lane B0, column 0
  deveron_lane u_lane5 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[0]),
    .offset_i    (lane_offset[5]),
    .valid_i     (lane_valid[5]),
    .coef_a_i    (coef_a[5]),
    .coef_b_i    (coef_b[5]),
    .bank_i      (coef_bank_sel[5]),
    .sym_o       (lane_sym[5]),
    .sym_valid_o (lane_sym_valid[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  // Lane B1, column 1
  deveron_lane u_lane6 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[1]),
    .offset_i    (lane_offset[6]),
    .valid_i     (lane_valid[6]),
    .coef_a_i    (coef_a[6]),
    .coef_b_i    (coef_b[6]),
    .bank_i      (coef_bank_sel[6]),
    .sym_o       (lane_sym[6]),
    .sym_valid_o (lane_sym_valid[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  // Lane B2, column 2
  deveron_lane u_lane7 (
    .clk         (clk_g),
    .clk_div2    (clk_div2),
    .rst_n       (rst_sync_n),
    .bcast_i     (bcast[2]),
    .offset_i    (lane_offset[7]),
    .valid_i     (lane_valid[7]),
    .coef_a_i    (coef_a[7]),
    .coef_b_i    (coef_b[7]),
    .bank_i      (coef_bank_sel[7]),
    .sym_o       (lane_sym[7]),
    .sym_valid_o (lane_sym_valid[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  assign scan_out[SCAN_W-1:LANE_SCAN_W] = '0;

  // SYMBOL PORT
  compactor u_comp (
    .clk              (clk_g),
    .clk_div2         (clk_div2),
    .clk_div4         (clk_div4),
    .rst_n            (rst_sync_n),
    .div2_rst_n       (div2_rst_n),
    .div4_rst_n       (div4_rst_n),
    .lane_sym         (lane_sym),
    .lane_sym_valid   (lane_sym_valid),
    .stretch_word     (stretch_word),
    .div2_edge        (div2_edge),
    .issue_count      (issue_count),
    .sym_data_o       (sym_data_o),
    .sym_count_o      (sym_count_o),
    .frm_drop_o       (frm_drop_o),
    .frm_drop_count_o (frm_drop_count_o)
  );

  // PILOT CAPTURE AND DETECTOR
  pilot_buf u_pilot (
    .clk          (clk_g),
    .rst_n        (rst_sync_n),
    .rows         (rows),
    .commit       (commit),
    .hit          (hit),
    .v            (v),
    .row          (newer_row),
    .done_ack     (done_ack),
    .capture_busy (capture_busy),
    .capture_done (capture_done),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data)
  );

  timing_det u_det (
    .clk               (clk_g),
    .clk_div4          (clk_div4),
    .rst_n             (rst_sync_n),
    .div4_rst_n        (div4_rst_n),
    .stretch_frm       (stretch_frm),
    .frm_pilot_req_i   (frm_pilot_req_i),
    .frm_pilot_idx_i   (frm_pilot_idx_i),
    .frm_restart_ack_i (frm_restart_ack_i),
    .frm_sym_idx_o     (frm_sym_idx_o),
    .frm_restart_o     (frm_restart_o),
    .frm_est_valid_o   (frm_est_valid_o),
    .frm_est_o         (frm_est_o),
    .frm_status_o      (frm_status_o),
    .ratio             (ratio),
    .inv_ratio         (inv_ratio),
    .rows              (rows),
    .interp            (interp),
    .commit            (commit),
    .epoch             (epoch),
    .arm               (arm),
    .arm_idx           (arm_idx),
    .sym_idx           (sym_idx),
    .p0                (p0),
    .hit               (hit),
    .corr_req          (corr_req),
    .corr_val          (corr_val),
    .corr_pending      (corr_pending),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .done_ack          (done_ack),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data)
  );

endmodule
