// Shared sizes of the resampler.
package deveron_pkg;

  localparam int TAPS = 16;            // taps per lane, 12 to 16
  localparam int LANES = 8;
  localparam int ROW = 8;              // samples per clk cycle
  localparam int WINDOW = 24;          // samples broadcast to the lanes
  localparam int SAMPLE_W = 16;        // I in the high byte, Q in the low byte
  localparam int POS_W = 24;           // position, 20 fraction bits
  localparam int FRAC_W = 20;
  localparam int PHASE_W = 8;          // coefficient address
  localparam int COEF_W = 128;
  localparam int SYM_IDX_W = 16;
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_W = LANES * LANE_CHAINS + TOP_CHAINS + 1;

  // Ring results
  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_RESET = 2'd1;
  localparam logic [1:0] RESULT_ACTIVE = 2'd2;
  localparam logic [1:0] RESULT_ADDRESS = 2'd3;

endpackage
