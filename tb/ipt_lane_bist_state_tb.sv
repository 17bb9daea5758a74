module ipt_lane_bist_state_tb;

  import tb_util_pkg::*;

  localparam int CREDITS = 4;
  localparam int DEPTH = 1 << 13;
  localparam int SLOTS = 16;
  localparam int RESET_CYCLES = 20;
  localparam int DRAIN_CYCLES = 400;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         tone_valid;
  logic         tone_cfg;
  logic [255:0] tone_data;
  logic         tone_credit;
  logic         soft_wr_valid;
  logic [10:0]  soft_wr_addr;
  logic [127:0] soft_wr_data;
  logic         soft_wr_credit;
  logic         soft_filled;
  logic         soft_voided;
  logic         soft_freed;
  logic         metric_req;
  logic         metric_valid;
  logic [63:0]  metric_data;
  logic         lane_busy;
  logic         bist_run;
  logic         bist_done;
  logic         bist_fail;
  logic [7:0]   scan_out;

  ipt_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_id       (3'd0),
    .tone_valid    (tone_valid),
    .tone_cfg      (tone_cfg),
    .tone_data     (tone_data),
    .tone_credit   (tone_credit),
    .soft_wr_valid (soft_wr_valid),
    .soft_wr_addr  (soft_wr_addr),
    .soft_wr_data  (soft_wr_data),
    .soft_wr_credit(soft_wr_credit),
    .soft_filled   (soft_filled),
    .soft_voided   (soft_voided),
    .soft_freed    (soft_freed),
    .metric_req    (metric_req),
    .metric_valid  (metric_valid),
    .metric_data   (metric_data),
    .lane_busy     (lane_busy),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // PLUSARGS
  // The BIST runs in slot bist_slot of the case (counted from 0), after
  // bist_beats of its data beats and bist_symbols of its soft symbols, as the
  // case's generator assumes. bist_stop lowers bist_run that many cycles
  // after it rose, before the end of the BIST. With bist_delay the BIST
  // starts that many cycles after the last beat before it was sent, while
  // the lane still holds tones, and otherwise once the lane has drained.
  real   period_ns;
  string case_name;
  string case_dir;
  int    bist_slot;
  int    bist_beats;
  int    bist_symbols;
  int    bist_stop;
  int    bist_delay;
  int    metric_wait;
  int    max_cycles;

  initial begin
    period_ns = 0.833;
    case_name = "";
    case_dir = "tests/cases";
    bist_slot = 2;
    bist_beats = 0;
    bist_symbols = 0;
    bist_stop = 0;
    bist_delay = -1;
    metric_wait = 1000;
    max_cycles = 200000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("bist_slot=%d", bist_slot));
    void'($value$plusargs("bist_beats=%d", bist_beats));
    void'($value$plusargs("bist_symbols=%d", bist_symbols));
    void'($value$plusargs("bist_stop=%d", bist_stop));
    void'($value$plusargs("bist_delay=%d", bist_delay));
    void'($value$plusargs("metric_wait=%d", metric_wait));
    void'($value$plusargs("max_cycles=%d", max_cycles));
  end

  // CLOCK
  initial begin
    real high_ns;
    clk = 1'b0;
    #0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  event never;

  task automatic fail(input string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;

    // Nothing after a failure may print, since $finish ends the time step first
    @(never);
  endtask

  // CASE FILES
  logic [259:0] tone_beats [DEPTH];
  logic [147:0] soft_entries [DEPTH];
  logic [67:0]  metric_beats [DEPTH];
  int           tone_count;
  int           soft_count;
  int           metric_count;
  int           slot_prbs [SLOTS];
  int           slot_first [SLOTS];   // index of the configuration beat
  int           slots;

  function automatic string lane_file(input string kind);
    return $sformatf("%s/%s/lane0_%s.hex", case_dir, case_name, kind);
  endfunction

  task automatic read_count(input string path, input logic [259:0] line, input int width, output int count);
    if (line[width - 1] || line[259:32] != '0 || line[31:0] >= DEPTH - 1) begin
      fail($sformatf("%s has no valid count line", path));
    end
    count = int'(line[31:0]);
  endtask

  task automatic load_case();
    string path;
    path = lane_file("tone");
    for (int i = 0; i < DEPTH; i++) tone_beats[i] = {1'b1, 259'd0};
    $readmemh(path, tone_beats);
    read_count(path, tone_beats[0], 260, tone_count);
    if (tone_beats[tone_count][259] || !tone_beats[tone_count + 1][259]) fail($sformatf("%s does not hold %0d beats", path, tone_count));

    path = lane_file("soft");
    for (int i = 0; i < DEPTH; i++) soft_entries[i] = {1'b1, 147'd0};
    $readmemh(path, soft_entries);
    read_count(path, 260'(soft_entries[0]), 148, soft_count);
    if (soft_entries[soft_count][147] || !soft_entries[soft_count + 1][147]) fail($sformatf("%s does not hold %0d entries", path, soft_count));

    path = lane_file("metric");
    for (int i = 0; i < DEPTH; i++) metric_beats[i] = {1'b1, 67'd0};
    $readmemh(path, metric_beats);
    read_count(path, 260'(metric_beats[0]), 68, metric_count);
    if (metric_beats[metric_count][67] || !metric_beats[metric_count + 1][67]) fail($sformatf("%s does not hold %0d beats", path, metric_count));

    slots = 0;
    for (int i = 1; i <= tone_count; i++) begin
      if (tone_beats[i][256]) begin
        if (slots >= SLOTS) fail("too many slots in the case");
        slot_prbs[slots] = lane_prbs(clamp_prbs(int'(tone_beats[i][8:0])), 0);
        slot_first[slots] = i;
        slots++;
      end
    end
    if (bist_slot >= slots || bist_symbols > 14) fail("the BIST lies outside the case");
    if (slot_first[bist_slot] + bist_beats > tone_count) fail("the BIST lies past the last tone beat");
    $display("INFO: case %s: %0d tone beats in %0d slots, %0d soft entries, %0d metric beats",
             case_name, tone_count, slots, soft_count, metric_count);
  endtask

  // OUTPUT CHECKS
  bit judged;

  initial judged = 1'b0;

  always @(posedge clk) begin
    if (judged && $isunknown({tone_credit, soft_wr_credit, soft_freed, metric_valid, lane_busy, bist_done, bist_fail})) begin
      fail("a control output of the lane is unknown");
    end
    if (judged && metric_valid && $isunknown(metric_data)) fail("metric_data is unknown while metric_valid is high");
  end

  // TONE BEATS AGAINST CREDITS
  bit held;           // the streams stop at the BIST point
  bit streams_on;
  int tone_next;
  int tone_credits;
  int tone_stop;

  initial begin
    held = 1'b1;
    streams_on = 1'b0;
    tone_next = 1;
    tone_credits = CREDITS;
    tone_stop = 0;
    tone_valid = 1'b0;
    tone_cfg = 1'b0;
    tone_data = '0;
  end

  always @(posedge clk) begin
    bit send;
    if (judged && tone_credit) begin
      tone_credits = tone_credits + 1;
      if (tone_credits > CREDITS) fail("tone_credit returned a credit that was never taken");
    end
    send = streams_on && tone_next <= tone_count && tone_credits > 0 && !(held && tone_next > tone_stop);
    tone_valid <= send;
    if (send) begin
      tone_cfg <= tone_beats[tone_next][256];
      tone_data <= tone_beats[tone_next][255:0];
      tone_credits = tone_credits - 1;
      tone_next = tone_next + 1;
    end
  end

  // SOFT WRITES AND SYMBOL PULSES
  int soft_next;
  int soft_credits;
  int symbols_given;
  int symbol_stop;
  int freed;

  initial begin
    soft_next = 1;
    soft_credits = CREDITS;
    symbols_given = 0;
    symbol_stop = 0;
    freed = 0;
    soft_wr_valid = 1'b0;
    soft_wr_addr = '0;
    soft_wr_data = '0;
    soft_filled = 1'b0;
    soft_voided = 1'b0;
  end

  always @(posedge clk) begin
    logic [147:0] entry;
    bit pulse;
    bit send;
    if (judged && soft_wr_credit) begin
      soft_credits = soft_credits + 1;
      if (soft_credits > CREDITS) fail("soft_wr_credit returned a credit that was never taken");
    end
    if (judged && soft_freed) begin
      freed = freed + 1;
      if (freed > symbols_given) fail($sformatf("soft_freed pulse %0d before that symbol was filled or voided", freed));
    end
    entry = soft_entries[soft_next];
    pulse = entry[140] || entry[141];
    send = streams_on && soft_next <= soft_count && freed >= symbols_given - 13 && (pulse || soft_credits > 0)
           && !(held && symbols_given >= symbol_stop);
    soft_wr_valid <= send && !pulse;
    soft_filled <= send && entry[140];
    soft_voided <= send && entry[141];
    if (send) begin
      soft_wr_addr <= entry[138:128];
      soft_wr_data <= entry[127:0];
      if (pulse) symbols_given = symbols_given + 1;
      else soft_credits = soft_credits - 1;
      soft_next = soft_next + 1;
    end
  end

  // METRIC READOUT
  // Every copy is read once its slot's 14 symbols are freed and the sweep
  // has had metric_wait cycles, and is checked against the model.
  int metric_received;
  int metric_slot;
  int metric_outstanding;
  int metric_timer;
  int copy_beat;

  initial begin
    copy_beat = 0;
    metric_received = 0;
    metric_slot = 0;
    metric_outstanding = 0;
    metric_timer = 0;
    metric_req = 1'b0;
  end

  always @(posedge clk) begin
    metric_req <= 1'b0;
    if (judged && metric_valid) begin
      if (metric_outstanding == 0) fail($sformatf("metric beat %h with no request outstanding", metric_data));
      if (metric_received >= metric_count) fail($sformatf("metric beat %h beyond the %0d expected", metric_data, metric_count));
      $display("INFO: slot %0d PRB %0d hypotheses %0d and %0d: %0d %0d", metric_slot - 1, copy_beat / 4,
               2 * (copy_beat % 4), 2 * (copy_beat % 4) + 1, metric_data[31:0], metric_data[63:32]);
      if (metric_data !== metric_beats[metric_received + 1][63:0]) begin
        $display("ERROR: %0.3f ns: metric beat %0d of slot %0d mismatch", $realtime, metric_received, metric_slot - 1);
        $display("  expected %0d %0d", metric_beats[metric_received + 1][31:0], metric_beats[metric_received + 1][63:32]);
        $display("  got      %0d %0d", metric_data[31:0], metric_data[63:32]);
        fail("metric mismatch");
      end
      metric_received = metric_received + 1;
      metric_outstanding = metric_outstanding - 1;
      copy_beat = copy_beat + 1;
    end

    if (streams_on && metric_outstanding == 0 && metric_slot < slots && freed >= 14 * (metric_slot + 1)) begin
      if (metric_timer < metric_wait) begin
        metric_timer = metric_timer + 1;
      end else begin
        metric_req <= 1'b1;
        metric_outstanding = 4 * slot_prbs[metric_slot];
        copy_beat = 0;
        metric_slot = metric_slot + 1;
        metric_timer = 0;
      end
    end
  end

  // WATCHDOG
  int cycle;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog after %0d cycles: tone %0d of %0d, soft %0d of %0d, metric %0d of %0d, freed %0d",
                     cycle, tone_next - 1, tone_count, soft_next - 1, soft_count, metric_received, metric_count, freed));
    end
  end

  // BIST
  task automatic run_bist();
    int start;
    start = cycle;
    @(negedge clk);
    bist_run = 1'b1;
    if (bist_stop > 0) begin
      repeat (bist_stop) @(posedge clk);
      if (bist_done) fail("the BIST ended before its early stop");
      $display("INFO: BIST stopped after %0d cycles", cycle - start);
    end else begin
      while (!bist_done) begin
        @(posedge clk);
        if (cycle - start > 100000) fail("the lane BIST did not finish within 100,000 cycles");
      end
      $display("INFO: BIST done after %0d cycles, fail %0d", cycle - start, bist_fail);
      if (bist_fail !== 1'b0) fail("bist_fail is set");
      repeat (50) @(posedge clk);
    end
    @(negedge clk);
    bist_run = 1'b0;
    repeat (50) @(posedge clk);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    bist_run = 1'b0;
    #0;
    load_case();
    tone_stop = slot_first[bist_slot] + bist_beats;
    symbol_stop = 14 * bist_slot + bist_symbols;
    repeat (4) @(posedge clk);
    judged = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Up to the BIST point, with the lane drained and earlier copies read
    streams_on = 1'b1;
    wait (tone_next > tone_stop && symbols_given == symbol_stop && metric_slot == bist_slot && metric_outstanding == 0);
    if (bist_delay < 0) begin
      wait (tone_credits == CREDITS && soft_credits == CREDITS);
      repeat (DRAIN_CYCLES) @(posedge clk);
    end else begin
      repeat (bist_delay) @(posedge clk);
    end
    $display("INFO: cycle %0d: BIST after %0d beats of slot %0d and %0d of its soft symbols, %0d symbols freed, %0d tone credits out",
             cycle, bist_beats, bist_slot, bist_symbols, freed, CREDITS - tone_credits);
    run_bist();

    // The rest of the case
    held = 1'b0;
    wait (tone_next > tone_count && soft_next > soft_count && metric_received == metric_count);
    $display("INFO: cycle %0d: %0d metric beats checked", cycle, metric_received);
    if (freed != symbols_given) fail($sformatf("%0d symbols freed of %0d given", freed, symbols_given));
    while (lane_busy) begin
      @(posedge clk);
      if (cycle > max_cycles - 10) fail("lane_busy stayed high after the case");
    end
    if (tone_credits != CREDITS || soft_credits != CREDITS) fail("credits missing after the case");
    $display("INFO: %0d cycles", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
