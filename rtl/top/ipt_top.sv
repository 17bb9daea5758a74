// Interferer parameter tracker: eight lanes, the spine that feeds them and the port logic.
module ipt_top (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dec_clk,
  input  logic         dec_rst_n,

  // TONE STREAM
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_cfg,
  input  logic [255:0] tone_data,

  // REPORT
  output logic         report_valid,
  input  logic         report_ready,
  output logic [191:0] report_data,

  // SOFT SYMBOLS
  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic         soft_first,
  input  logic         soft_last,
  input  logic [7:0]   soft_slot,
  input  logic [127:0] soft_data,

  // TEST ACCESS
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  localparam int LANES = ipt_pkg::LANES;
  localparam int COLUMNS = 4;

  // CLOCK AND RESET
  logic root_clk;
  logic root_open;
  logic core_reset;
  logic core_started;
  logic dec_reset;
  logic dec_core_reset;
  logic tck_reset;
  logic work_pending;
  logic head_reset_q;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .dec_clk       (dec_clk),
    .core_rst_n    (core_rst_n),
    .dec_rst_n     (dec_rst_n),
    .tap_trst_n    (tap_trst_n),
    .scan_en       (scan_en),
    .work_pending  (work_pending),
    .head_reset    (head_reset_q),
    .root_clk      (root_clk),
    .root_open     (root_open),
    .core_reset    (core_reset),
    .core_started  (core_started),
    .dec_reset     (dec_reset),
    .dec_core_reset(dec_core_reset),
    .tck_reset     (tck_reset)
  );

  // The clock unit sits at the clock root in the middle of the die. The reset
  // is registered again at the head, and the head's units, column 0's gate and
  // the decoder-clock crossing take it from there, because paths from the root
  // to the head did not fit in one cycle after routing.
  always_ff @(posedge core_clk) begin
    head_reset_q <= core_reset;
  end

  // SPINE BUSES
  // Index c is the input of spine stage c, so index 0 comes from the head and
  // index c + 1 feeds column c's lanes and the next stage.
  logic         fwd_active [COLUMNS + 1];
  logic         fwd_reset [COLUMNS + 1];
  logic [7:0]   fwd_tone_valid [COLUMNS + 1];
  logic         fwd_tone_cfg [COLUMNS + 1];
  logic [255:0] fwd_tone_data [COLUMNS + 1];
  logic [7:0]   fwd_soft_wr_valid [COLUMNS + 1];
  logic [10:0]  fwd_soft_wr_addr [COLUMNS + 1];
  logic [127:0] fwd_soft_wr_data [COLUMNS + 1];
  logic [7:0]   fwd_soft_filled [COLUMNS + 1];
  logic [7:0]   fwd_soft_voided [COLUMNS + 1];
  logic [7:0]   fwd_metric_req [COLUMNS + 1];
  logic [7:0]   fwd_bist_run [COLUMNS + 1];

  // Index c is the output of stage c towards the head; index 4 is beyond the
  // last column and carries nothing.
  logic [7:0]   ret_tone_credit [COLUMNS + 1];
  logic [7:0]   ret_soft_wr_credit [COLUMNS + 1];
  logic [7:0]   ret_soft_freed [COLUMNS + 1];
  logic         ret_metric_valid [COLUMNS + 1];
  logic [63:0]  ret_metric_data [COLUMNS + 1];
  logic [7:0]   ret_bist_done [COLUMNS + 1];
  logic [7:0]   ret_bist_fail [COLUMNS + 1];
  logic         ret_active [COLUMNS + 1];
  logic         ret_work [COLUMNS + 1];

  assign ret_tone_credit[COLUMNS] = '0;
  assign ret_soft_wr_credit[COLUMNS] = '0;
  assign ret_soft_freed[COLUMNS] = '0;
  assign ret_metric_valid[COLUMNS] = 1'b0;
  assign ret_metric_data[COLUMNS] = '0;
  assign ret_bist_done[COLUMNS] = '0;
  assign ret_bist_fail[COLUMNS] = '0;
  assign ret_active[COLUMNS] = 1'b0;
  assign ret_work[COLUMNS] = 1'b0;

  // LANE SIGNALS
  logic [LANES-1:0] lane_tone_credit;
  logic [LANES-1:0] lane_soft_wr_credit;
  logic [LANES-1:0] lane_soft_freed;
  logic [LANES-1:0] lane_metric_valid;
  logic [63:0]      lane_metric_data [LANES];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_bist_done;
  logic [LANES-1:0] lane_bist_fail;
  logic [7:0]       lane_scan_in [LANES];
  logic [7:0]       lane_scan_out [LANES];

  // TONE DISTRIBUTOR
  logic         cfg_push;
  logic [155:0] cfg_word;
  logic [8:0]   cfg_prbs;
  logic         selection_full;
  logic         scatter_full;
  logic         bist_active;
  logic         short_slot_event;
  logic         data_dropped_event;
  logic         before_cfg_event;
  logic         distributor_pending;
  logic         head_tone_present;
  logic         head_soft_present;

  tone_distributor u_tone_distributor (
    .core_clk          (core_clk),
    .clk               (root_clk),
    .root_open         (root_open),
    .core_reset        (head_reset_q),
    .core_started      (core_started),
    .scan_en           (scan_en),
    .tone_valid        (tone_valid),
    .tone_ready        (tone_ready),
    .tone_cfg          (tone_cfg),
    .tone_data         (tone_data),
    .lane_tone_valid   (fwd_tone_valid[0]),
    .lane_tone_cfg     (fwd_tone_cfg[0]),
    .lane_tone_data    (fwd_tone_data[0]),
    .lane_tone_present (head_tone_present),
    .lane_tone_credit  (ret_tone_credit[0]),
    .cfg_hold          (selection_full | scatter_full),
    .cfg_push          (cfg_push),
    .cfg_word          (cfg_word),
    .cfg_prbs          (cfg_prbs),
    .bist_active       (bist_active),
    .short_slot_event  (short_slot_event),
    .data_dropped_event(data_dropped_event),
    .before_cfg_event  (before_cfg_event),
    .pending           (distributor_pending)
  );

  // SOFT PORT AND SCATTER
  logic         soft_out_valid;
  logic         soft_out_first;
  logic         soft_out_last;
  logic [7:0]   soft_out_slot;
  logic [127:0] soft_out_data;
  logic         soft_out_take;
  logic         soft_flush;
  logic         soft_port_pending;
  logic         void_event;
  logic         soft_short_event;
  logic         soft_beat_dropped_event;
  logic         soft_slot_dropped_event;
  logic         scatter_pending;

  soft_port u_soft_port (
    .dec_clk       (dec_clk),
    .dec_reset     (dec_reset),
    .dec_core_reset(dec_core_reset),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_first    (soft_first),
    .soft_last     (soft_last),
    .soft_slot     (soft_slot),
    .soft_data     (soft_data),
    .core_clk      (core_clk),
    .clk           (root_clk),
    .core_reset    (head_reset_q),
    .scan_en       (scan_en),
    .out_valid     (soft_out_valid),
    .out_first     (soft_out_first),
    .out_last      (soft_out_last),
    .out_slot      (soft_out_slot),
    .out_data      (soft_out_data),
    .out_take      (soft_out_take),
    .flush         (soft_flush),
    .pending       (soft_port_pending)
  );

  soft_scatter u_soft_scatter (
    .clk               (root_clk),
    .core_reset        (head_reset_q),
    .in_valid          (soft_out_valid),
    .in_first          (soft_out_first),
    .in_last           (soft_out_last),
    .in_slot           (soft_out_slot),
    .in_data           (soft_out_data),
    .in_take           (soft_out_take),
    .flush             (soft_flush),
    .slot_push         (cfg_push),
    .slot_number       (cfg_word[19:12]),
    .slot_prbs         (cfg_prbs),
    .slot_queue_full   (scatter_full),
    .lane_wr_valid     (fwd_soft_wr_valid[0]),
    .lane_wr_addr      (fwd_soft_wr_addr[0]),
    .lane_wr_data      (fwd_soft_wr_data[0]),
    .lane_wr_present   (head_soft_present),
    .lane_wr_credit    (ret_soft_wr_credit[0]),
    .lane_filled       (fwd_soft_filled[0]),
    .lane_voided       (fwd_soft_voided[0]),
    .lane_freed        (ret_soft_freed[0]),
    .void_event        (void_event),
    .soft_short_event  (soft_short_event),
    .beat_dropped_event(soft_beat_dropped_event),
    .slot_dropped_event(soft_slot_dropped_event),
    .pending           (scatter_pending)
  );

  // SELECTION AND REPORT
  logic         state_lost_event;
  logic         selection_beat_valid;
  logic [191:0] selection_beat_data;
  logic         selection_beat_ready;
  logic         selection_pending;
  logic         report_pending;

  selection u_selection (
    .clk                    (root_clk),
    .core_reset             (head_reset_q),
    .cfg_push               (cfg_push),
    .cfg_word               (cfg_word),
    .cfg_prbs               (cfg_prbs),
    .cfg_full               (selection_full),
    .short_slot_event       (short_slot_event),
    .data_dropped_event     (data_dropped_event),
    .before_cfg_event       (before_cfg_event),
    .void_event             (void_event),
    .soft_short_event       (soft_short_event),
    .soft_beat_dropped_event(soft_beat_dropped_event),
    .soft_slot_dropped_event(soft_slot_dropped_event),
    .state_lost_event       (state_lost_event),
    .metric_req             (fwd_metric_req[0]),
    .metric_valid           (ret_metric_valid[0]),
    .metric_data            (ret_metric_data[0]),
    .beat_valid             (selection_beat_valid),
    .beat_data              (selection_beat_data),
    .beat_ready             (selection_beat_ready),
    .pending                (selection_pending)
  );

  report_port u_report_port (
    .clk         (root_clk),
    .core_reset  (head_reset_q),
    .beat_valid  (selection_beat_valid),
    .beat_data   (selection_beat_data),
    .beat_ready  (selection_beat_ready),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data (report_data),
    .pending     (report_pending)
  );

  // TEST ACCESS AND MEMORY BIST
  logic [7:0] lane_bist_request;
  logic       bist_pending;

  tap u_tap (
    .tap_tck          (tap_tck),
    .tck_reset        (tck_reset),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .lane_bist_request(lane_bist_request),
    .lane_bist_done   (ret_bist_done[0]),
    .lane_bist_fail   (ret_bist_fail[0])
  );

  bist_control u_bist_control (
    .core_clk         (core_clk),
    .clk              (root_clk),
    .core_reset       (head_reset_q),
    .lane_bist_request(lane_bist_request),
    .lane_bist_run    (fwd_bist_run[0]),
    .bist_active      (bist_active),
    .state_lost_event (state_lost_event),
    .pending          (bist_pending)
  );

  // ROOT GATE ENABLE
  // Column 0 opens for anything that the head may send. The root gate also
  // stays open while a report beat waits at the pins, so that a beat is never
  // offered twice, and while a BIST request is pending. The spine's share
  // comes from column 0's work register, which folds in the columns beyond.
  logic       head_sending;
  logic [4:0] head_pending_q;

  assign head_sending = distributor_pending | scatter_pending | selection_pending | bist_pending;

  // The units' shares are registered on the ungated clock, so that traffic at
  // the ports still wakes the gate, and so that the OR below starts from flops.
  always_ff @(posedge core_clk) begin
    head_pending_q <= {distributor_pending, scatter_pending, bist_pending, soft_port_pending,
                       report_pending};
  end

  assign work_pending = (|head_pending_q) | selection_pending | ret_work[0];

  assign fwd_active[0] = head_sending;
  assign fwd_reset[0] = head_reset_q;

  // SPINE STAGES
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [63:0] column_metric_data [2];

    assign column_metric_data[0] = lane_metric_data[2 * c];
    assign column_metric_data[1] = lane_metric_data[2 * c + 1];

    spine_stage #(.COLUMN(c)) u_spine_stage (
      .clk                (root_clk),
      .scan_en            (scan_en),
      .up_active          (fwd_active[c]),
      .up_tone_present    ((c == 0) ? head_tone_present : 1'b0),
      .up_soft_present    ((c == 0) ? head_soft_present : 1'b0),
      .up_reset           (fwd_reset[c]),
      .up_tone_valid      (fwd_tone_valid[c]),
      .up_tone_cfg        (fwd_tone_cfg[c]),
      .up_tone_data       (fwd_tone_data[c]),
      .up_soft_wr_valid   (fwd_soft_wr_valid[c]),
      .up_soft_wr_addr    (fwd_soft_wr_addr[c]),
      .up_soft_wr_data    (fwd_soft_wr_data[c]),
      .up_soft_filled     (fwd_soft_filled[c]),
      .up_soft_voided     (fwd_soft_voided[c]),
      .up_metric_req      (fwd_metric_req[c]),
      .up_bist_run        (fwd_bist_run[c]),
      .up_tone_credit     (ret_tone_credit[c]),
      .up_soft_wr_credit  (ret_soft_wr_credit[c]),
      .up_soft_freed      (ret_soft_freed[c]),
      .up_metric_valid    (ret_metric_valid[c]),
      .up_metric_data     (ret_metric_data[c]),
      .up_bist_done       (ret_bist_done[c]),
      .up_bist_fail       (ret_bist_fail[c]),
      .active             (ret_active[c]),
      .work               (ret_work[c]),
      .dn_active          (fwd_active[c + 1]),
      .dn_reset           (fwd_reset[c + 1]),
      .dn_tone_valid      (fwd_tone_valid[c + 1]),
      .dn_tone_cfg        (fwd_tone_cfg[c + 1]),
      .dn_tone_data       (fwd_tone_data[c + 1]),
      .dn_soft_wr_valid   (fwd_soft_wr_valid[c + 1]),
      .dn_soft_wr_addr    (fwd_soft_wr_addr[c + 1]),
      .dn_soft_wr_data    (fwd_soft_wr_data[c + 1]),
      .dn_soft_filled     (fwd_soft_filled[c + 1]),
      .dn_soft_voided     (fwd_soft_voided[c + 1]),
      .dn_metric_req      (fwd_metric_req[c + 1]),
      .dn_bist_run        (fwd_bist_run[c + 1]),
      .next_tone_credit   (ret_tone_credit[c + 1]),
      .next_soft_wr_credit(ret_soft_wr_credit[c + 1]),
      .next_soft_freed    (ret_soft_freed[c + 1]),
      .next_metric_valid  (ret_metric_valid[c + 1]),
      .next_metric_data   (ret_metric_data[c + 1]),
      .next_bist_done     (ret_bist_done[c + 1]),
      .next_bist_fail     (ret_bist_fail[c + 1]),
      .next_active        (ret_active[c + 1]),
      .next_work          (ret_work[c + 1]),
      .lane_tone_credit   (lane_tone_credit[2 * c +: 2]),
      .lane_soft_wr_credit(lane_soft_wr_credit[2 * c +: 2]),
      .lane_soft_freed    (lane_soft_freed[2 * c +: 2]),
      .lane_metric_valid  (lane_metric_valid[2 * c +: 2]),
      .lane_metric_data   (column_metric_data),
      .lane_busy          (lane_busy[2 * c +: 2]),
      .lane_bist_done     (lane_bist_done[2 * c +: 2]),
      .lane_bist_fail     (lane_bist_fail[2 * c +: 2])
    );
  end

  // LANES
  // Lane k is column k / 2, north for even k and south for odd k, and takes
  // its inputs from the registers of its column's spine stage.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int C = k / 2;

    ipt_lane u_lane (
      .clk           (root_clk),
      .rst_n         (~fwd_reset[C + 1]),
      .lane_id       (3'(k)),
      .tone_valid    (fwd_tone_valid[C + 1][k]),
      .tone_cfg      (fwd_tone_cfg[C + 1]),
      .tone_data     (fwd_tone_data[C + 1]),
      .tone_credit   (lane_tone_credit[k]),
      .soft_wr_valid (fwd_soft_wr_valid[C + 1][k]),
      .soft_wr_addr  (fwd_soft_wr_addr[C + 1]),
      .soft_wr_data  (fwd_soft_wr_data[C + 1]),
      .soft_wr_credit(lane_soft_wr_credit[k]),
      .soft_filled   (fwd_soft_filled[C + 1][k]),
      .soft_voided   (fwd_soft_voided[C + 1][k]),
      .soft_freed    (lane_soft_freed[k]),
      .metric_req    (fwd_metric_req[C + 1][k]),
      .metric_valid  (lane_metric_valid[k]),
      .metric_data   (lane_metric_data[k]),
      .lane_busy     (lane_busy[k]),
      .bist_run      (fwd_bist_run[C + 1][k]),
      .bist_done     (lane_bist_done[k]),
      .bist_fail     (lane_bist_fail[k]),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (lane_scan_in[k]),
      .scan_out      (lane_scan_out[k])
    );
  end

  // SCAN CHAINS
  // Core chain j runs through the north and then the south lane of column
  // j / 8, lane chain j % 8. The head's flops are stitched in layout, and the
  // decoder and TAP chains exist only after stitching.
  for (genvar j = 0; j < 32; j++) begin : g_chain
    localparam int C = j / 8;
    localparam int I = j % 8;

    assign lane_scan_in[2 * C][I] = scan_in[j];
    assign lane_scan_in[2 * C + 1][I] = lane_scan_out[2 * C][I];
    assign scan_out[j] = lane_scan_out[2 * C + 1][I];
  end

  assign scan_out[33:32] = 2'b00;

endmodule
