// Tone FIFO of one lane with its credit return, configuration and tone counters.
module lane_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  // keep the decode off the path from the FIFO head to the slot control. The
  // lane's bounds are registered, so the decode is two compares and a
  // subtraction side by side.
  logic [8:0] band_prbs;
  logic [8:0] lane_base;
  logic [5:0] lane_limit;   // PRBs of this lane in a full band
  logic [8:0] lane_end;
  logic [5:0] above_base;
  logic [5:0] beat_prb_count;

  assign band_prbs = beat_data[8:0];

  always_ff @(posedge clk) begin
    lane_base <= 9'(lane_id) * 9'd36;
    lane_limit <= (lane_id == 3'd7) ? 6'd21 : 6'd36;
    lane_end <= 9'(lane_id) * 9'd36 + ((lane_id == 3'd7) ? 9'd21 : 9'd36);
  end

  assign above_base = 6'(band_prbs - lane_base);

  always_comb begin
    if (band_prbs <= lane_base) begin
      beat_prb_count = '0;
    end else if (band_prbs >= lane_end) begin
      beat_prb_count = lane_limit;
    end else begin
      beat_prb_count = above_base;
    end
  end

  // FIFO
  // The head entry is a register of its own, loaded from the store behind it
  // or straight from the input, so the wide loads in cancel and in the
  // configuration decode start at a flop and not at a read multiplexer. Only
  // data beats take the bypass. A configuration beat always passes through
  // the store, one cycle later, so its PRB count decode never feeds the head.
  localparam int STORE_DEPTH = 3;   // plus the head register, one entry a credit

  logic [262:0] store [STORE_DEPTH];   // {lane PRB count, cfg, data}
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   store_count;
  logic [262:0] head_entry;
  logic         head_free;
  logic         store_empty;
  logic         head_from_store;
  logic         head_from_beat;
  logic         beat_to_store;
  logic [262:0] beat_entry;
  logic [262:0] store_head;

  assign beat_entry = {beat_prb_count, beat_cfg, beat_data};
  assign head_free = pop | ~head_valid;
  assign store_empty = (store_count == 2'd0);
  assign head_from_store = head_free & ~store_empty;
  assign head_from_beat = head_free & store_empty & beat_valid & ~beat_cfg;
  assign beat_to_store = beat_valid & ~head_from_beat;

  always_comb begin
    case (read_pointer)
      2'd1: store_head = store[1];
      2'd2: store_head = store[2];
      default: store_head = store[0];
    endcase
  end

  // Every entry and the head have a clock gate in place of a hold
  // multiplexer. A beat is written at the write pointer even when it bypasses
  // into the head, which keeps pop off the enables of the store. The pointer
  // does not move then, so the word is never read.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic         entry_clk;
    logic [262:0] entry;

    ipt_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_pointer == 2'(i)),
      .reset_active(rst),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_entry;
    end

    assign store[i] = entry;
  end

  logic head_clk;

  ipt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_store | head_from_beat),
    .reset_active(rst),
    .scan_en     (scan_en),
    .gated_clk   (head_clk)
  );

  // The PRB count field is only read with a configuration beat at the head.
  always_ff @(posedge head_clk) begin
    head_entry[262:257] <= store_head[262:257];
    head_entry[256:0] <= store_empty ? beat_entry[256:0] : store_head[256:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      head_valid <= 1'b0;
      tone_credit <= 1'b0;
    end else begin
      if (beat_to_store) begin
        write_pointer <= (write_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      store_count <= store_count + {1'b0, beat_to_store} - {1'b0, head_from_store};
      if (head_free) begin
        head_valid <= head_from_store | head_from_beat;
      end
      tone_credit <= pop;
    end
  end

  assign head_cfg = head_entry[256];
  assign head_data = head_entry[255:0];
  assign next_prb_count = head_entry[262:257];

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
