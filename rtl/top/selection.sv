// Reads the lane metrics of each slot, picks a hypothesis per subband and builds the report.
module selection (
  input  logic         clk,                 // root clock
  input  logic         core_reset,

  // CONFIGURATION QUEUE
  input  logic         cfg_push,
  input  logic [155:0] cfg_word,
  input  logic [8:0]   cfg_prbs,
  output logic         cfg_full,

  // EVENTS
  input  logic         short_slot_event,
  input  logic         data_dropped_event,
  input  logic         before_cfg_event,
  input  logic         void_event,
  input  logic         soft_short_event,
  input  logic         soft_beat_dropped_event,
  input  logic         soft_slot_dropped_event,
  input  logic         state_lost_event,

  // LANE METRICS, THROUGH SPINE STAGE 0
  output logic [7:0]   metric_req,
  input  logic         metric_valid,
  input  logic [63:0]  metric_data,

  // REPORT
  output logic         beat_valid,
  output logic [191:0] beat_data,
  input  logic         beat_ready,
  output logic         pending
);

  typedef enum logic [2:0] {IDLE, PREPARE, REQUEST, RECEIVE, DRAIN, HEADER, PICKS} selection_state_t;

  selection_state_t state;
  logic             in_idle;        // the state flags below mirror state
  logic             in_header;
  logic             in_picks;
  logic             picks_end;

  // CONFIGURATION QUEUE
  // One entry a slot from its configuration beat until its report is sent,
  // because the readout of a slot can lag the lanes by two slots.
  logic [7:0]  entry_slot [3];
  logic [8:0]  entry_prbs [3];
  logic [1:0]  entry_code [3];
  logic [15:0] entry_noise [3];
  logic [63:0] entry_weight [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;

  assign cfg_full = queue_count == 2'd3;

  always_ff @(posedge clk) begin
    if (cfg_push) begin
      entry_slot[queue_write] <= cfg_word[19:12];
      entry_prbs[queue_write] <= cfg_prbs;
      entry_code[queue_write] <= cfg_word[10:9];
      entry_noise[queue_write] <= cfg_word[91:76];
      entry_weight[queue_write] <= cfg_word[155:92];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (cfg_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, cfg_push} - {1'b0, queue_pop};
    end
  end

  logic [7:0]  head_slot;
  logic [8:0]  head_prbs;
  logic [1:0]  head_code;
  logic [15:0] head_noise;
  logic [63:0] head_weight;

  // The read index never reaches 3; that case only keeps the mux defined.
  always_comb begin
    case (queue_read)
      2'd1: begin
        head_slot = entry_slot[1];
        head_prbs = entry_prbs[1];
        head_code = entry_code[1];
        head_noise = entry_noise[1];
        head_weight = entry_weight[1];
      end
      2'd2: begin
        head_slot = entry_slot[2];
        head_prbs = entry_prbs[2];
        head_code = entry_code[2];
        head_noise = entry_noise[2];
        head_weight = entry_weight[2];
      end
      default: begin
        head_slot = entry_slot[0];
        head_prbs = entry_prbs[0];
        head_code = entry_code[0];
        head_noise = entry_noise[0];
        head_weight = entry_weight[0];
      end
    endcase
  end

  // SLOT IN HAND
  // The head entry is copied while the readout is idle, so that the readout
  // and the header start from flops.
  logic [7:0]  slot;
  logic [8:0]  prbs;
  logic [1:0]  code;
  logic [63:0] weight_shift;
  logic [6:0]  subbands;
  logic [5:0]  subband_last;     // subband size minus one

  assign subband_last = (6'd4 << code) - 6'd1;

  always_ff @(posedge clk) begin
    if (in_idle) begin
      slot <= head_slot;
      prbs <= head_prbs;
      code <= head_code;
    end
    if (state == PREPARE) begin
      subbands <= 7'(({1'b0, prbs} + {4'b0, subband_last}) >> (2 + code));
    end
  end

  // READOUT STATE
  logic [6:0]  prepare_step;
  logic [15:0] noise;
  logic [20:0] noise_21;
  logic [28:0] multiplicand;       // noise * 21 shifted to the weight bit of the addend
  logic [28:0] product;
  logic [28:0] weight_noise [8];   // weight[h] * noise * 21
  logic [2:0]  lane;
  logic [8:0]  prb;
  logic [1:0]  beat_in_prb;
  logic [5:0]  prb_in_subband;
  logic [6:0]  subband;
  logic [19:0] sum_low [8];
  logic [19:0] sum_high [8];
  logic        sum_carry [8];    // carry out of sum_low, not yet in sum_high
  logic [39:0] held_sum [8];
  logic [206:0] picks;
  logic        pick_beat;

  logic        search_pending;
  logic [5:0]  pending_prbs;
  logic [6:0]  pending_subband;
  logic        argmin_run;
  logic [2:0]  argmin_index;
  logic [5:0]  argmin_prbs;
  logic [6:0]  argmin_subband;
  logic        select_valid;
  logic [2:0]  select_h;
  logic [28:0] select_weight;
  logic [39:0] select_sum;
  logic        partial_valid;
  logic [2:0]  partial_h;
  logic [34:0] partial_rows [2];  // weight_noise * n in carry-save form
  logic [39:0] partial_sum;
  logic        penalty_valid;
  logic [2:0]  penalty_h;
  logic [33:0] penalty;
  logic [39:0] penalty_sum;
  logic        score_valid;
  logic [2:0]  score_h;
  logic [40:0] score;
  logic [40:0] best_score;
  logic [2:0]  best_h;
  logic        better;
  logic        argmin_write;
  logic [2:0]  argmin_pick;
  logic        argmin_idle;
  logic        pick_write;
  logic [2:0]  pick;

  logic        beat_taken;
  logic        prb_done;
  logic        subband_done;
  logic        slot_done;
  logic        argmin_start;

  // The PRB under way is compared with the subband, lane and slot ends a
  // cycle ahead. A PRB takes four beats, so the flags are ready in time.
  logic first_in_subband;
  logic last_in_subband;
  logic last_in_lane;
  logic last_in_slot;

  always_ff @(posedge clk) begin
    if (in_idle) begin
      first_in_subband <= 1'b1;
    end else if (prb_done) begin
      first_in_subband <= subband_done;
    end
  end

  always_ff @(posedge clk) begin
    last_in_slot <= prb + 9'd1 == prbs;
    last_in_subband <= prb_in_subband == subband_last || prb + 9'd1 == prbs;
    last_in_lane <= prb + 9'd1 == 9'd36 * ({6'd0, lane} + 9'd1);
  end

  // METRIC INPUT REGISTER
  logic        metric_in_valid;
  logic [63:0] metric_in_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      metric_in_valid <= 1'b0;
    end else begin
      metric_in_valid <= metric_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      metric_in_data <= metric_data;
    end
  end

  assign beat_taken = state == RECEIVE && metric_in_valid;
  assign prb_done = beat_taken && beat_in_prb == 2'd3;
  assign subband_done = prb_done && last_in_subband;
  assign slot_done = prb_done && last_in_slot;

  // The sums turn as a ring of four pairs, so that the pair of the beat in
  // hand is always at the front and no adder needs a select. After the
  // fourth beat of a PRB the ring is back in hypothesis order. Each sum is
  // kept in two 20-bit halves, and the carry out of the low half enters the
  // high half when the pair next comes to the front, so that no adder in the
  // loop is wider than 20 bits.
  logic [20:0] front_low [2];
  logic [19:0] front_high [2];
  logic        front_carry [2];

  assign front_carry[0] = !first_in_subband && sum_carry[0];
  assign front_carry[1] = !first_in_subband && sum_carry[1];
  assign front_low[0] = {1'b0, first_in_subband ? 20'd0 : sum_low[0]}
                      + {1'b0, metric_in_data[19:0]};
  assign front_low[1] = {1'b0, first_in_subband ? 20'd0 : sum_low[1]}
                      + {1'b0, metric_in_data[51:32]};
  assign front_high[0] = (first_in_subband ? 20'd0 : sum_high[0]) + {8'd0, metric_in_data[31:20]}
                       + {19'd0, front_carry[0]};
  assign front_high[1] = (first_in_subband ? 20'd0 : sum_high[1]) + {8'd0, metric_in_data[63:52]}
                       + {19'd0, front_carry[1]};

  always_comb begin
    metric_req = '0;
    if (state == REQUEST) begin
      metric_req[lane] = 1'b1;
    end
  end

  // STATE FLAGS
  // IDLE, HEADER and PICKS each drive some 200 loads, so they are kept in
  // flops of their own, set from the transitions into and out of each state.
  assign picks_end = beat_ready && (pick_beat || subbands <= 7'd64);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_idle <= 1'b1;
      in_header <= 1'b0;
      in_picks <= 1'b0;
    end else begin
      in_idle <= (in_idle && queue_count == 2'd0) || (in_header && beat_ready && subbands == 7'd0)
               || (in_picks && picks_end);
      in_header <= (state == DRAIN && argmin_idle && !search_pending) || (in_header && !beat_ready);
      in_picks <= (in_header && beat_ready && subbands != 7'd0) || (in_picks && !picks_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (in_idle == (state == IDLE) && in_header == (state == HEADER)
              && in_picks == (state == PICKS));
    end
  end

  // A readout goes on through a memory BIST. The lanes keep their copies and
  // requests in order, and the header reports the lost content.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      prepare_step <= '0;
      lane <= '0;
      prb <= '0;
      beat_in_prb <= '0;
      prb_in_subband <= '0;
      subband <= '0;
      pick_beat <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          prepare_step <= '0;
          lane <= '0;
          prb <= '0;
          beat_in_prb <= '0;
          prb_in_subband <= '0;
          subband <= '0;
          pick_beat <= 1'b0;
          if (queue_count != 2'd0) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          prepare_step <= prepare_step + 7'd1;
          if (prepare_step == 7'd66) begin
            state <= (prbs == 9'd0) ? DRAIN : REQUEST;
          end
        end

        REQUEST: begin
          state <= RECEIVE;
        end

        RECEIVE: begin
          if (beat_taken) begin
            beat_in_prb <= beat_in_prb + 2'd1;
            if (prb_done) begin
              prb <= prb + 9'd1;
              if (subband_done) begin
                prb_in_subband <= '0;
                subband <= subband + 7'd1;
              end else begin
                prb_in_subband <= prb_in_subband + 6'd1;
              end
              if (slot_done) begin
                state <= DRAIN;
              end else if (last_in_lane) begin
                lane <= lane + 3'd1;
                state <= REQUEST;
              end
            end
          end
        end

        DRAIN: begin
          if (argmin_idle && !search_pending) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (beat_ready) begin
            if (subbands == 7'd0) begin
              state <= IDLE;
            end else begin
              state <= PICKS;
            end
          end
        end

        PICKS: begin
          if (beat_ready) begin
            pick_beat <= 1'b1;
            if (pick_beat || subbands <= 7'd64) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

    end
  end

  // WEIGHT PRODUCTS
  // The penalty factor 168 is 21 times 8. weight[h] * noise * 21 is built by
  // shift and add, one weight bit a cycle, and the factor 8 is applied in the
  // search. Step 0 forms noise * 21, step 1 the first addend, and steps 2 to
  // 65 add while the next addend is prepared, so that the adder starts from
  // flops. A product is stored the step after it is complete. The readout
  // waits for these 67 cycles before its first request.
  logic [28:0] addend;
  logic [28:0] next_multiplicand;

  // The step is decoded a cycle ahead into flops, because each decoded step
  // drives the enables of some 30 flops. The step flags are set only in
  // PREPARE.
  logic        prepare_ahead;
  logic [6:0]  step_ahead;
  logic [5:0]  bit_ahead;
  logic        step_noise;          // step 0
  logic        step_first;          // step 1
  logic        step_add;            // steps 2 to 65
  logic        bit_first;           // weight bit 0 of a hypothesis, the product restarts
  logic        bit_last;            // weight bit 7, the multiplicand restarts
  logic [7:0]  store_select;        // the product of this hypothesis is complete

  assign prepare_ahead = (state == IDLE) ? queue_count != 2'd0
                                          : state == PREPARE && prepare_step != 7'd66;
  assign step_ahead = (state == PREPARE) ? prepare_step + 7'd1 : 7'd0;
  assign bit_ahead = 6'(step_ahead - 7'd2);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_noise <= 1'b0;
      step_first <= 1'b0;
      step_add <= 1'b0;
      store_select <= '0;
    end else begin
      step_noise <= prepare_ahead && step_ahead == 7'd0;
      step_first <= prepare_ahead && step_ahead == 7'd1;
      step_add <= prepare_ahead && step_ahead >= 7'd2 && step_ahead != 7'd66;
      for (int h = 0; h < 8; h++) begin
        store_select[h] <= prepare_ahead && step_ahead >= 7'd10 && bit_ahead[2:0] == 3'd0
                           && bit_ahead[5:3] == 3'(h + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    bit_first <= bit_ahead[2:0] == 3'd0;
    bit_last <= bit_ahead[2:0] == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (in_idle) begin
      weight_shift <= head_weight;
      noise <= head_noise;
    end else if (step_first || step_add) begin
      weight_shift <= weight_shift >> 1;
    end
  end

  assign next_multiplicand = (step_first || bit_last) ? {8'd0, noise_21}
                                                       : {multiplicand[27:0], 1'b0};

  always_ff @(posedge clk) begin
    if (step_noise) begin
      noise_21 <= {1'b0, noise, 4'd0} + {3'd0, noise, 2'd0} + {5'd0, noise};
    end
    if (step_first || step_add) begin
      multiplicand <= next_multiplicand;
      addend <= weight_shift[0] ? next_multiplicand : 29'd0;
    end
    if (step_add) begin
      product <= (bit_first ? 29'd0 : product) + addend;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      if (store_select[h]) begin
        weight_noise[h] <= product;
      end
    end
  end

  // SUBBAND SUMS
  always_ff @(posedge clk) begin
    if (beat_taken) begin
      for (int h = 0; h < 6; h++) begin
        sum_low[h] <= sum_low[h + 2];
        sum_high[h] <= sum_high[h + 2];
        sum_carry[h] <= sum_carry[h + 2];
      end
      for (int j = 0; j < 2; j++) begin
        sum_low[6 + j] <= front_low[j][19:0];
        sum_high[6 + j] <= front_high[j];
        sum_carry[6 + j] <= front_low[j][20];
      end
    end
  end

  // A search starts at the earliest the cycle after the subband's last beat,
  // when the ring is back in hypothesis order, so that the copy does not wait
  // for the adders. A full subband lasts at least 16 beats, and a search
  // takes 14 cycles from its start to the write of its pick. Only the slot's
  // last subband can end while the search before it still runs, and then it
  // waits; no beat follows it to disturb the ring.

  assign argmin_start = search_pending && argmin_idle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      search_pending <= 1'b0;
    end else if (subband_done) begin
      search_pending <= 1'b1;
    end else if (argmin_start) begin
      search_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (subband_done) begin
      pending_prbs <= prb_in_subband + 6'd1;
      pending_subband <= subband;
    end
    if (argmin_start) begin
      argmin_prbs <= pending_prbs;
      argmin_subband <= pending_subband;
      for (int h = 0; h < 8; h++) begin
        held_sum[h] <= {sum_high[h] + {19'd0, sum_carry[h]}, sum_low[h]};
      end
    end
  end

  // LEAST SCORE
  // Six stages, one hypothesis a cycle: select, product in carry-save form,
  // penalty, score, compare and pick write. The penalty
  // (weight_noise * 8 * n) >> 4 is (weight_noise * n) >> 1. The product of the
  // 29-bit weight and the 6-bit PRB count is reduced from six rows to two by
  // three levels of full adders, and the carry is resolved in the penalty
  // stage. The stage registers load in every cycle, so that the valid bits
  // drive no enables, and they hold still while the search is idle because
  // the index then stays at 0.
  logic [34:0] rows [6];
  logic [34:0] level1 [4];
  logic [34:0] level2 [3];
  logic [34:0] level3 [2];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rows[i] = argmin_prbs[i] ? {6'd0, select_weight} << i : 35'd0;
    end
    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    level2[2] = level1[3];
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
  end

  assign better = score_h == 3'd0 || score < best_score;
  assign argmin_write = score_valid && score_h == 3'd7;
  assign argmin_pick = better ? score_h : best_h;
  assign argmin_idle = !argmin_run && !select_valid && !partial_valid && !penalty_valid
                     && !score_valid && !pick_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      argmin_run <= 1'b0;
      argmin_index <= '0;
      select_valid <= 1'b0;
      partial_valid <= 1'b0;
      penalty_valid <= 1'b0;
      score_valid <= 1'b0;
      pick_write <= 1'b0;
    end else begin
      if (argmin_start) begin
        argmin_run <= 1'b1;
        argmin_index <= '0;
      end else if (argmin_run) begin
        argmin_index <= argmin_index + 3'd1;
        if (argmin_index == 3'd7) begin
          argmin_run <= 1'b0;
        end
      end
      select_valid <= argmin_run;
      partial_valid <= select_valid;
      penalty_valid <= partial_valid;
      score_valid <= penalty_valid;
      pick_write <= argmin_write;
    end
  end

  always_ff @(posedge clk) begin
    select_h <= argmin_index;
    select_weight <= weight_noise[argmin_index];
    select_sum <= held_sum[argmin_index];

    partial_h <= select_h;
    partial_rows <= level3;
    partial_sum <= select_sum;

    penalty_h <= partial_h;
    penalty <= 34'((partial_rows[0] + partial_rows[1]) >> 1);
    penalty_sum <= partial_sum;

    score_h <= penalty_h;
    score <= {1'b0, penalty_sum} + {7'd0, penalty};
  end

  always_ff @(posedge clk) begin
    if (score_valid && better) begin
      best_score <= score;
      best_h <= score_h;
    end
    if (argmin_write) begin
      pick <= argmin_pick;
    end
  end

  // PICKS
  // Each subband has its own register with a fixed place in the pick beats,
  // written when the flop-held subband index matches. A part-select with a
  // variable base on the left of a nonblocking assignment is avoided, because
  // one of the RTL readers writes only its offset 0.
  for (genvar i = 0; i < 69; i++) begin : g_pick
    logic [2:0] entry;

    always_ff @(posedge clk) begin
      if (core_reset || in_idle) begin
        entry <= '0;
      end else if (pick_write && argmin_subband == 7'(i)) begin
        entry <= pick;
      end
    end

    assign picks[3 * i +: 3] = entry;
  end

  // EVENT COUNTERS
  // Events come from the decision logic of the distributor and the scatter,
  // so they are registered before they are counted. Events are counted from
  // one header to the next. An event in the cycle before a header leaves, or
  // in that cycle, belongs to the next header.
  logic        short_slot_event_q;
  logic        data_dropped_event_q;
  logic        before_cfg_event_q;
  logic        void_event_q;
  logic        soft_short_event_q;
  logic        soft_beat_dropped_event_q;
  logic        soft_slot_dropped_event_q;
  logic        state_lost_event_q;
  logic        header_sent;
  logic        short_slot_seen;
  logic        void_seen;
  logic        state_lost;
  logic        soft_short;
  logic [15:0] data_dropped;
  logic [15:0] before_cfg;
  logic [15:0] soft_beats_dropped;
  logic [7:0]  soft_slots_dropped;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      short_slot_event_q <= 1'b0;
      data_dropped_event_q <= 1'b0;
      before_cfg_event_q <= 1'b0;
      void_event_q <= 1'b0;
      soft_short_event_q <= 1'b0;
      soft_beat_dropped_event_q <= 1'b0;
      soft_slot_dropped_event_q <= 1'b0;
      state_lost_event_q <= 1'b0;
    end else begin
      short_slot_event_q <= short_slot_event;
      data_dropped_event_q <= data_dropped_event;
      before_cfg_event_q <= before_cfg_event;
      void_event_q <= void_event;
      soft_short_event_q <= soft_short_event;
      soft_beat_dropped_event_q <= soft_beat_dropped_event;
      soft_slot_dropped_event_q <= soft_slot_dropped_event;
      state_lost_event_q <= state_lost_event;
    end
  end

  assign header_sent = in_header && beat_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      short_slot_seen <= 1'b0;
      void_seen <= 1'b0;
      state_lost <= 1'b0;
      soft_short <= 1'b0;
      data_dropped <= '0;
      before_cfg <= '0;
      soft_beats_dropped <= '0;
      soft_slots_dropped <= '0;
    end else if (header_sent) begin
      short_slot_seen <= short_slot_event_q;
      void_seen <= void_event_q;
      state_lost <= state_lost_event_q;
      soft_short <= soft_short_event_q;
      data_dropped <= {15'd0, data_dropped_event_q};
      before_cfg <= {15'd0, before_cfg_event_q};
      soft_beats_dropped <= {15'd0, soft_beat_dropped_event_q};
      soft_slots_dropped <= {7'd0, soft_slot_dropped_event_q};
    end else begin
      short_slot_seen <= short_slot_seen | short_slot_event_q;
      void_seen <= void_seen | void_event_q;
      state_lost <= state_lost | state_lost_event_q;
      soft_short <= soft_short | soft_short_event_q;
      if (data_dropped_event_q && data_dropped != 16'hffff) begin
        data_dropped <= data_dropped + 16'd1;
      end
      if (before_cfg_event_q && before_cfg != 16'hffff) begin
        before_cfg <= before_cfg + 16'd1;
      end
      if (soft_beat_dropped_event_q && soft_beats_dropped != 16'hffff) begin
        soft_beats_dropped <= soft_beats_dropped + 16'd1;
      end
      if (soft_slot_dropped_event_q && soft_slots_dropped != 8'hff) begin
        soft_slots_dropped <= soft_slots_dropped + 8'd1;
      end
    end
  end

  // REPORT BEATS
  always_comb begin
    beat_valid = 1'b0;
    beat_data = '0;
    queue_pop = 1'b0;
    if (in_header) begin
      beat_valid = 1'b1;
      beat_data[7:0] = slot;
      beat_data[16:8] = prbs;
      beat_data[18:17] = code;
      beat_data[25:19] = subbands;
      beat_data[26] = short_slot_seen;
      beat_data[27] = void_seen;
      beat_data[28] = state_lost;
      beat_data[29] = soft_short;
      beat_data[45:30] = data_dropped;
      beat_data[61:46] = before_cfg;
      beat_data[77:62] = soft_beats_dropped;
      beat_data[85:78] = soft_slots_dropped;
      queue_pop = beat_ready && subbands == 7'd0;
    end else if (in_picks) begin
      beat_valid = 1'b1;
      if (pick_beat) begin
        beat_data[14:0] = picks[206:192];
      end else begin
        beat_data = picks[191:0];
      end
      queue_pop = beat_ready && (pick_beat || subbands <= 7'd64);
    end
  end

  // The gate enables take this from a flop, since the selection can be placed
  // far from the head. The cycle of delay is harmless, because a request to
  // the lanes always follows at least a cycle of PREPARE or RECEIVE.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= 1'b0;
    end else begin
      pending <= (queue_count != 2'd0) | !in_idle;
    end
  end

endmodule
