// Sizes shared by the lanes and the top.
package ipt_pkg;

  // RLS ARRAY
  localparam int MAC_COLUMNS = 6;
  localparam int II = (36 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int HYPOTHESES = 8;

  // LANE AND SLOT
  localparam int LANES = 8;
  localparam int LANE_PRBS = 36;
  localparam int MAX_PRBS = 273;
  localparam int TONES_PER_PRB = 12;
  localparam int SYMBOLS = 14;
  localparam int SOFT_WORDS_PER_SYMBOL = 108;   // 432 tones of one lane, four a word

  // BEATS AND WORDS
  localparam int TONE_WIDTH = 256;
  localparam int SOFT_WIDTH = 128;
  localparam int SOFT_ADDR_WIDTH = 11;
  localparam int REPORT_WIDTH = 192;
  localparam int METRIC_BEAT_WIDTH = 64;
  localparam int STATE_WIDTH = 352;   // H in [255:0], P in [351:256]
  localparam int METRIC_WIDTH = 32;
  localparam int RESIDUAL_WIDTH = 128;
  localparam int SRAM_WIDTH = 128;
  localparam int SRAM_ADDR_WIDTH = 8;

endpackage
