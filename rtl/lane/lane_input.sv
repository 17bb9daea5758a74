// Tone FIFO of one lane with its credit return, configuration and tone counters.
module lane_input (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   lane_id,

  // BEATS FROM THE INPUT REGISTER
  input  logic         beat_valid,
  input  logic         beat_cfg,
  input  logic [255:0] beat_data,
  output logic         tone_credit,

  // FIFO HEAD
  output logic         head_valid,
  output logic         head_cfg,
  output logic [255:0] head_data,
  input  logic         pop,

  // HEAD POSITION IN THE SLOT
  output logic [5:0]   head_prb,
  output logic [1:0]   head_tone_in_word,
  output logic [10:0]  head_soft_addr,
  output logic         head_symbol_last,   // last tone of the lane in its symbol
  output logic         head_slot_last,     // last tone of the lane in the slot

  // CURRENT SLOT CONFIGURATION
  output logic [5:0]   prb_count,   // PRBs owned by this lane, 0 to 36
  output logic [15:0]  lambda,
  output logic [15:0]  lambda_inv,
  output logic [23:0]  p_init,
  output logic [5:0]   next_prb_count
);

  // CONFIGURATION DECODE
  // The PRB count of this lane is worked out as the beat enters the FIFO, to
  // keep the decode off the path from the FIFO head to the slot control.
  logic [8:0] band_prbs;
  logic [8:0] lane_base;
  logic [8:0] above_base;
  logic [5:0] beat_prb_count;

  assign band_prbs = (beat_data[8:0] > 9'd273) ? 9'd273 : beat_data[8:0];
  always_ff @(posedge clk) begin
    lane_base <= 9'(lane_id) * 9'd36;
  end
  assign above_base = band_prbs - lane_base;

  always_comb begin
    if (band_prbs <= lane_base) begin
      beat_prb_count = '0;
    end else if (above_base >= 9'd36) begin
      beat_prb_count = 6'd36;
    end else begin
      beat_prb_count = above_base[5:0];
    end
  end

  // FIFO
  localparam int DEPTH = 4;

  logic [262:0] entries [DEPTH];   // {lane PRB count, cfg, data}
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entries[write_pointer] <= {beat_prb_count, beat_cfg, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      tone_credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, beat_valid} - {2'b0, pop};
      tone_credit <= pop;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_cfg = entries[read_pointer][256];
  assign head_data = entries[read_pointer][255:0];
  assign next_prb_count = entries[read_pointer][262:257];

  logic apply;

  assign apply = pop & head_cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_count <= '0;
      lambda <= '0;
      lambda_inv <= '0;
      p_init <= '0;
    end else if (apply) begin
      prb_count <= next_prb_count;
      lambda <= head_data[35:20];
      lambda_inv <= head_data[51:36];
      p_init <= head_data[75:52];
    end
  end

  // TONE COUNTERS
  logic [3:0]  tone_in_prb;
  logic [5:0]  prb;
  logic [3:0]  symbol;
  logic [10:0] symbol_base;
  logic [6:0]  word_in_symbol;
  logic [1:0]  tone_in_word;
  logic        advance;
  logic        prb_last;

  assign advance = pop & ~head_cfg;
  assign prb_last = (tone_in_prb == 4'd11);
  assign head_symbol_last = prb_last & (prb == prb_count - 6'd1);
  assign head_slot_last = head_symbol_last & (symbol == 4'd13);

  always_ff @(posedge clk) begin
    if (rst || apply) begin
      tone_in_prb <= '0;
      prb <= '0;
      symbol <= '0;
      symbol_base <= '0;
      word_in_symbol <= '0;
      tone_in_word <= '0;
    end else if (advance) begin
      tone_in_word <= tone_in_word + 2'd1;
      if (tone_in_word == 2'd3) begin
        word_in_symbol <= word_in_symbol + 7'd1;
      end
      tone_in_prb <= prb_last ? 4'd0 : tone_in_prb + 4'd1;
      if (prb_last) begin
        prb <= prb + 6'd1;
      end
      if (head_symbol_last) begin
        prb <= '0;
        word_in_symbol <= '0;
        symbol <= symbol + 4'd1;
        symbol_base <= symbol_base + 11'd108;
      end
    end
  end

  assign head_prb = prb;
  assign head_tone_in_word = tone_in_word;
  assign head_soft_addr = symbol_base + {4'b0, word_in_symbol};

endmodule
