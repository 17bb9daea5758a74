module ipt_top_core_reset_tb;

  import tb_util_pkg::*;

  localparam logic [191:0] SOFT_BEATS_DROPPED = 192'hffff << 62;
  localparam logic [191:0] SOFT_DROPS = 192'hff_ffff << 62;
  localparam int FOLLOW_OFFSET = 100;   // slot numbers of the case after the reset

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         tone_valid;
  logic         tone_ready;
  logic         tone_cfg;
  logic [255:0] tone_data;
  logic         report_valid;
  logic         report_ready;
  logic [191:0] report_data;
  logic         dec_clk;
  logic         dec_rst_n;
  logic         soft_valid;
  logic         soft_ready;
  logic         soft_first;
  logic         soft_last;
  logic [7:0]   soft_slot;
  logic [127:0] soft_data;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic         scan_mode;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  ipt_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_cfg    (tone_cfg),
    .tone_data   (tone_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data (report_data),
    .dec_clk     (dec_clk),
    .dec_rst_n   (dec_rst_n),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_first  (soft_first),
    .soft_last   (soft_last),
    .soft_slot   (soft_slot),
    .soft_data   (soft_data),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH CONTROL
  bit tone_run;
  bit tone_hold;
  bit soft_run;
  bit core_judged;
  bit tap_judged;
  bit core_window;

  logic tone_finished;
  logic tone_waiting;
  logic lane0_taken;
  int   tone_slots;
  int   tone_beats;
  logic soft_finished;
  int   soft_beats;
  logic holding_final;
  int   report_beats;
  int   report_expected;

  tb_tone_source u_tone (
    .clk           (core_clk),
    .run           (tone_run),
    .hold_at_cfg   (tone_hold),
    .tone_ready    (tone_ready),
    .tone_valid    (tone_valid),
    .tone_cfg      (tone_cfg),
    .tone_data     (tone_data),
    .finished      (tone_finished),
    .waiting_at_cfg(tone_waiting),
    .lane0_taken   (lane0_taken),
    .slots_taken   (tone_slots),
    .beats_taken   (tone_beats)
  );

  tb_soft_source u_soft (
    .clk        (dec_clk),
    .run        (soft_run),
    .soft_ready (soft_ready),
    .soft_valid (soft_valid),
    .soft_first (soft_first),
    .soft_last  (soft_last),
    .soft_slot  (soft_slot),
    .soft_data  (soft_data),
    .finished   (soft_finished),
    .beats_taken(soft_beats)
  );

  tb_report_monitor u_report (
    .clk          (core_clk),
    .judged       (core_judged),
    .reset_window (core_window),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .final_release(1'b0),
    .holding_final(holding_final),
    .received     (report_beats),
    .expected     (report_expected)
  );

  tb_tap_driver u_tap (
    .judged (tap_judged),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo)
  );

  // PLUSARGS
  real    core_period_ns;
  string  trained;
  string  follow;
  string  offsets;
  string  case_dir;
  int     low_cycles;
  int     dec_ratio;
  longint max_cycles;

  initial begin
    core_period_ns = 0.833;
    trained = "identify_h2";
    follow = "pairing_behind_one_prb";
    offsets = "572";
    case_dir = "tests/cases";
    low_cycles = 3;
    dec_ratio = 0;
    max_cycles = 0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("trained=%s", trained));
    void'($value$plusargs("follow=%s", follow));
    void'($value$plusargs("offsets=%s", offsets));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("low=%d", low_cycles));
    void'($value$plusargs("dec_ratio=%d", dec_ratio));
    void'($value$plusargs("max_cycles=%d", max_cycles));
  end

  // CLOCKS
  // With +dec_ratio=N the decoder clock toggles on every N-th core edge, in
  // the same time step, which halves the run time.
  initial begin
    real high_ns;
    int  edges;
    core_clk = 1'b0;
    dec_clk = 1'b0;
    edges = 0;
    #0;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      if (dec_ratio > 0 && edges % dec_ratio == 0) dec_clk = ~dec_clk;
      edges++;
      #(high_ns);
      core_clk = 1'b0;
      if (dec_ratio > 0 && edges % dec_ratio == 0) dec_clk = ~dec_clk;
      edges++;
    end
  end

  initial begin
    #0;
    if (dec_ratio == 0) begin
      #0.3;
      forever begin
        #0.556;
        dec_clk = 1'b1;
        #0.555;
        dec_clk = 1'b0;
      end
    end
  end

  // FAILURE
  event never;

  task automatic fail(input string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;

    // Nothing after a failure may print, since $finish ends the time step first
    @(never);
  endtask

  // CORE RESET WINDOW AND WATCHDOG
  // The pulses here are shorter than the synchroniser and the reset of the
  // core, so the window in which the ports may drop a transfer covers the
  // whole pulse and the 16 cycles after the pin rises.
  longint cycle;
  int     core_high;
  longint cfg_taken_at;

  initial begin
    cycle = 0;
    core_high = 0;
    core_judged = 1'b0;
    core_window = 1'b0;
    cfg_taken_at = 0;
  end

  always @(posedge core_clk) begin
    if (core_judged) begin
      if ($isunknown(tone_ready)) fail("tone_ready is unknown");
      if ($isunknown(soft_ready)) fail("soft_ready is unknown");
    end
    if (tone_valid && tone_ready && tone_cfg) cfg_taken_at = cycle;
    if (!core_rst_n) begin
      core_high = 0;
    end else if (core_high < 1000000) begin
      core_high = core_high + 1;
    end
    core_window = core_judged && (!core_rst_n || core_high < 16);
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog after %0d core cycles: tone beats %0d, soft beats %0d, report beats %0d of %0d",
                     cycle, tone_beats, soft_beats, report_beats, report_expected));
    end
  end

  // RESETS
  // The design's assertions judge nothing before the core reset has acted.
  initial begin
    $assertoff;
  end

  task automatic power_up();
    core_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tone_run = 1'b0;
    tone_hold = 1'b0;
    soft_run = 1'b0;
    tap_judged = 1'b0;
    repeat (24) @(posedge core_clk);
    u_tap.start_clock();
    repeat (4) @(posedge tap_tck);
    tap_judged = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    @(negedge core_clk);
    $asserton;
    core_rst_n = 1'b1;
    core_judged = 1'b1;
    @(negedge dec_clk);
    dec_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // CASES
  function automatic string case_path(input string name, input string file);
    return {case_dir, "/", name, "/", file};
  endfunction

  function automatic int list_length(input string list);
    int length;
    length = (list.len() > 0) ? 1 : 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") length++;
    end
    return length;
  endfunction

  function automatic int list_item(input string list, input int wanted);
    int item;
    int start;
    item = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (item == wanted) return list.substr(start, i - 1).atoi();
        item++;
        start = i + 1;
      end
    end
    return -1;
  endfunction

  task automatic load_streams(input string name, input int offset);
    bit ok;
    u_tone.load(case_path(name, "tone.hex"), offset, 1'b0, ok);
    if (!ok) fail($sformatf("case %s: tone.hex cannot be used", name));
    u_soft.load(case_path(name, "soft.hex"), offset, ok);
    if (!ok) fail($sformatf("case %s: soft.hex cannot be used", name));
  endtask

  task automatic expect_reports(input string name, input int offset, input int extra_before_cfg,
                                input logic [191:0] first_ignore);
    bit ok;
    u_report.append_case(case_path(name, "report.hex"), offset, '0, extra_before_cfg, first_ignore, ok);
    if (!ok) fail($sformatf("case %s: report.hex cannot be used", name));
  endtask

  // TRAINED SLOT, QUEUED SLOT AND RESET
  // The trained case has two slots of two PRBs. Its first slot runs and is
  // reported, then the second slot's soft slot waits on its port while its
  // tones wait at the configuration beat. Those tones are let go, and the
  // core reset falls the given number of cycles after the configuration beat
  // is taken. The second slot's report is lost in the reset.
  task automatic run_reset_at(input int index, input int offset);
    int first_report;
    int first_beats;
    int slots_before;
    int taken_after_reset;
    int extra;
    int quiet;
    longint start;

    // Trained slot
    first_report = u_report.report_count();
    slots_before = tone_slots;
    load_streams(trained, 0);
    expect_reports(trained, 0, 0, (index > 0) ? SOFT_BEATS_DROPPED : '0);
    if (u_report.report_count() - first_report != 2) fail($sformatf("case %s must report exactly two slots", trained));
    first_beats = u_report.report_start[first_report + 1];
    tone_hold = 1'b0;
    tone_run = 1'b1;
    soft_run = 1'b1;
    wait (tone_slots > slots_before);
    tone_hold = 1'b1;

    // Second slot queued, soft slot first. The scatter holds the soft slot
    // back until its configuration beat arrives.
    wait (tone_waiting && report_beats >= first_beats);
    quiet = 0;
    while (quiet < 100 && !soft_finished) begin
      @(posedge core_clk);
      quiet = (soft_valid && !soft_ready) ? quiet + 1 : 0;
    end
    tone_hold = 1'b0;
    wait (tone_slots > slots_before + 1);
    start = cfg_taken_at;
    while (cycle < start + offset) @(posedge core_clk);

    // Reset
    tone_run = 1'b0;
    soft_run = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("INFO: cycle %0d: core reset %0d cycles after the slot's first beat, low for %0d cycles",
             cycle, cycle - start, low_cycles);
    load_streams(follow, FOLLOW_OFFSET);
    u_report.drop_pending();

    // The tone port may still take the beat in hand in the first cycles of
    // the pulse, and even after the pin rises, before the synchronised reset
    // reaches it. Such a beat is lost. The reset has surely acted once
    // tone_ready has been low for 8 cycles, and only beats taken after that
    // count in before_cfg of the next header.
    fork
      begin
        repeat (low_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        quiet = 0;
        while (quiet < 8) begin
          @(posedge core_clk);
          quiet = tone_ready ? 0 : quiet + 1;
        end
      end
    join

    // One PRB after the reset. The soft stream waits until the soft port's
    // flush after the reset is over, since the flush would drop the new
    // slot's first beats.
    taken_after_reset = tone_beats;
    slots_before = tone_slots;
    tone_run = 1'b1;
    fork
      begin
        repeat (100) @(posedge core_clk);
        soft_run = 1'b1;
      end
    join_none
    wait (tone_slots > slots_before);
    extra = tone_beats - taken_after_reset - 1;
    expect_reports(follow, FOLLOW_OFFSET, extra, SOFT_DROPS);
    wait (tone_finished && soft_finished && report_beats >= report_expected);
    repeat (300) @(posedge core_clk);
    $display("INFO: cycle %0d: case %s done after the reset, %0d report beats checked", cycle, follow, report_beats);
  endtask

  // MAIN
  initial begin
    int count;
    #0;
    count = list_length(offsets);
    if (max_cycles == 0) max_cycles = 30000 * count;
    u_tone.set_gaps(0, 1);
    u_soft.set_gaps(0, 1);
    u_report.set_ready(0, 0, 1'b0, 1);
    $display("INFO: cases %s then %s, reset offsets %s, low for %0d cycles, core period %0.3f ns",
             trained, follow, offsets, low_cycles, core_period_ns);
    if (count == 0 || low_cycles < 1) fail("no reset offset given");
    power_up();
    for (int i = 0; i < count; i++) begin
      if (list_item(offsets, i) < 0) fail($sformatf("offset %0d cannot be read", i));
      if (i > 0) begin
        core_reset_pulse(24);
        repeat (40) @(posedge core_clk);
      end
      run_reset_at(i, list_item(offsets, i));
    end
    $display("INFO: %0d core cycles", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
