module ipt_top_tap_reset_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h1C1A_7001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [191:0] STATE_LOST = 192'd1 << 28;
  localparam int TRST_CYCLES = 3000;    // core cycles of tap_trst_n low with tap_tck stopped
  localparam int SLOT_CYCLES = 12000;   // limit for a slot of one PRB and its soft slot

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

  // STREAMS AND TAP
  bit tone_run;
  bit soft_run;
  bit core_judged;
  bit tap_judged;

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
    .hold_at_cfg   (1'b0),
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
  longint max_cycles;

  initial begin
    core_period_ns = 0.833;
    test = "stopped";
    case_name = "late_soft_queue";
    max_cycles = 60000;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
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

  always @(posedge core_clk) begin
    if (core_judged && $isunknown(tone_ready)) fail("tone_ready is unknown");
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog after %0d core cycles: tone beats %0d, soft beats %0d, report beats %0d of %0d",
                     cycle, tone_beats, soft_beats, report_beats, report_expected));
    end
  end

  // POWER-UP
  // tap_tck stays stopped through the TAP reset and its release, as
  // integration may leave it. The design's assertions judge nothing before
  // the core reset has acted.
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
    soft_run = 1'b0;
    tap_judged = 1'b0;
    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    tap_trst_n = 1'b1;
    tap_judged = 1'b1;
    $asserton;
    core_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    core_judged = 1'b1;
    repeat (40) @(posedge core_clk);
  endtask

  // TAP ACCESS
  task automatic read_idcode();
    logic [63:0] value;
    u_tap.data(64'd0, 32, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
    $display("INFO: cycle %0d: IDCODE %h", cycle, value[31:0]);
  endtask

  task automatic write_bist_control(input logic [7:0] lanes, input logic run);
    logic [63:0] value;
    u_tap.instruction(IR_MBIST_CTRL);
    u_tap.data({55'd0, lanes, run}, 9, value);
  endtask

  task automatic check_control_clear();
    logic [63:0] value;
    u_tap.instruction(IR_MBIST_CTRL);
    u_tap.data(64'd0, 9, value);
    if (value[8:0] !== 9'd0) fail($sformatf("MBIST_CTRL %h after the TAP reset, expected 000", value[8:0]));
  endtask

  task automatic check_status_clear();
    logic [63:0] value;
    u_tap.instruction(IR_MBIST_STATUS);
    u_tap.data(64'd0, 17, value);
    if (value[15:0] !== 16'd0) fail($sformatf("MBIST_STATUS %h after the TAP reset, expected no done or fail", value[16:0]));
  endtask

  // TAP RESET WITH TAP_TCK STOPPED
  // A BIST of every lane is stopped by tap_trst_n while tap_tck is stopped,
  // and tap_tck stays stopped through the release. The TAP must then hold
  // MBIST_CTRL clear, so that no BIST starts again, and a slot of one PRB
  // must be taken whole. Its first header reports the stopped BIST.
  task automatic run_stopped_clock();
    longint start;
    logic [63:0] status;
    bit ok;
    u_tap.start_clock();
    u_tap.to_idle();
    read_idcode();
    write_bist_control(8'hff, 1'b1);
    repeat (2000) @(posedge core_clk);
    u_tap.instruction(IR_MBIST_STATUS);
    u_tap.data(64'd0, 17, status);
    if (status[16:0] !== 17'd0) fail($sformatf("MBIST_STATUS %h shows a lane done too early", status[16:0]));

    u_tap.stop_clock();
    @(negedge core_clk);
    tap_trst_n = 1'b0;
    $display("INFO: cycle %0d: TAP reset with tap_tck stopped", cycle);
    repeat (TRST_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    tap_trst_n = 1'b1;
    $display("INFO: cycle %0d: TAP reset released with tap_tck stopped", cycle);

    u_tone.load({"tests/cases/", case_name, "/tone.hex"}, 0, 1'b0, ok);
    if (!ok) fail($sformatf("case %s: tone.hex cannot be used", case_name));
    u_soft.load({"tests/cases/", case_name, "/soft.hex"}, 0, ok);
    if (!ok) fail($sformatf("case %s: soft.hex cannot be used", case_name));
    u_report.append_case({"tests/cases/", case_name, "/report.hex"}, 0, STATE_LOST, 0, '0, ok);
    if (!ok) fail($sformatf("case %s: report.hex cannot be used", case_name));
    start = cycle;
    tone_run = 1'b1;
    soft_run = 1'b1;
    @(posedge core_clk);
    while (!(tone_finished && soft_finished)) begin
      @(posedge core_clk);
      if (cycle - start > SLOT_CYCLES) begin
        fail($sformatf("case %s: %0d of %0d tone beats and %0d soft beats taken in %0d core cycles",
                       case_name, tone_beats, u_tone.count, soft_beats, SLOT_CYCLES));
      end
    end
    $display("INFO: cycle %0d: case %s, %0d tone beats and %0d soft beats taken in %0d core cycles",
             cycle, case_name, tone_beats, soft_beats, cycle - start);
    wait (report_beats >= report_expected);
    repeat (300) @(posedge core_clk);
    $display("INFO: cycle %0d: %0d report beats checked", cycle, report_beats);

    // tap_tck comes back with TMS low, which the controller follows from its
    // first rising edge, from Test-Logic-Reset to Run-Test/Idle.
    if (tap_tms !== 1'b0) fail("TMS is not low at the restart of tap_tck");
    u_tap.start_clock();
    read_idcode();
    check_control_clear();
    check_status_clear();
  endtask

  // FIRST CYCLES AFTER A TAP RESET
  // With tap_tck running, the TAP reset is held for four cycles with TMS
  // high and released just after a falling edge. TMS falls at the next
  // falling edge, so the second rising edge after the release reaches
  // Run-Test/Idle, and IDCODE is read from there with no instruction loaded.
  task automatic release_and_read_idcode();
    logic tdo;
    logic [63:0] value;
    repeat (4) @(posedge tap_tck);
    @(negedge tap_tck);
    #1;
    tap_trst_n = 1'b1;
    $display("INFO: cycle %0d: TAP reset released after a falling edge of tap_tck", cycle);
    u_tap.step(1'b0, 1'b0, tdo);
    u_tap.data(64'd0, 32, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %h from the second rising edge after the release, expected %h",
                     value[31:0], IDCODE_VALUE));
    end
    $display("INFO: cycle %0d: IDCODE %h from the second rising edge after the release", cycle, value[31:0]);
  endtask

  // The first reset comes in Run-Test/Idle with BYPASS loaded and MBIST_CTRL
  // set without run. The second comes in Shift-DR of BYPASS with a one in
  // the bypass bit, where tap_tdo must fall at once.
  task automatic run_release();
    logic tdo;
    u_tap.start_clock();
    u_tap.to_idle();
    write_bist_control(8'ha5, 1'b0);
    u_tap.instruction(IR_BYPASS);
    @(negedge tap_tck);
    u_tap.tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    release_and_read_idcode();
    check_control_clear();

    u_tap.instruction(IR_BYPASS);
    u_tap.step(1'b1, 1'b0, tdo);
    u_tap.step(1'b0, 1'b0, tdo);
    u_tap.step(1'b0, 1'b1, tdo);
    u_tap.step(1'b0, 1'b1, tdo);
    @(negedge tap_tck);
    #2;
    if (tap_tdo !== 1'b1) fail($sformatf("tap_tdo %b in Shift-DR of BYPASS, expected 1", tap_tdo));
    u_tap.tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    #1;
    if (tap_tdo !== 1'b0) fail("tap_tdo did not fall at once with tap_trst_n");
    release_and_read_idcode();
  endtask

  // MAIN
  initial begin
    #0;
    $display("INFO: test %s, core period %0.3f ns", test, core_period_ns);
    power_up();
    case (test)
      "stopped": run_stopped_clock();
      "release": run_release();
      default:   fail($sformatf("unknown test %s", test));
    endcase
    $display("INFO: %0d core cycles", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
