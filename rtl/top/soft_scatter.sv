// Pairs soft slots with tone slots and scatters soft words to the lanes' soft stores.
module soft_scatter (
  input  logic         clk,                 // root clock
  input  logic         core_reset,

  // SOFT BEATS FROM THE FIFO
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_slot,
  input  logic [127:0] in_data,
  output logic         in_take,
  input  logic         flush,

  // TONE SLOTS FROM THE DISTRIBUTOR
  input  logic         slot_push,
  input  logic [7:0]   slot_number,
  input  logic [8:0]   slot_prbs,
  output logic         slot_queue_full,

  // LANES, THROUGH SPINE STAGE 0
  output logic [7:0]   lane_wr_valid,
  output logic [10:0]  lane_wr_addr,
  output logic [127:0] lane_wr_data,
  output logic         lane_wr_present,
  input  logic [7:0]   lane_wr_credit,
  output logic [7:0]   lane_filled,
  output logic [7:0]   lane_voided,
  input  logic [7:0]   lane_freed,

  // EVENTS FOR THE REPORT
  output logic         void_event,
  output logic         soft_short_event,
  output logic         beat_dropped_event,
  output logic         slot_dropped_event,
  output logic         pending
);

  // TONE SLOT QUEUE
  logic [7:0] queue_slot [4];
  logic [8:0] queue_prbs [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic       head_present;
  logic [7:0] head_slot;
  logic [8:0] head_prbs;

  assign head_present = queue_count != 3'd0;
  assign head_slot = queue_slot[queue_read];
  assign head_prbs = queue_prbs[queue_read];
  assign slot_queue_full = queue_count == 3'd4;

  always_ff @(posedge clk) begin
    if (slot_push) begin
      queue_slot[queue_write] <= slot_number;
      queue_prbs[queue_write] <= slot_prbs;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (slot_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b0, slot_push} - {2'b0, queue_pop};
    end
  end

  // LANE BOOKKEEPING
  // outstanding counts symbols started minus symbols freed, per lane. A lane
  // holds one slot of 14 symbols, so symbol s of a slot may start only when
  // every lane has freed symbol s of the slot before.
  // can_start and credit_ok are registered from the counts of the cycle
  // before. One start and one write a lane at most can have happened since,
  // so the bounds are one short: 12 outstanding symbols and 2 credits.
  logic [2:0] credit [8];
  logic [7:0] credit_ok;
  logic [4:0] outstanding [8];
  logic       can_start;
  logic       credits_full;
  logic       symbol_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      can_start <= 1'b0;
      credits_full <= 1'b0;
      credit_ok <= '0;
    end else begin
      can_start <= 1'b1;
      credits_full <= 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (outstanding[k] > 5'd12) begin
          can_start <= 1'b0;
        end
        if (credit[k] != 3'd4 || lane_wr_valid[k]) begin
          credits_full <= 1'b0;
        end
        credit_ok[k] <= credit[k] >= 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (core_reset) begin
        credit[k] <= 3'd4;
        outstanding[k] <= '0;
      end else begin
        credit[k] <= credit[k] + {2'b0, lane_wr_credit[k]} - {2'b0, lane_wr_valid[k]};
        outstanding[k] <= outstanding[k] + {4'b0, symbol_start} - {4'b0, lane_freed[k]};
      end
    end
  end

  // PAIRING AND SYMBOL STATE
  // A symbol is started in a cycle of its own, before its first beat is
  // taken, which keeps the start rule off the path of the beat decision.
  typedef enum logic [2:0] {SEEK, ACTIVE, FILL, VOID, DROP, EMPTY} scatter_state_t;

  scatter_state_t state;
  logic [3:0]     symbols_done;
  logic           symbol_started;
  logic           slot_begun;
  logic           flush_seen;
  logic [9:0]     beat;
  logic [9:0]     beats_needed;
  logic [6:0]     word;
  logic [2:0]     word_lane;
  logic [8:0]     base_quad;       // a quarter of the symbol's first address
  logic [3:0]     drop_lasts;

  logic [7:0]     slot_distance;
  logic           in_range;
  logic           beat_ok;
  logic           symbol_pulse;

  assign slot_distance = in_slot - head_slot;
  assign in_range = beat < beats_needed;
  assign beat_ok = !in_range || credit_ok[word_lane];
  assign symbol_pulse = credits_full && (symbol_started || can_start);

  always_comb begin
    in_take = 1'b0;
    queue_pop = 1'b0;
    symbol_start = 1'b0;
    lane_wr_valid = '0;
    lane_filled = '0;
    lane_voided = '0;
    void_event = 1'b0;
    soft_short_event = 1'b0;
    beat_dropped_event = 1'b0;
    slot_dropped_event = 1'b0;

    case (state)
      SEEK: begin
        if (!(head_present && head_prbs == 9'd0) && in_valid) begin
          if (!in_first) begin
            in_take = 1'b1;
            beat_dropped_event = 1'b1;
          end else if (head_present && slot_distance[7]) begin
            in_take = 1'b1;
            slot_dropped_event = 1'b1;
          end
        end
      end

      ACTIVE: begin
        if (!flush_seen && in_valid && !(in_first && slot_begun) && !symbol_started) begin
          symbol_start = can_start;
        end else if (!flush_seen && in_valid && !(in_first && slot_begun) && beat_ok) begin
          in_take = 1'b1;
          if (in_range) begin
            lane_wr_valid[word_lane] = 1'b1;
          end else begin
            beat_dropped_event = 1'b1;
          end
          soft_short_event = in_last && (beat + 10'd1 < beats_needed);
        end
      end

      FILL: begin
        if (credits_full) begin
          lane_filled = 8'hff;
          queue_pop = symbols_done == 4'd13;
        end
      end

      VOID: begin
        if (symbol_pulse) begin
          lane_voided = 8'hff;
          void_event = 1'b1;
          symbol_start = !symbol_started;
          queue_pop = symbols_done == 4'd13;
        end
      end

      DROP: begin
        if (!flush_seen && in_valid && !in_first) begin
          in_take = 1'b1;
        end
      end

      EMPTY: begin
        if (can_start) begin
          lane_filled = 8'hff;
          symbol_start = 1'b1;
          queue_pop = symbols_done == 4'd13;
        end
      end

      default: begin
      end
    endcase
  end

  assign lane_wr_addr = {base_quad, 2'b00} + {4'b0, word};
  assign lane_wr_data = in_data;
  assign lane_wr_present = in_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= SEEK;
      symbols_done <= '0;
      symbol_started <= 1'b0;
      slot_begun <= 1'b0;
      flush_seen <= 1'b0;
      beat <= '0;
      beats_needed <= '0;
      word <= '0;
      word_lane <= '0;
      base_quad <= '0;
      drop_lasts <= '0;
    end else begin
      if (flush && (state == ACTIVE || state == FILL || state == DROP)) begin
        flush_seen <= 1'b1;
      end

      case (state)
        SEEK: begin
          flush_seen <= 1'b0;
          symbols_done <= '0;
          symbol_started <= 1'b0;
          slot_begun <= 1'b0;
          beat <= '0;
          word <= '0;
          word_lane <= '0;
          base_quad <= '0;
          beats_needed <= {head_prbs, 1'b0} + {1'b0, head_prbs};
          if (head_present && head_prbs == 9'd0) begin
            state <= EMPTY;
          end else if (in_valid && in_first && head_present) begin
            if (slot_distance == 8'd0) begin
              state <= ACTIVE;
            end else if (slot_distance[7]) begin
              state <= DROP;
              drop_lasts <= {3'b0, in_last};
            end else begin
              state <= VOID;
            end
          end
        end

        ACTIVE: begin
          if (flush_seen || (in_valid && in_first && slot_begun)) begin
            state <= VOID;
            flush_seen <= 1'b0;
          end else if (symbol_start) begin
            symbol_started <= 1'b1;
          end else if (in_take) begin
            slot_begun <= 1'b1;
            if (beat != 10'h3ff) begin
              beat <= beat + 10'd1;
            end
            if (in_range) begin
              if (word == 7'd107) begin
                word <= '0;
                word_lane <= word_lane + 3'd1;
              end else begin
                word <= word + 7'd1;
              end
            end
            if (in_last) begin
              state <= FILL;
            end
          end
        end

        FILL: begin
          if (credits_full) begin
            symbols_done <= symbols_done + 4'd1;
            symbol_started <= 1'b0;
            beat <= '0;
            word <= '0;
            word_lane <= '0;
            base_quad <= base_quad + 9'd27;
            if (symbols_done == 4'd13) begin
              state <= SEEK;
            end else if (flush_seen) begin
              state <= VOID;
              flush_seen <= 1'b0;
            end else begin
              state <= ACTIVE;
            end
          end
        end

        VOID: begin
          if (symbol_pulse) begin
            symbols_done <= symbols_done + 4'd1;
            symbol_started <= 1'b0;
            if (symbols_done == 4'd13) begin
              state <= SEEK;
            end
          end
        end

        DROP: begin
          if (flush_seen || (in_valid && in_first)) begin
            state <= SEEK;
          end else if (in_take && in_last) begin
            drop_lasts <= drop_lasts + 4'd1;
            if (drop_lasts == 4'd13) begin
              state <= SEEK;
            end
          end
        end

        EMPTY: begin
          if (can_start) begin
            symbols_done <= symbols_done + 4'd1;
            if (symbols_done == 4'd13) begin
              state <= SEEK;
            end
          end
        end

        default: begin
          state <= SEEK;
        end
      endcase
    end
  end

  assign pending = (state != SEEK) | head_present | !credits_full;

endmodule
