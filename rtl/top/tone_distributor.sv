// Tone stream input, configuration decode and round-robin hand-out of beats to the lanes.
module tone_distributor (
  input  logic         core_clk,          // ungated, for the input and skid registers
  input  logic         clk,               // root clock
  input  logic         root_open,
  input  logic         core_reset,
  input  logic         core_started,
  input  logic         scan_en,

  // TONE PORT
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_cfg,
  input  logic [255:0] tone_data,

  // LANES, THROUGH SPINE STAGE 0
  output logic [7:0]   lane_tone_valid,
  output logic         lane_tone_cfg,
  output logic [255:0] lane_tone_data,
  output logic         lane_tone_present,
  input  logic [7:0]   lane_tone_credit,

  // CONFIGURATION QUEUES
  input  logic         cfg_hold,          // selection or scatter queue is full
  output logic         cfg_push,
  output logic [155:0] cfg_word,
  output logic [8:0]   cfg_prbs,          // PRB count clamped to 273

  // STATUS
  input  logic         bist_active,
  output logic         short_slot_event,
  output logic         data_dropped_event,
  output logic         before_cfg_event,
  output logic         pending
);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_cfg;
  logic [255:0] in_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tone_valid & tone_ready;
    end
  end

  // The data flops have no enable. A captured beat is written to the skid
  // buffer in the next cycle, so the pins need not be held, and tone_valid
  // drives only the valid flop.
  always_ff @(posedge core_clk) begin
    in_cfg <= tone_cfg;
    in_data <= tone_data;
  end

  // SKID BUFFER
  // tone_ready leaves room for the beat in the input register and one more
  // still on the wires. Reads are not counted, which keeps the decision logic
  // off the ready flop.
  logic [256:0] skid_entry [4];
  logic [1:0]   skid_write_index;
  logic [1:0]   skid_read_index;
  logic [2:0]   skid_count;
  logic         take;
  logic         head_pop;
  logic         head_valid;
  logic         head_cfg;
  logic [255:0] head_data;
  logic         head_load;

  assign head_pop = take & root_open;

  // Each entry has its own clock gate, opened for the write to that entry, so
  // that the write index drives four gate enables rather than the enables of
  // 1,028 flops spread along the head.
  for (genvar k = 0; k < 4; k++) begin : g_skid
    logic         entry_clk;
    logic [256:0] entry;

    ipt_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (in_valid && skid_write_index == 2'(k)),
      .reset_active(core_reset),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_cfg, in_data};
    end

    assign skid_entry[k] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skid_write_index <= '0;
      skid_read_index <= '0;
      skid_count <= '0;
      tone_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        skid_write_index <= skid_write_index + 2'd1;
      end
      if (head_load) begin
        skid_read_index <= skid_read_index + 2'd1;
      end
      skid_count <= skid_count + {2'b0, in_valid} - {2'b0, head_load};
      tone_ready <= core_started && ({1'b0, skid_count} + {3'b0, in_valid} + {3'b0, tone_ready} + 4'd1 <= 4'd4);
    end
  end

  // HEAD REGISTER
  // The oldest beat waits in its own register, so that the decision logic
  // starts from flops rather than from the read mux. The register refills
  // only when empty, which costs a cycle a beat but keeps the decision off
  // the load enable of 257 flops. At full load the stream needs a beat every
  // six cycles.
  assign head_load = (skid_count != 3'd0) && !head_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  logic head_clk;

  ipt_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .reset_active(core_reset),
    .scan_en     (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      {head_cfg, head_data} <= skid_entry[skid_read_index];
    end
  end

  assign pending = in_valid | (skid_count != 3'd0) | head_valid;

  // SLOT STATE
  logic       have_cfg;
  logic       slot_open;           // data beats are still expected
  logic [3:0] symbol;
  logic [8:0] round;
  logic [2:0] lane;
  logic [2:0] full_lanes;          // lanes with 36 PRBs
  logic [6:0] partial_quads;       // tones a symbol of the partly used lane, over four
  logic [6:0] last_round_quad;     // rounds a symbol over four, minus one
  logic [2:0] credit [8];

  // CONFIGURATION DECODE
  // The decode of a configuration beat is registered while the beat waits in
  // the head register, and the counts take it a cycle after the send, so the
  // path from the head register to the counts is cut in two. The decode
  // registers are on the ungated clock like the head register, because the
  // root gate may open only in the cycle of the send.
  logic [8:0] clamped_prbs;
  logic [2:0] new_full_lanes;
  logic [5:0] new_partial_prbs;
  logic [6:0] new_partial_quads;
  logic [8:0] decoded_prbs;
  logic [2:0] decoded_full_lanes;
  logic [6:0] decoded_partial_quads;

  assign clamped_prbs = (head_data[8:0] > 9'd273) ? 9'd273 : head_data[8:0];

  always_comb begin
    new_full_lanes = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (clamped_prbs >= 9'(36 * k)) begin
        new_full_lanes = 3'(k);
      end
    end
  end

  assign new_partial_prbs = 6'(clamped_prbs - 9'd36 * {6'd0, new_full_lanes});
  assign new_partial_quads = {new_partial_prbs, 1'b0} + {1'b0, new_partial_prbs};

  always_ff @(posedge core_clk) begin
    if (head_valid && head_cfg) begin
      decoded_prbs <= clamped_prbs;
      decoded_full_lanes <= new_full_lanes;
      decoded_partial_quads <= new_partial_quads;
    end
  end

  // BEAT DECISION
  logic       all_credits;
  logic       lane_has_credit;
  logic       send_cfg;
  logic       send_data;
  logic       drop_data;
  logic [3:0] lanes_in_round;
  logic       last_in_round;

  always_comb begin
    all_credits = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (credit[k] == 3'd0) begin
        all_credits = 1'b0;
      end
    end
  end

  assign lane_has_credit = credit[lane] != 3'd0;

  // Every count of tones is a multiple of four, so the rounds are compared in
  // quarters.
  assign lanes_in_round = {1'b0, full_lanes} + {3'b0, (round[8:2] < partial_quads)};
  assign last_in_round = ({1'b0, lane} + 4'd1) == lanes_in_round;

  assign send_cfg = head_valid && head_cfg && all_credits && !cfg_hold && !bist_active;
  assign drop_data = head_valid && !head_cfg && (!have_cfg || !slot_open);
  assign send_data = head_valid && !head_cfg && have_cfg && slot_open && lane_has_credit && !bist_active;
  assign take = send_cfg | drop_data | send_data;

  assign before_cfg_event = drop_data & !have_cfg;
  assign data_dropped_event = drop_data & have_cfg;
  assign short_slot_event = send_cfg & have_cfg & slot_open;

  // OUTPUTS
  always_comb begin
    lane_tone_valid = '0;
    if (send_cfg) begin
      lane_tone_valid = 8'hff;
    end else if (send_data) begin
      lane_tone_valid[lane] = 1'b1;
    end
  end

  assign lane_tone_cfg = send_cfg;
  assign lane_tone_data = head_data;
  assign lane_tone_present = head_valid;

  // The queues, and the lane counts below, take a configuration a cycle
  // after it is sent. The head register still holds it then, because it
  // refills only from empty, and no beat is decided in that cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_push <= 1'b0;
    end else begin
      cfg_push <= send_cfg;
    end
  end

  assign cfg_word = head_data[155:0];
  assign cfg_prbs = decoded_prbs;

  // SLOT COUNTERS
  // The counters move in the cycle after a data beat is sent, with the end
  // flags taken from flops. This is safe because the head register refills
  // only from empty, so no beat is decided in the cycle after a send.
  logic data_sent;
  logic round_ends;
  logic symbol_ends;
  logic slot_ends;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_sent <= 1'b0;
    end else begin
      data_sent <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    round_ends <= last_in_round;
    symbol_ends <= last_in_round && round[1:0] == 2'd3 && round[8:2] == last_round_quad;
    slot_ends <= symbol == 4'd13;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      have_cfg <= 1'b0;
      slot_open <= 1'b0;
      symbol <= '0;
      round <= '0;
      lane <= '0;
      full_lanes <= '0;
      partial_quads <= '0;
      last_round_quad <= '0;
    end else if (send_cfg) begin
      have_cfg <= 1'b1;
      slot_open <= clamped_prbs != 9'd0;
      symbol <= '0;
      round <= '0;
      lane <= '0;
    end else if (cfg_push) begin
      full_lanes <= decoded_full_lanes;
      partial_quads <= decoded_partial_quads;
      last_round_quad <= ((decoded_full_lanes != 3'd0) ? 7'd108 : decoded_partial_quads) - 7'd1;
    end else if (data_sent) begin
      if (!round_ends) begin
        lane <= lane + 3'd1;
      end else begin
        lane <= '0;
        if (symbol_ends) begin
          round <= '0;
          symbol <= symbol + 4'd1;
          if (slot_ends) begin
            slot_open <= 1'b0;
          end
        end else begin
          round <= round + 9'd1;
        end
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset) begin
        credit[k] <= 3'd4;
      end else begin
        credit[k] <= credit[k] + {2'b0, lane_tone_credit[k]} - {2'b0, lane_tone_valid[k]};
      end
    end
  end

endmodule
