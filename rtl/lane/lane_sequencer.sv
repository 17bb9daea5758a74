// Tone sequencing of one lane: symbol handshake, cancel launch, hypothesis issue and slot ends.
module lane_sequencer #(
  parameter int II = 6
) (
  input  logic         clk,
  input  logic         rst,

  // TONE FIFO
  input  logic         head_valid,
  input  logic         head_cfg,
  input  logic         head_restart,
  input  logic [5:0]   head_prb,
  input  logic [1:0]   head_tone_in_word,
  input  logic [10:0]  head_soft_addr,
  input  logic         head_symbol_last,
  input  logic         head_slot_last,
  input  logic [5:0]   next_prb_count,
  output logic         pop,

  // SYMBOL HANDSHAKE
  input  logic         symbol_filled,
  input  logic         symbol_voided,
  input  logic         write_arrived,
  input  logic         write_drained,
  input  logic         bist_end,
  output logic         symbol_freed,

  // SOFT READ AND CANCEL
  output logic         soft_read,
  output logic [10:0]  soft_addr,
  input  logic         soft_word_valid,
  output logic         cancel_start,
  output logic         cancel_void,
  input  logic         cancel_done,
  input  logic [127:0] cancel_r,

  // STATE STORE
  output logic         slot_start,
  output logic         fresh_set,
  output logic         slot_end,
  input  logic         end_done,
  output logic         want_valid,
  output logic [5:0]   want_prb,
  input  logic         go,
  input  logic         go_bank,
  input  logic [1:0]   bank_pending,

  // ISSUE
  output logic         issue_load,
  output logic         issue_bank,
  output logic [2:0]   issue_hyp,
  output logic         issue_bank_next,
  output logic [2:0]   issue_hyp_next,
  output logic         rls_valid,
  output logic [2:0]   rls_hyp,
  output logic         rls_void,
  output logic [127:0] rls_r,
  input  logic         issue_slot,

  output logic         busy
);

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_RUN,
    SLOT_ENDING,
    SLOT_WAIT
  } slot_state_t;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_SOFT,
    FRONT_CANCEL
  } front_state_t;

  slot_state_t  slot_state;
  front_state_t front;

  // SYMBOL QUEUE
  // One entry for every symbol filled or voided and not yet freed, in symbol
  // order. lag counts ended slots whose symbols are still to be freed.
  logic [15:0] queue_void;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [11:0] lag;
  logic [3:0]  free_symbol;
  logic        symbol_ready;
  logic        symbol_ready_held;
  logic        head_void;
  logic        symbol_done;
  logic        auto_free;
  logic        free;
  logic        slot_closed;   // a short or empty slot whose symbols are freed on arrival
  logic        free_wrap;
  logic        symbol_event;

  assign symbol_event = symbol_filled | symbol_voided;
  assign auto_free = (lag != 12'd0) && (queue_count != 5'd0);
  assign free = symbol_done | auto_free;
  assign free_wrap = free && (free_symbol == 4'd13);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      lag <= '0;
      free_symbol <= '0;
      symbol_freed <= 1'b0;
    end else begin
      if (symbol_event) begin
        queue_write <= queue_write + 4'd1;
      end
      if (free) begin
        queue_read <= queue_read + 4'd1;
        free_symbol <= free_wrap ? 4'd0 : free_symbol + 4'd1;
      end
      queue_count <= queue_count + {4'b0, symbol_event} - {4'b0, free};
      lag <= lag + {11'b0, slot_closed} - {11'b0, auto_free & free_wrap};
      symbol_freed <= free;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_end) begin
      queue_void <= '1;
    end else if (symbol_event) begin
      queue_void[queue_write] <= symbol_voided;
    end
  end

  // WRITE ORDER
  // A fill pulse can arrive while the words of its symbol still sit in the
  // write buffer. Each entry therefore records the write count at its arrival
  // and is settled once the buffer has drained that far.
  logic [3:0]  writes_arrived;
  logic [3:0]  writes_drained;
  logic [3:0]  queue_tag [16];
  logic [15:0] queue_settled;
  logic [3:0]  arrival_tag;

  assign arrival_tag = writes_arrived + {3'b0, write_arrived};

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_arrived <= '0;
      writes_drained <= '0;
    end else begin
      writes_arrived <= arrival_tag;
      writes_drained <= writes_drained + {3'b0, write_drained};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (symbol_event && queue_write == 4'(i)) begin
        queue_tag[i] <= arrival_tag;
        queue_settled[i] <= 1'b0;
      end else if (queue_tag[i] == writes_drained) begin
        queue_settled[i] <= 1'b1;
      end
    end
  end

  // The head symbol's flags are registered to keep the queue decode off the
  // soft read and the cancel start. They lag the queue by a cycle, and the
  // only change that can make them wrong is a free, so the cycle after a free
  // is blocked. A slot close also lags, but the slot is then not running.
  // A BIST end voids the head at once, a cycle ahead of the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_ready_held <= 1'b0;
    end else begin
      symbol_ready_held <= (queue_count != 5'd0) && (lag == 12'd0) && queue_settled[queue_read];
    end
    head_void <= queue_void[queue_read] | bist_end;
  end

  assign symbol_ready = symbol_ready_held && !symbol_freed;

  // SLOT CONTROL
  logic front_idle;
  logic apply;
  logic short_end;
  logic normal_end;
  logic issue_idle;
  logic r_next_valid;

  assign front_idle = (front == FRONT_IDLE);
  assign apply = front_idle && head_valid && head_cfg && slot_state == SLOT_IDLE;
  assign short_end = front_idle && head_valid && head_cfg && slot_state == SLOT_RUN;
  assign slot_closed = short_end | (apply && next_prb_count == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= SLOT_IDLE;
      slot_start <= 1'b0;
      fresh_set <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      slot_start <= apply && next_prb_count != 6'd0;
      fresh_set <= (apply && head_restart) || bist_end;
      slot_end <= 1'b0;
      case (slot_state)
        SLOT_IDLE: begin
          if (apply && next_prb_count != 6'd0) begin
            slot_state <= SLOT_RUN;
          end
        end
        SLOT_RUN: begin
          if (short_end || normal_end) begin
            slot_state <= SLOT_ENDING;
          end
        end
        SLOT_ENDING: begin
          if (front_idle && !r_next_valid && issue_idle) begin
            slot_end <= 1'b1;
            slot_state <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (end_done) begin
            slot_state <= SLOT_IDLE;
          end
        end
        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  // FRONT END
  // A data beat that reaches the head outside a slot cannot come from a
  // correct distributor. It is dropped so that the FIFO keeps moving.
  logic stray_beat;
  logic front_start;

  assign stray_beat = front_idle && head_valid && !head_cfg && slot_state != SLOT_RUN;
  assign front_start = front_idle && head_valid && !head_cfg && slot_state == SLOT_RUN &&
                       symbol_ready && !r_next_valid;
  assign soft_read = front_start && head_tone_in_word == 2'd0 && !head_void;
  assign soft_addr = head_soft_addr;
  assign cancel_start = (front_start && !soft_read) || (front == FRONT_SOFT && soft_word_valid);
  assign cancel_void = head_void;
  assign symbol_done = (front == FRONT_CANCEL) && cancel_done && head_symbol_last;
  assign normal_end = (front == FRONT_CANCEL) && cancel_done && head_slot_last;
  assign pop = apply || stray_beat || ((front == FRONT_CANCEL) && cancel_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= FRONT_IDLE;
    end else begin
      case (front)
        FRONT_IDLE: begin
          if (soft_read) begin
            front <= FRONT_SOFT;
          end else if (cancel_start) begin
            front <= FRONT_CANCEL;
          end
        end
        FRONT_SOFT: begin
          if (soft_word_valid) begin
            front <= FRONT_CANCEL;
          end
        end
        FRONT_CANCEL: begin
          if (cancel_done) begin
            front <= FRONT_IDLE;
          end
        end
        default: begin
          front <= FRONT_IDLE;
        end
      endcase
    end
  end

  // RESIDUAL HANDOVER
  // The cancel output register holds the next residual until its tone starts.
  // A BIST end voids a residual made before it, since the PRB state that the
  // residual would update is dropped.
  logic [5:0] r_next_prb;
  logic       r_next_void;
  logic       take;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_next_valid <= 1'b0;
    end else if (front == FRONT_CANCEL && cancel_done) begin
      r_next_valid <= 1'b1;
    end else if (take) begin
      r_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (front == FRONT_CANCEL && cancel_done) begin
      r_next_prb <= head_prb;
    end
    if ((front == FRONT_CANCEL && cancel_done) || bist_end) begin
      r_next_void <= head_void | bist_end;
    end
  end

  // HYPOTHESIS ISSUE
  // The RLS array takes an update only with its issue_slot pulse. grid
  // follows that pulse and is 0 in the cycle before it, where fire registers
  // rls_valid into the slot. The next tone is taken in the last cycle of the
  // current one, so in steady state each hypothesis comes round exactly
  // 8 x II cycles after its previous issue.
  localparam int PHASE_WIDTH = $clog2(II + 1);

  logic                   issue_active;
  logic                   issue_last;    // hypothesis 7 of the tone has fired
  logic [PHASE_WIDTH-1:0] grid;
  logic                   grid_locked;
  logic [2:0]             hyp;
  logic                   tone_last_cycle;
  logic                   fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid <= '0;
      grid_locked <= 1'b0;
    end else if (issue_slot) begin
      grid <= PHASE_WIDTH'(2 % II);
      grid_locked <= 1'b1;
    end else begin
      grid <= (grid == PHASE_WIDTH'(II - 1)) ? '0 : grid + 1'b1;
    end
  end

  assign tone_last_cycle = issue_active && issue_last && grid == PHASE_WIDTH'(II - 1);
  assign issue_idle = !issue_active;
  assign want_valid = r_next_valid && (issue_idle || tone_last_cycle);
  assign want_prb = r_next_prb;
  assign take = want_valid & go;
  assign fire = issue_active && !issue_last && grid_locked && grid == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_last <= 1'b0;
      hyp <= '0;
    end else if (take) begin
      issue_active <= 1'b1;
      issue_last <= 1'b0;
      hyp <= '0;
    end else begin
      if (fire) begin
        hyp <= hyp + 3'd1;
        if (hyp == 3'd7) begin
          issue_last <= 1'b1;
        end
      end
      if (tone_last_cycle) begin
        issue_active <= 1'b0;
      end
    end
  end

  logic issue_bank_held;

  always_ff @(posedge clk) begin
    if (take) begin
      issue_bank_held <= go_bank;
      rls_r <= cancel_r;
      rls_void <= r_next_void;
    end
  end

  assign issue_load = fire;
  assign issue_bank = issue_bank_held;
  assign issue_hyp = hyp;

  // The bank decodes its issue select a cycle ahead from these, because a
  // take can be followed by a fire in the very next cycle.
  assign issue_bank_next = take ? go_bank : issue_bank_held;

  always_comb begin
    if (rst || take) begin
      issue_hyp_next = '0;
    end else if (fire) begin
      issue_hyp_next = hyp + 3'd1;
    end else begin
      issue_hyp_next = hyp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rls_valid <= 1'b0;
      rls_hyp <= '0;
    end else begin
      rls_valid <= fire;
      if (fire) begin
        rls_hyp <= hyp;
      end
    end
  end

  // ACTIVITY
  assign busy = head_valid || !front_idle || r_next_valid || issue_active || rls_valid ||
                slot_state != SLOT_IDLE || queue_count != 5'd0 || symbol_freed ||
                bank_pending != 2'b00 || slot_start || fresh_set;

endmodule
