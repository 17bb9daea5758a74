module ipt_top_bist_state_tb;

  localparam logic [3:0]   IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]   IR_MBIST_STATUS = 4'b1001;
  localparam logic [191:0] STATE_LOST = 192'd1 << 28;
  localparam int           DEPTH = 1 << 12;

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

  // SOFT STREAM, REPORTS AND TAP
  bit soft_run;
  bit core_judged;
  bit tap_judged;

  logic soft_finished;
  int   soft_beats;
  logic holding_final;
  int   report_beats;
  int   report_expected;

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
    .reset_window (1'b0),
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
  string  test;
  string  case_name;
  int     bist_beats;
  int     bist_symbols;
  int     bist_cycles;
  int     bist_wait;
  logic [7:0] bist_lanes;
  bit     soft_ahead;
  bit     flowing;
  bit     freeze;
  int     resume_wait;
  longint max_cycles;

  initial begin
    core_period_ns = 0.833;
    test = "slot";
    case_name = "bist_held_full_band";
    bist_beats = 0;
    bist_symbols = 0;
    bist_cycles = 2000;
    bist_wait = 1000;
    bist_lanes = 8'hff;
    soft_ahead = 1'b0;
    max_cycles = 25000;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("bist_beats=%d", bist_beats));
    void'($value$plusargs("bist_symbols=%d", bist_symbols));
    void'($value$plusargs("bist_cycles=%d", bist_cycles));
    void'($value$plusargs("bist_wait=%d", bist_wait));
    void'($value$plusargs("bist_lanes=%h", bist_lanes));
    soft_ahead = $test$plusargs("soft_ahead");
    flowing = $test$plusargs("flowing");
    freeze = $test$plusargs("freeze");
    resume_wait = 100;
    void'($value$plusargs("resume_wait=%d", resume_wait));
    void'($value$plusargs("max_cycles=%d", max_cycles));
  end

  // CLOCKS
  // The decoder clock toggles with the core clock, since the crossing is not
  // the subject here.
  initial begin
    real high_ns;
    core_clk = 1'b0;
    dec_clk = 1'b0;
    #0;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      dec_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      dec_clk = 1'b0;
    end
  end

  // FAILURE AND WATCHDOG
  event never;

  task automatic fail(input string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;

    // Nothing after a failure may print, since $finish ends the time step first
    @(never);
  endtask

  longint cycle;

  initial begin
    cycle = 0;
    core_judged = 1'b0;
  end

  // TONE STREAM
  // The stream stops after beat tone_stop, so that a configuration beat can
  // reach the lanes without its data beats.
  logic [259:0] tone_beats [DEPTH];
  int           tone_count;
  int           tone_next;
  int           tone_stop;
  int           tone_taken;
  bit           tone_run;

  initial begin
    tone_count = 0;
    tone_next = 1;
    tone_stop = 0;
    tone_taken = 0;
    tone_run = 1'b0;
    tone_valid = 1'b0;
    tone_cfg = 1'b0;
    tone_data = '0;
  end

  always @(posedge core_clk) begin
    bit offered;
    offered = tone_valid;
    if (tone_valid && tone_ready) begin
      tone_taken = tone_taken + 1;
      offered = 1'b0;
    end
    if (!offered) begin
      if (tone_run && tone_next <= tone_stop) begin
        tone_valid <= 1'b1;
        tone_cfg <= tone_beats[tone_next][256];
        tone_data <= tone_beats[tone_next][255:0];
        tone_next = tone_next + 1;
      end else begin
        tone_valid <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_judged && $isunknown(tone_ready)) fail("tone_ready is unknown");
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog after %0d core cycles: tone beats %0d of %0d, soft beats %0d, report beats %0d of %0d",
                     cycle, tone_taken, tone_count, soft_beats, report_beats, report_expected));
    end
  end

  // Index of the configuration beat of slot ordinal (from 0) in the case
  function automatic int config_beat(input int ordinal);
    int seen;
    seen = 0;
    for (int i = 1; i <= tone_count; i++) begin
      if (tone_beats[i][256]) begin
        if (seen == ordinal) return i;
        seen++;
      end
    end
    return 0;
  endfunction

  // CASE FILES
  task automatic load_case();
    string path;
    bit ok;
    path = {"tests/cases/", case_name, "/tone.hex"};
    for (int i = 0; i < DEPTH; i++) tone_beats[i] = {1'b1, 259'd0};
    $readmemh(path, tone_beats);
    if (tone_beats[0][259:32] != '0 || tone_beats[0][31:0] >= DEPTH - 1) fail($sformatf("%s has no valid count line", path));
    tone_count = int'(tone_beats[0][31:0]);
    if (tone_beats[tone_count][259] || !tone_beats[tone_count + 1][259]) fail($sformatf("%s does not hold %0d beats", path, tone_count));

    u_soft.load({"tests/cases/", case_name, "/soft.hex"}, 0, ok);
    if (!ok) fail($sformatf("case %s: soft.hex cannot be used", case_name));
    u_report.append_case({"tests/cases/", case_name, "/report.hex"}, 0, '0, 0, '0, ok);
    if (!ok) fail($sformatf("case %s: report.hex cannot be used", case_name));
    if (u_report.report_count() < 2) fail($sformatf("case %s: %0d reports, expected 2 or more", case_name, u_report.report_count()));
  endtask

  // POWER-UP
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
    dec_rst_n = 1'b1;
    core_judged = 1'b1;
    repeat (40) @(posedge core_clk);
  endtask

  // Last soft beat of the first symbols of soft slot ordinal (from 0)
  function automatic int soft_symbol_end(input int ordinal, input int symbols);
    int beat;
    beat = u_soft.slot_start(ordinal) - 1;
    for (int k = 0; k < symbols; k++) begin
      beat++;
      while (beat <= u_soft.count && !u_soft.beats[beat][137]) beat++;
    end
    return beat;
  endfunction

  // BIST IN THE SECOND SLOT
  // The second slot's configuration beat reaches the lanes once the first
  // report has left, and the lanes prefetch its first PRBs, which the first
  // slot left in use. The slot's first bist_beats data beats and its first
  // bist_symbols soft symbols follow, and then a BIST of every lane, stopped
  // after bist_cycles. The lanes must drop the state held in their banks, so
  // that every PRB takes its next tone from initial state. The header after
  // the first reports the BIST. The BIST starts bist_wait cycles after the
  // last of these beats is taken, so a short wait finds the lanes still
  // holding tones. With bist_cycles 0 it runs until MBIST_STATUS shows every
  // lane done. With soft_ahead the soft symbols are taken before the data
  // beats start. With flowing the tone stream goes on past the BIST point,
  // so the lanes' FIFOs are full when the BIST starts and the stream stalls
  // only while the BIST runs. With freeze as well, the stream stops once the
  // BIST is written and starts again resume_wait cycles after its end, so a
  // lane that the BIST held finishes its tones alone.
  task automatic run_bist_in_slot();
    logic [63:0] value;
    int soft_stop;
    int bist_point;
    u_tap.to_idle();
    u_tap.instruction(IR_MBIST_CTRL);

    tone_stop = config_beat(1);
    if (tone_stop == 0) fail($sformatf("case %s has a single slot", case_name));
    if (tone_stop + bist_beats > tone_count) fail("the BIST lies past the last tone beat");
    u_soft.set_limit(u_soft.slot_start(1) - 1);
    u_report.set_header_bits(1, STATE_LOST);
    tone_run = 1'b1;
    soft_run = 1'b1;
    while (tone_taken < tone_stop || u_report.reports_received() < 1) @(posedge core_clk);
    $display("INFO: cycle %0d: first report checked, second configuration taken", cycle);

    soft_stop = soft_symbol_end(1, bist_symbols);
    u_soft.set_limit(soft_stop);
    if (soft_ahead) begin
      while (soft_beats < soft_stop) @(posedge core_clk);
    end
    bist_point = tone_stop + bist_beats;
    tone_stop = flowing ? tone_count : bist_point;
    while (tone_taken < bist_point || soft_beats < soft_stop) @(posedge core_clk);
    repeat (bist_wait) @(posedge core_clk);

    u_tap.data({55'd0, bist_lanes, 1'b1}, 9, value);
    if (freeze) tone_stop = tone_next - 1;
    $display("INFO: cycle %0d: BIST of lanes %h after %0d data beats and %0d soft symbols", cycle, bist_lanes, bist_beats, bist_symbols);
    if (bist_cycles > 0) begin
      repeat (bist_cycles) @(posedge core_clk);
    end else begin
      u_tap.instruction(IR_MBIST_STATUS);
      value = '0;
      while (!value[16]) begin
        u_tap.data(64'd0, 17, value);
      end
      if (value[15:0] !== {8'h00, bist_lanes}) fail($sformatf("MBIST_STATUS %h at the end of the BIST", value[16:0]));
      $display("INFO: cycle %0d: BIST done in every enabled lane", cycle);
      u_tap.instruction(IR_MBIST_CTRL);
    end
    u_tap.data({55'd0, bist_lanes, 1'b0}, 9, value);
    $display("INFO: cycle %0d: BIST stopped", cycle);
    repeat (resume_wait) @(posedge core_clk);

    tone_stop = tone_count;
    u_soft.set_limit(1 << 16);
    while (tone_taken < tone_count || !soft_finished || report_beats < report_expected) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    $display("INFO: cycle %0d: case %s, %0d tone beats, %0d soft beats, %0d report beats checked",
             cycle, case_name, tone_taken, soft_beats, report_beats);
  endtask

  // MAIN
  initial begin
    #0;
    $display("INFO: test %s, case %s, core period %0.3f ns", test, case_name, core_period_ns);
    load_case();
    power_up();
    case (test)
      "slot":  run_bist_in_slot();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("INFO: %0d core cycles", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
