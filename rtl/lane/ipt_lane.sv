// One tracker lane: 36 PRBs of tones through cancellation and the RLS array.
module ipt_lane #(
  parameter int MAC_COLUMNS = ipt_pkg::MAC_COLUMNS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   lane_id,

  input  logic         tone_valid,
  input  logic         tone_cfg,
  input  logic [255:0] tone_data,
  output logic         tone_credit,

  input  logic         soft_wr_valid,
  input  logic [10:0]  soft_wr_addr,
  input  logic [127:0] soft_wr_data,
  output logic         soft_wr_credit,
  input  logic         soft_filled,
  input  logic         soft_voided,
  output logic         soft_freed,

  input  logic         metric_req,
  output logic         metric_valid,
  output logic [63:0]  metric_data,

  output logic         lane_busy,
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int II = (36 + MAC_COLUMNS - 1) / MAC_COLUMNS;

  // INPUT REGISTERS
  // These flops and the reset flop run on the ungated clock, so a beat that
  // arrives while the lane clock is stopped is held until the gate opens.
  logic         reset_held_n;
  logic         rst;
  logic [2:0]   lane_id_q;
  logic         tone_valid_q;
  logic         tone_cfg_q;
  logic [255:0] tone_data_q;
  logic         soft_wr_valid_q;
  logic [10:0]  soft_wr_addr_q;
  logic [127:0] soft_wr_data_q;
  logic         soft_filled_q;
  logic         soft_voided_q;
  logic         metric_req_q;
  logic         bist_run_q;

  always_ff @(posedge clk) begin
    reset_held_n <= rst_n;
    lane_id_q <= lane_id;
    tone_cfg_q <= tone_cfg;
    tone_data_q <= tone_data;
    soft_wr_addr_q <= soft_wr_addr;
    soft_wr_data_q <= soft_wr_data;
    if (!rst_n) begin
      tone_valid_q <= 1'b0;
      soft_wr_valid_q <= 1'b0;
      soft_filled_q <= 1'b0;
      soft_voided_q <= 1'b0;
      metric_req_q <= 1'b0;
      bist_run_q <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
      soft_wr_valid_q <= soft_wr_valid;
      soft_filled_q <= soft_filled;
      soft_voided_q <= soft_voided;
      metric_req_q <= metric_req;
      bist_run_q <= bist_run;
    end
  end

  assign rst = ~reset_held_n;

  // CLOCK GATE
  logic gated_clk;
  logic input_activity;
  logic lane_work;
  logic sequencer_busy;
  logic soft_pending;
  logic store_busy;
  logic bist_busy;

  assign input_activity = tone_valid_q | soft_wr_valid_q | soft_filled_q | soft_voided_q |
                          metric_req_q | bist_run_q;
  assign lane_work = sequencer_busy | soft_pending | store_busy | tone_credit | soft_wr_credit | bist_busy;

  lane_clock u_clock (
    .clk           (clk),
    .reset_active  (rst),
    .scan_en       (scan_en),
    .input_activity(input_activity),
    .lane_work     (lane_work),
    .gated_clk     (gated_clk),
    .lane_busy     (lane_busy)
  );

  // TONE FIFO
  logic         head_valid;
  logic         head_cfg;
  logic [255:0] head_data;
  logic         pop;
  logic [5:0]   head_prb;
  logic [1:0]   head_tone_in_word;
  logic [10:0]  head_soft_addr;
  logic         head_symbol_last;
  logic         head_slot_last;
  logic [5:0]   prb_count;
  logic [5:0]   next_prb_count;
  logic [15:0]  lambda;
  logic [15:0]  lambda_inv;
  logic [23:0]  p_init;

  lane_input u_input (
    .clk              (gated_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lane_id          (lane_id_q),
    .beat_valid       (tone_valid_q),
    .beat_cfg         (tone_cfg_q),
    .beat_data        (tone_data_q),
    .tone_credit      (tone_credit),
    .head_valid       (head_valid),
    .head_cfg         (head_cfg),
    .head_data        (head_data),
    .pop              (pop),
    .head_prb         (head_prb),
    .head_tone_in_word(head_tone_in_word),
    .head_soft_addr   (head_soft_addr),
    .head_symbol_last (head_symbol_last),
    .head_slot_last   (head_slot_last),
    .prb_count        (prb_count),
    .lambda           (lambda),
    .lambda_inv       (lambda_inv),
    .p_init           (p_init),
    .next_prb_count   (next_prb_count)
  );

  // BIST
  logic         bist_sel;
  logic [9:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wd;
  logic [127:0] bist_rd [10];
  logic         bist_end;
  logic         bist_hold;

  lane_bist u_bist (
    .clk     (gated_clk),
    .rst     (rst),
    .run     (bist_run_q),
    .done    (bist_done),
    .fail    (bist_fail),
    .bist_end(bist_end),
    .busy    (bist_busy),
    .hold    (bist_hold),
    .sel     (bist_sel),
    .ce      (bist_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .wd      (bist_wd),
    .rd      (bist_rd)
  );

  // SOFT STORE
  logic         soft_read;
  logic [10:0]  soft_addr;
  logic         soft_word_valid;
  logic [127:0] soft_word;
  logic         soft_drained;

  soft_store u_soft (
    .clk            (gated_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hold           (bist_hold),
    .write_valid    (soft_wr_valid_q),
    .write_addr     (soft_wr_addr_q),
    .write_data     (soft_wr_data_q),
    .write_credit   (soft_wr_credit),
    .write_pending  (soft_pending),
    .write_drained  (soft_drained),
    .read_request   (soft_read),
    .read_addr      (soft_addr),
    .read_word_valid(soft_word_valid),
    .read_word      (soft_word),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce[5:0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wd        (bist_wd),
    .bist_rd        (bist_rd[0:5])
  );

  // CANCEL
  logic         cancel_start;
  logic         cancel_void;
  logic         cancel_done;
  logic [127:0] cancel_r;

  cancel u_cancel (
    .clk         (gated_clk),
    .rst         (rst),
    .start       (cancel_start),
    .tone        (head_data),
    .soft_word   (soft_word),
    .tone_in_word(head_tone_in_word),
    .void_symbol (cancel_void),
    .head_pop    (pop),
    .done        (cancel_done),
    .r           (cancel_r)
  );

  // SEQUENCER
  logic         slot_start;
  logic         fresh_set;
  logic         slot_end;
  logic         end_done;
  logic         want_valid;
  logic [5:0]   want_prb;
  logic         go;
  logic         go_bank;
  logic [1:0]   bank_pending;
  logic         issue_load;
  logic         issue_bank;
  logic [2:0]   issue_hyp;
  logic         issue_bank_next;
  logic [2:0]   issue_hyp_next;
  logic         rls_valid;
  logic [2:0]   rls_hyp;
  logic         rls_void;
  logic [127:0] rls_r;
  logic         issue_slot;

  lane_sequencer #(
    .II(II)
  ) u_sequencer (
    .clk              (gated_clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_cfg         (head_cfg),
    .head_restart     (head_data[11]),
    .head_prb         (head_prb),
    .head_tone_in_word(head_tone_in_word),
    .head_soft_addr   (head_soft_addr),
    .head_symbol_last (head_symbol_last),
    .head_slot_last   (head_slot_last),
    .next_prb_count   (next_prb_count),
    .pop              (pop),
    .symbol_filled    (soft_filled_q),
    .symbol_voided    (soft_voided_q),
    .write_arrived    (soft_wr_valid_q),
    .write_drained    (soft_drained),
    .bist_end         (bist_end),
    .symbol_freed     (soft_freed),
    .soft_read        (soft_read),
    .soft_addr        (soft_addr),
    .soft_word_valid  (soft_word_valid),
    .cancel_start     (cancel_start),
    .cancel_void      (cancel_void),
    .cancel_done      (cancel_done),
    .cancel_r         (cancel_r),
    .slot_start       (slot_start),
    .fresh_set        (fresh_set),
    .slot_end         (slot_end),
    .end_done         (end_done),
    .want_valid       (want_valid),
    .want_prb         (want_prb),
    .go               (go),
    .go_bank          (go_bank),
    .bank_pending     (bank_pending),
    .issue_load       (issue_load),
    .issue_bank       (issue_bank),
    .issue_hyp        (issue_hyp),
    .issue_bank_next  (issue_bank_next),
    .issue_hyp_next   (issue_hyp_next),
    .rls_valid        (rls_valid),
    .rls_hyp          (rls_hyp),
    .rls_void         (rls_void),
    .rls_r            (rls_r),
    .issue_slot       (issue_slot),
    .busy             (sequencer_busy)
  );

  // STATE BANK
  logic [351:0] issue_state;
  logic [31:0]  issue_metric;
  logic         result_valid;
  logic [2:0]   result_hyp;
  logic [351:0] result_state;
  logic [31:0]  result_metric;
  logic         fill_valid;
  logic         fill_init;
  logic         fill_bank;
  logic [2:0]   fill_hyp;
  logic [1:0]   fill_word;
  logic [127:0] fill_data;
  logic         fill_grant;
  logic         store_bank;
  logic         store_j;
  logic [1:0]   store_word;
  logic [127:0] store_data [4];

  state_bank u_bank (
    .clk          (gated_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue_load   (issue_load),
    .issue_bank   (issue_bank),
    .issue_hyp    (issue_hyp),
    .issue_bank_next(issue_bank_next),
    .issue_hyp_next (issue_hyp_next),
    .issue_state  (issue_state),
    .issue_metric (issue_metric),
    .result_valid (result_valid),
    .result_hyp   (result_hyp),
    .result_state (result_state),
    .result_metric(result_metric),
    .bank_pending (bank_pending),
    .fill_valid   (fill_valid),
    .fill_init    (fill_init),
    .fill_bank    (fill_bank),
    .fill_hyp     (fill_hyp),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_grant   (fill_grant),
    .p_init       (p_init),
    .store_bank   (store_bank),
    .store_j      (store_j),
    .store_word   (store_word),
    .store_data   (store_data)
  );

  // STATE STORE
  state_store u_state (
    .clk           (gated_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold          (bist_hold),
    .prb_count     (prb_count),
    .slot_start    (slot_start),
    .fresh_set     (fresh_set),
    .slot_end      (slot_end),
    .end_done      (end_done),
    .want_valid    (want_valid),
    .want_prb      (want_prb),
    .go            (go),
    .go_bank       (go_bank),
    .bank_pending  (bank_pending),
    .fill_valid    (fill_valid),
    .fill_init     (fill_init),
    .fill_bank     (fill_bank),
    .fill_hyp      (fill_hyp),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant),
    .store_bank    (store_bank),
    .store_j       (store_j),
    .store_word    (store_word),
    .store_data    (store_data),
    .metric_request(metric_req_q),
    .metric_valid  (metric_valid),
    .metric_data   (metric_data),
    .busy          (store_busy),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce[9:6]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wd       (bist_wd),
    .bist_rd       (bist_rd[6:9])
  );

  // RLS ARRAY
  rls_array #(
    .MAC_COLUMNS(MAC_COLUMNS)
  ) u_rls (
    .clk       (gated_clk),
    .rst_n     (reset_held_n),
    .scan_en   (scan_en),
    .issue_slot(issue_slot),
    .in_valid  (rls_valid),
    .in_hyp    (rls_hyp),
    .in_void   (rls_void),
    .in_r      (rls_r),
    .in_state  (issue_state),
    .in_metric (issue_metric),
    .lambda    (lambda),
    .lambda_inv(lambda_inv),
    .out_valid (result_valid),
    .out_hyp   (result_hyp),
    .out_state (result_state),
    .out_metric(result_metric)
  );

  // SCAN
  // The chains are stitched in layout, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
