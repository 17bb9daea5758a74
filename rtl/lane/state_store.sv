// State SRAMs of one lane with the PRB swap engine, the end-of-slot sweep and the metric readout.
module state_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,   // BIST owns the SRAMs

  // SLOT CONTROL
  input  logic [5:0]   prb_count,
  input  logic         slot_start,
  input  logic         fresh_set,
  input  logic         slot_end,
  output logic         end_done,

  // BANK REQUESTS
  input  logic         want_valid,
  input  logic [5:0]   want_prb,
  output logic         go,
  output logic         go_bank,

  // STATE BANK
  input  logic [1:0]   bank_pending,
  output logic         fill_valid,
  output logic         fill_init,
  output logic         fill_bank,
  output logic [2:0]   fill_hyp,
  output logic [1:0]   fill_word,
  output logic [127:0] fill_data,
  input  logic         fill_grant,
  output logic         store_bank,
  output logic         store_j,
  output logic [1:0]   store_word,
  input  logic [127:0] store_data [4],

  // METRIC READOUT
  input  logic         metric_request,
  output logic         metric_valid,
  output logic [63:0]  metric_data,
  output logic         busy,

  // BIST
  input  logic         bist_sel,
  input  logic [3:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wd,
  output logic [127:0] bist_rd [4]
);

  typedef enum logic [2:0] {
    BANK_EMPTY,
    BANK_LOADING,
    BANK_READY,
    BANK_ACTIVE,
    BANK_RELEASED
  } bank_state_t;

  // The fresh bit of the next PRB and the sweep skip are registered. Every
  // step that changes their inputs is followed by a settle or check cycle.
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_SETTLE,
    ENGINE_STORE_SELECT,
    ENGINE_STORE_WRITE,
    ENGINE_INIT,
    ENGINE_LOAD_READ,
    ENGINE_LOAD_WAIT,
    ENGINE_LOAD_FILL,
    ENGINE_SWEEP_CHECK,
    ENGINE_SWEEP_READ,
    ENGINE_SWEEP_WAIT,
    ENGINE_SWEEP_WRITE,
    ENGINE_SWEEP_NEXT,
    ENGINE_SWEEP_BUFFER
  } engine_state_t;

  // SRAM PORT SIGNALS
  logic         engine_ce;
  logic         engine_we;
  logic [7:0]   engine_addr;
  logic [127:0] engine_wd [4];
  logic         granted;
  logic         readout_read;
  logic [7:0]   readout_addr;
  logic [127:0] sram_rd [4];

  assign granted = ~readout_read & ~hold;

  // FRESH BITS
  logic [35:0] fresh;
  logic        store_done;
  logic        store_kept;   // a write-back whose bank was not dropped
  logic [5:0]  store_prb;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 36; p++) begin
      if (rst || fresh_set) begin
        fresh[p] <= 1'b1;
      end else if (store_kept && store_prb == 6'(p)) begin
        fresh[p] <= 1'b0;
      end
    end
  end

  // A PRB number past 35 reads as fresh.
  function automatic logic fresh_bit(input logic [35:0] bits, input logic [5:0] prb);
    logic bit_value;

    bit_value = 1'b1;
    for (int p = 0; p < 36; p++) begin
      if (prb == 6'(p)) begin
        bit_value = bits[p];
      end
    end
    return bit_value;
  endfunction

  // SLOT PHASE
  logic running;
  logic slot_started;   // one cycle for the fresh bits of a restart to reach the prefetch
  logic ending;
  logic sweep_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      slot_started <= 1'b0;
      ending <= 1'b0;
      end_done <= 1'b0;
    end else begin
      end_done <= sweep_finished;
      slot_started <= slot_start;
      if (slot_started) begin
        running <= 1'b1;
      end else if (sweep_finished) begin
        running <= 1'b0;
      end
      if (slot_end) begin
        ending <= 1'b1;
      end else if (sweep_finished) begin
        ending <= 1'b0;
      end
    end
  end

  // BANK BOOKKEEPING
  bank_state_t bank_state [2];
  logic        active_bank;
  logic [5:0]  bank_prb [2];
  logic        ready_hit [2];
  logic        active_hit;
  logic        flip;
  logic        flip_bank;
  logic        load_start;
  logic        load_target;
  logic        load_finished;
  logic        finished_bank;
  logic        load_fresh;
  logic [5:0]  next_prefetch;
  logic [3:0]  prefetch_symbol;
  logic [1:0]  bank_dropped;   // held state older than the last fresh set
  logic        renew_hit [2];
  logic        discard [2];
  logic        renew_start;

  assign active_hit = bank_state[active_bank] == BANK_ACTIVE && bank_prb[active_bank] == want_prb;

  for (genvar b = 0; b < 2; b++) begin : g_hit
    assign ready_hit[b] = bank_state[b] == BANK_READY && bank_prb[b] == want_prb && !bank_dropped[b];
  end

  // A tone on the next PRB starts in the same cycle as the flip to its bank.
  assign flip = want_valid & ~active_hit & ~ending & (ready_hit[0] | ready_hit[1]);
  assign flip_bank = ready_hit[1];
  assign go = want_valid & active_hit & ~bank_dropped[active_bank] | flip;
  assign go_bank = active_hit ? active_bank : flip_bank;

  // DROPPED BANKS
  // Setting the fresh bits, at a BIST end, drops the state that the banks
  // hold or are loading. A dropped bank keeps its PRB and its place in the
  // prefetch order, takes the initial state when a tone wants its PRB, and is
  // released without a write-back, so an unused PRB stays fresh.
  for (genvar b = 0; b < 2; b++) begin : g_dropped
    assign renew_hit[b] = want_valid && bank_dropped[b] && !bank_pending[b] && bank_prb[b] == want_prb &&
                          (bank_state[b] == BANK_READY || bank_state[b] == BANK_ACTIVE);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_dropped[b] <= 1'b0;
      end else if (fresh_set && bank_state[b] != BANK_EMPTY) begin
        bank_dropped[b] <= 1'b1;
      end else if (bank_state[b] == BANK_EMPTY || (fill_grant && fill_init && fill_bank == 1'(b))) begin
        bank_dropped[b] <= 1'b0;
      end
    end
  end

  assign store_kept = store_done & ~bank_dropped[store_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state[0] <= BANK_EMPTY;
      bank_state[1] <= BANK_EMPTY;
      active_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flip && flip_bank == 1'(b)) begin
          bank_state[b] <= BANK_ACTIVE;
        end else if (flip && bank_state[b] == BANK_ACTIVE) begin
          bank_state[b] <= BANK_RELEASED;
        end else if (ending && bank_state[b] == BANK_ACTIVE) begin
          bank_state[b] <= BANK_RELEASED;
        end else if (ending && bank_state[b] == BANK_READY) begin
          bank_state[b] <= BANK_EMPTY;
        end else if (load_start && load_target == 1'(b)) begin
          bank_state[b] <= BANK_LOADING;
        end else if (load_finished && finished_bank == 1'(b) && bank_state[b] == BANK_LOADING) begin
          bank_state[b] <= BANK_READY;
        end else if ((store_done && store_bank == 1'(b)) || discard[b]) begin
          bank_state[b] <= BANK_EMPTY;
        end
      end
      if (flip) begin
        active_bank <= flip_bank;
      end
    end
  end

  // PREFETCH ORDER
  // A PRB that is still held in a bank is never loaded into the other one, so
  // its write-back always comes before its next read, and a lane with one PRB
  // keeps that PRB in its bank for the whole slot.
  logic load_bank_free [2];
  logic target_held;
  logic load_wanted;

  for (genvar b = 0; b < 2; b++) begin : g_free
    assign load_bank_free[b] = bank_state[b] == BANK_EMPTY;
  end

  always_ff @(posedge clk) begin
    target_held <= (bank_state[0] != BANK_EMPTY && bank_prb[0] == next_prefetch) ||
                   (bank_state[1] != BANK_EMPTY && bank_prb[1] == next_prefetch);
    load_fresh <= fresh_bit(fresh, next_prefetch);
  end

  assign load_wanted = running & ~ending & (prefetch_symbol != 4'd14) & ~target_held &
                       (load_bank_free[0] | load_bank_free[1]);
  assign load_target = ~load_bank_free[0];

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      next_prefetch <= '0;
      prefetch_symbol <= '0;
    end else if (load_start) begin
      if (next_prefetch == prb_count - 6'd1) begin
        next_prefetch <= '0;
        prefetch_symbol <= prefetch_symbol + 4'd1;
      end else begin
        next_prefetch <= next_prefetch + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (load_start && load_target == 1'(b)) begin
        bank_prb[b] <= next_prefetch;
      end
    end
  end

  // ENGINE
  engine_state_t engine;
  logic          engine_bank;
  logic [5:0]    engine_prb;
  logic [7:0]    engine_base;   // word 6p of the engine's PRB
  logic [2:0]    engine_step;   // word 3j + w of the hypothesis pair
  logic [2:0]    step_next;
  logic [1:0]    fill_pair;     // SRAM k whose word goes into the bank
  logic          step_j;        // step decode, registered beside the step
  logic [1:0]    step_word;
  logic          store_ready [2];
  logic          sweep_start;
  logic          buffer_pointer;
  logic [1:0]    buffer_full;
  logic [5:0]    buffer_prbs [2];
  logic [4:0]    sweep_pair;
  logic          sweep_half;
  logic          sweep_j;
  logic [5:0]    sweep_prb;
  logic          sweep_skip;    // fresh PRB or past the end
  logic          sweep_last;    // the pair is the last of the slot
  logic [127:0]  sweep_metrics [4];
  logic [127:0]  capture [4];

  for (genvar b = 0; b < 2; b++) begin : g_store_ready
    assign store_ready[b] = bank_state[b] == BANK_RELEASED && !bank_pending[b] && !bank_dropped[b];
    assign discard[b] = bank_state[b] == BANK_RELEASED && !bank_pending[b] && bank_dropped[b] &&
                        engine == ENGINE_IDLE;
  end

  // The fresh bit of the next prefetch is registered, so no load starts in
  // the two cycles after the fresh bits are set.
  logic fresh_settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_settle <= 1'b0;
    end else begin
      fresh_settle <= fresh_set;
    end
  end

  assign renew_start = engine == ENGINE_IDLE && (renew_hit[0] || renew_hit[1]);
  assign step_next = engine_step + 3'd1;
  assign sweep_prb = {sweep_pair, sweep_half};
  assign sweep_start = ending && engine == ENGINE_IDLE && !store_ready[0] && !store_ready[1] &&
                       bank_state[0] == BANK_EMPTY && bank_state[1] == BANK_EMPTY &&
                       !buffer_full[buffer_pointer];
  assign load_start = engine == ENGINE_IDLE && !store_ready[0] && !store_ready[1] && !renew_start &&
                      !fresh_set && !fresh_settle && load_wanted;

  assign store_bank = engine_bank;
  assign store_j = step_j;
  assign store_word = step_word;
  assign store_prb = engine_prb;
  assign store_done = (engine == ENGINE_STORE_WRITE) && granted && (engine_step == 3'd5);

  // BANK FILL
  // Words from the SRAMs go into the bank one at a time through its result
  // register, and wait while a result is being written.
  assign fill_valid = (engine == ENGINE_LOAD_FILL) || (engine == ENGINE_INIT);
  assign fill_init = (engine == ENGINE_INIT);
  assign fill_bank = engine_bank;
  assign fill_hyp = {fill_pair, step_j};
  assign fill_word = step_word;
  assign fill_data = capture[fill_pair];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_finished <= 1'b0;
    end else begin
      load_finished <= fill_grant && (fill_init || (fill_pair == 2'd3 && engine_step == 3'd5));
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      finished_bank <= engine_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= ENGINE_IDLE;
      engine_step <= '0;
      step_j <= 1'b0;
      step_word <= '0;
      fill_pair <= '0;
      sweep_pair <= '0;
      sweep_half <= 1'b0;
      sweep_j <= 1'b0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          engine_step <= '0;
          step_j <= 1'b0;
          step_word <= '0;
          fill_pair <= '0;
          sweep_pair <= '0;
          sweep_half <= 1'b0;
          sweep_j <= 1'b0;
          if (renew_start) begin
            engine <= ENGINE_INIT;
            engine_bank <= renew_hit[1];
          end else if (store_ready[0] || store_ready[1]) begin
            engine <= ENGINE_STORE_SELECT;
            engine_bank <= ~store_ready[0];
            engine_prb <= store_ready[0] ? bank_prb[0] : bank_prb[1];
            engine_base <= 8'(store_ready[0] ? bank_prb[0] : bank_prb[1]) * 8'd6;
          end else if (load_start) begin
            engine_bank <= load_target;
            engine_prb <= next_prefetch;
            engine_base <= 8'(next_prefetch) * 8'd6;
            engine <= load_fresh ? ENGINE_INIT : ENGINE_LOAD_READ;
          end else if (sweep_start) begin
            engine <= ENGINE_SWEEP_CHECK;
          end
        end

        ENGINE_SETTLE: begin
          engine <= ENGINE_IDLE;
        end

        ENGINE_STORE_SELECT: begin
          engine <= ENGINE_STORE_WRITE;
        end

        ENGINE_STORE_WRITE: begin
          if (granted) begin
            engine_step <= step_next;
            step_j <= (step_next >= 3'd3);
            step_word <= (step_next >= 3'd3) ? 2'(step_next - 3'd3) : step_next[1:0];
            engine <= (engine_step == 3'd5) ? ENGINE_SETTLE : ENGINE_STORE_SELECT;
          end
        end

        ENGINE_INIT: begin
          if (fill_grant) begin
            engine <= ENGINE_SETTLE;
          end
        end

        ENGINE_LOAD_READ: begin
          if (granted) begin
            engine <= ENGINE_LOAD_WAIT;
          end
        end

        ENGINE_LOAD_WAIT: begin
          engine <= ENGINE_LOAD_FILL;
        end

        ENGINE_LOAD_FILL: begin
          if (fill_grant) begin
            fill_pair <= fill_pair + 2'd1;
            if (fill_pair == 2'd3) begin
              engine_step <= step_next;
              step_j <= (step_next >= 3'd3);
              step_word <= (step_next >= 3'd3) ? 2'(step_next - 3'd3) : step_next[1:0];
              engine <= (engine_step == 3'd5) ? ENGINE_IDLE : ENGINE_LOAD_READ;
            end
          end
        end

        ENGINE_SWEEP_CHECK: begin
          engine_base <= 8'(sweep_prb) * 8'd6;
          sweep_last <= {sweep_pair + 5'd1, 1'b0} >= prb_count;
          engine <= ENGINE_SWEEP_READ;
        end

        ENGINE_SWEEP_READ: begin
          if (sweep_skip) begin
            engine <= ENGINE_SWEEP_NEXT;
          end else if (granted) begin
            engine <= ENGINE_SWEEP_WAIT;
          end
        end

        ENGINE_SWEEP_WAIT: begin
          engine <= ENGINE_SWEEP_WRITE;
        end

        ENGINE_SWEEP_WRITE: begin
          if (granted) begin
            sweep_j <= ~sweep_j;
            engine <= sweep_j ? ENGINE_SWEEP_NEXT : ENGINE_SWEEP_READ;
          end
        end

        ENGINE_SWEEP_NEXT: begin
          sweep_half <= ~sweep_half;
          engine <= sweep_half ? ENGINE_SWEEP_BUFFER : ENGINE_SWEEP_CHECK;
        end

        ENGINE_SWEEP_BUFFER: begin
          if (granted) begin
            sweep_pair <= sweep_pair + 5'd1;
            engine <= sweep_last ? ENGINE_IDLE : ENGINE_SWEEP_CHECK;
          end
        end

        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign sweep_finished = (engine == ENGINE_SWEEP_BUFFER) && granted && sweep_last;

  always_ff @(posedge clk) begin
    sweep_skip <= (sweep_prb >= prb_count) || fresh_bit(fresh, sweep_prb);
  end

  // SWEEP METRICS
  // A fresh PRB, or the odd PRB past the end, copies a zero metric. Each
  // field (PRB of the pair and hypothesis of the SRAM) has its own clock gate.
  for (genvar half = 0; half < 2; half++) begin : g_sweep_half
    for (genvar j = 0; j < 2; j++) begin : g_sweep_j
      logic        field_clear;
      logic        field_write;
      logic        field_clk;
      logic [31:0] field [4];

      assign field_clear = engine == ENGINE_SWEEP_READ && sweep_skip && sweep_half == 1'(half);
      assign field_write = engine == ENGINE_SWEEP_WRITE && granted && sweep_half == 1'(half) &&
                           sweep_j == 1'(j);

      ipt_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_clear | field_write),
        .reset_active(rst),
        .scan_en     (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        for (int k = 0; k < 4; k++) begin
          field[k] <= field_clear ? 32'd0 : capture[k][127:96];
        end
      end

      for (genvar k = 0; k < 4; k++) begin : g_sram
        assign sweep_metrics[k][64 * half + 32 * j +: 32] = field[k];
      end
    end
  end

  // METRIC BUFFERS
  logic read_pointer;
  logic readout_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (readout_finished && read_pointer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end else if (sweep_finished && buffer_pointer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end
        if (sweep_finished && buffer_pointer == 1'(b)) begin
          buffer_prbs[b] <= prb_count;
        end
      end
      if (sweep_finished) begin
        buffer_pointer <= ~buffer_pointer;
      end
      if (readout_finished) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ENGINE SRAM ACCESS
  always_comb begin
    engine_ce = 1'b0;
    engine_we = 1'b0;
    engine_addr = engine_base + 8'(engine_step);
    for (int k = 0; k < 4; k++) begin
      engine_wd[k] = capture[k];
    end
    case (engine)
      ENGINE_STORE_WRITE: begin
        engine_ce = 1'b1;
        engine_we = 1'b1;
      end
      ENGINE_LOAD_READ: begin
        engine_ce = 1'b1;
      end
      ENGINE_SWEEP_READ: begin
        engine_ce = !sweep_skip;
        engine_addr = engine_base + (sweep_j ? 8'd5 : 8'd2);
      end
      ENGINE_SWEEP_WRITE: begin
        engine_ce = 1'b1;
        engine_we = 1'b1;
        engine_addr = engine_base + (sweep_j ? 8'd5 : 8'd2);
        for (int k = 0; k < 4; k++) begin
          engine_wd[k] = {32'd0, capture[k][95:0]};
        end
      end
      ENGINE_SWEEP_BUFFER: begin
        engine_ce = 1'b1;
        engine_we = 1'b1;
        engine_addr = 8'd216 + (buffer_pointer ? 8'd18 : 8'd0) + 8'(sweep_pair);
        for (int k = 0; k < 4; k++) begin
          engine_wd[k] = sweep_metrics[k];
        end
      end
      default: begin
      end
    endcase
  end

  // READ CAPTURE
  logic engine_read;
  logic engine_read_last;
  logic readout_read_last;

  assign engine_read = engine_ce & ~engine_we & granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_read_last <= 1'b0;
      readout_read_last <= 1'b0;
    end else begin
      engine_read_last <= engine_read;
      readout_read_last <= readout_read;
    end
  end

  // The capture register also holds the bank words of a store, which never
  // overlaps a read of the engine.
  logic capture_clk;

  ipt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (engine_read_last || engine == ENGINE_STORE_SELECT),
    .reset_active(rst),
    .scan_en     (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int k = 0; k < 4; k++) begin
      capture[k] <= engine_read_last ? sram_rd[k] : store_data[k];
    end
  end

  // SRAMS
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic       read_used;

  assign sram_ce = readout_read | (engine_ce & granted);
  assign sram_we = ~readout_read & engine_we;
  assign sram_addr = readout_read ? readout_addr : engine_addr;
  assign read_used = engine_read_last | readout_read_last;

  for (genvar k = 0; k < 4; k++) begin : g_sram
    ipt_sram_256x128 u_sram (
      .clk      (clk),
      .rst      (rst),
      .ce       (sram_ce),
      .we       (sram_we),
      .addr     (sram_addr),
      .wd       (engine_wd[k]),
      .rd_used  (read_used),
      .rd       (sram_rd[k]),
      .bist_sel (bist_sel),
      .bist_ce  (bist_ce[k]),
      .bist_we  (bist_we),
      .bist_addr(bist_addr),
      .bist_wd  (bist_wd)
    );
    assign bist_rd[k] = sram_rd[k];
  end

  // METRIC REQUESTS
  // A request that arrives before its copy is complete waits for it.
  logic [1:0] request_count;
  logic       readout_begin;
  logic       readout_active;

  assign readout_begin = !readout_active && request_count != 2'd0 && buffer_full[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + {1'b0, metric_request} - {1'b0, readout_begin};
    end
  end

  // METRIC READOUT
  // One word of the four SRAMs holds the eight beats of two PRBs. The next
  // word is read during the last beat of the current one, so the beats leave
  // back to back. The read slot is registered, so the engine sees it from a
  // flop.
  logic [7:0]   readout_cycle;
  logic [7:0]   readout_beat;
  logic [7:0]   readout_beats;
  logic [4:0]   readout_words;
  logic [127:0] readout_hold [4];
  logic [5:0]   readout_prbs;

  assign readout_prbs = buffer_prbs[read_pointer];
  assign readout_beat = readout_cycle - 8'd2;
  assign readout_addr = 8'd216 + (read_pointer ? 8'd18 : 8'd0) + 8'(readout_cycle[7:3]);
  assign readout_finished = readout_active && readout_cycle >= 8'd2 && readout_beat == readout_beats - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_read <= 1'b0;
    end else begin
      readout_read <= readout_begin ||
                      (readout_active && !readout_finished && readout_cycle[2:0] == 3'd7 &&
                       readout_cycle[7:3] + 5'd1 < readout_words);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_active <= 1'b0;
      readout_cycle <= '0;
    end else if (readout_active) begin
      readout_cycle <= readout_cycle + 8'd1;
      if (readout_finished) begin
        readout_active <= 1'b0;
      end
    end else if (readout_begin) begin
      readout_active <= 1'b1;
      readout_cycle <= '0;
      readout_beats <= {readout_prbs, 2'b00};
      readout_words <= 5'((readout_prbs + 6'd1) >> 1);
    end
  end

  logic readout_clk;

  ipt_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_read_last),
    .reset_active(rst),
    .scan_en     (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    for (int k = 0; k < 4; k++) begin
      readout_hold[k] <= sram_rd[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= readout_active && readout_cycle >= 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_active && readout_cycle >= 8'd2) begin
      metric_data <= readout_hold[readout_beat[1:0]][64 * readout_beat[2] +: 64];
    end
  end

  // ACTIVITY
  assign busy = running | slot_started | ending | (engine != ENGINE_IDLE) | load_finished |
                readout_active | metric_valid | (buffer_full != 2'b00) | end_done |
                (request_count != 2'd0);

endmodule
